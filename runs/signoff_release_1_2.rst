Release 1.2
===========

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
20f0134, which holds the record of ``signoff_1_2``, with an empty
``HOME``. It removed the build, rebuilt the 1.0 layout from its own
sources, applied the ECO of 1.1 and the metal-only change of 1.2, built
the GDS and the hand-off views of 1.2, ran ``signoff run
signoff/kettledrum_1_2.toml --release`` and then every project check. It
took 40 minutes on 8 threads.

All three layouts came out bit for bit: the 1.0 final DEF has sha256
636b0f4b5480, the 1.1 DEF 201f6494edc6 and the 1.2 DEF 13d6a3b136e7, and
each change's guard checked the hash of its base before it started.

Verdict
-------

::

  SIGNOFF PASS kettledrum: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Under the release bars nothing may be open and the main figures must lie
within 2% of ``runs/signoff.csv``::

  PASS  record       24 of 24 items passed
  PASS  frozen       8 of 8 items passed
  PASS  slack        42 of 42 items passed
  PASS  rtl          6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed

``lock`` did not apply in the clone, because the command compares the
limits with a locked copy beside the repository and the clone had none.
The same limits file passed ``lock`` in ``signoff_1_2``, run from the
working repository.

Project checks
--------------

=================== ==== ==========================================================
Check               Exit Result
=================== ==== ==========================================================
``check``           0    utilization, column and floorplan targets on the placed
                         1.0 design and on the 1.2 layout, 214 free spare flops in
                         no chain, the used one in the bus chain, SLVT 19.3%
``scan-shift``      0    24 chains, 11,331 flops shifted, none failing
``reset-x``         0    reset settles; first table read ERROR after each reset
``reset-x-synth``   0    the same on the resynthesized netlist
``flow-gate``       0    FLOW GATE PASS on the 1.2 layout
``clock-report``    0    CLOCK REPORT PASS, figures as in the README
``idle-power``      0    1.95% of full load
``equiv``           0    resynthesized netlist equivalent to the 1.1 RTL
``equiv-final``     0    routed 1.2 netlist equivalent to the 1.1 RTL
``views-readback``  0    READBACK PASS in both modes, AHB setup 29.3 ps at SS the
                         worst, figures as in the integration notes
=================== ==== ==========================================================

CI
--

``bash .ci/run`` on a clean clone of c9033a5, with an empty ``HOME``,
passed all eleven steps in 14.5 minutes: function checks on the 1.1
sources (design, bench, coverage, mutants), the flow (4.4 minutes), the
ECO (1.6 minutes), the metal-only change (1.0 minute), the flow gate on
the 1.2 layout, the floorplan check, early sign-off, both equivalence
checks, the scan shift and the four-state reset with the first table
read. Commits after c9033a5 change documents and run records only.
