Release 1.1
===========

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
035efe2, which holds the record of ``signoff_1_1``. It removed the
build, rebuilt the 1.0 layout from its own sources, applied the ECO,
built the GDS and the hand-off views of 1.1, ran ``signoff run
signoff/kettledrum_eco.toml --release`` and then every project check. It
took 62 minutes on 8 threads, with CI running beside it for the last 25.

Both layouts came out bit for bit: the 1.0 final DEF has sha256
636b0f4b5480, which the ECO stage's guard checked before it started, and
the 1.1 DEF has sha256 201f6494edc6, the layout of ``eco_1_1`` and
``signoff_1_1``.

Verdict
-------

::

  SIGNOFF PASS kettledrum: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Under the release bars nothing may be open and the main figures must lie
within 2% of ``runs/signoff.csv``::

  PASS  record       24 of 24 items passed
  PASS  frozen       7 of 7 items passed
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  record setup_slack_ns pass 0.046593, recorded as 0.046593
  record hold_slack_ns pass 0.008653, recorded as 0.008653
  record synth_cells pass 53165, recorded as 53165
  frozen figures cells_added 846 cells_removed 21 cells_resized 0 cells_moved 0 nets_rerouted 578

``lock`` did not apply in the clone, because the command compares the
limits with a locked copy beside the repository and the clone had none.
The same limits file passed ``lock`` in ``signoff_1_1``, run from the
working repository.

Project checks
--------------

=================== ==== ==========================================================
Check               Exit Result
=================== ==== ==========================================================
``check``           0    utilization, column and floorplan targets on the placed
                         1.0 design and on the 1.1 layout, 215 spare flops in no
                         chain, SLVT 19.3%
``scan-shift``      0    24 chains, 11,330 flops shifted, none failing
``reset-x``         0    reset settles; first table read ERROR after each reset
``reset-x-synth``   0    the same on the resynthesized netlist
``flow-gate``       0    FLOW GATE PASS on the 1.1 layout
``clock-report``    0    CLOCK REPORT PASS, figures as in the README
``idle-power``      0    1.95% of full load
``equiv``           0    resynthesized netlist equivalent to the 1.1 RTL
``equiv-final``     0    routed 1.1 netlist equivalent to the 1.1 RTL
``views-readback``  0    READBACK PASS, AHB setup 30.4 ps at SS the worst
=================== ==== ==========================================================

CI
--

``bash .ci/run`` on a clean clone of 95dab83, with an empty ``HOME`` and
only the tool paths set, passed all ten steps in 25.5 minutes: function
checks on the 1.1 sources (design, bench, coverage, mutants), the flow
(8.1 minutes), the ECO (3.3 minutes), the flow gate, the floorplan check,
early sign-off, both equivalence checks, the scan shift and the
four-state reset with the first table read.
