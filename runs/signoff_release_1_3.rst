Release 1.3
===========

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
02c70ca, which holds the record of ``signoff_kettledrum4``, with an
empty ``HOME``. For each block in turn it removed the build and rebuilt
it from its own sources: for ``kettledrum`` the 1.0 layout, the ECO of
1.1 and the metal-only change of 1.2, for ``kettledrum4`` the copy of
the 1.2 sources with its patches and the whole flow at four lanes. It
built each block's GDS and hand-off views, ran ``signoff run`` with
``--release`` on ``signoff/kettledrum_1_2.toml`` and on
``signoff/kettledrum4.toml``, and then every project check. It took
63 minutes on 8 threads.

Every layout came out bit for bit: the five-lane 1.0 final DEF has
sha256 636b0f4b5480, the 1.1 DEF 201f6494edc6 and the 1.2 DEF
13d6a3b136e7, each change's guard checked the hash of its base, and the
derivative's final DEF has 99254dd92bde, that of
``kettledrum4_first_route``.

Verdict
-------

::

  kettledrum: SIGNOFF PASS kettledrum: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  kettledrum4: SIGNOFF PASS kettledrum4: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  sign-off and project checks: 0 failed (each block)

Under the release bars nothing may be open and the main figures must lie
within 2% of ``runs/signoff.csv``; ``record`` passed 24 of 24 items for
each block. ``lock`` did not apply in the clone, because the command
compares the limits with a locked copy beside the repository and the
clone had none. Both limits files passed ``lock`` in the runs from the
working repository (``signoff_1_2`` and ``signoff_kettledrum4``).

Project checks
--------------

=================== ==== ============================================ ============================================
Check               Exit kettledrum (1.2)                             kettledrum4 (1.3)
=================== ==== ============================================ ============================================
``check``           0    floorplan and scan targets, 214 free spare   floorplan and scan targets on the placed
                         flops in no chain, the used one chained,     and routed layouts, 20 chains, 187 spare
                         SLVT 19.3%                                   flops in no chain, SLVT 15.9%
``scan-shift``      0    24 chains, 11,331 flops shifted              20 chains, 9,316 flops shifted
``reset-x``         0    reset settles, first table read ERROR        the same at four lanes
``reset-x-synth``   0    the same on the synthesized netlist          the same on the synthesized netlist
``flow-gate``       0    FLOW GATE PASS on the 1.2 layout             FLOW GATE PASS, setup +34.0 ps, hold
                                                                      +12.8 ps
``clock-report``    0    CLOCK REPORT PASS                            CLOCK REPORT PASS, gate spread 6.8 ps,
                                                                      port registers 20.9 ps SS
``idle-power``      0    1.95% of full load                           2.17% (1.06 of 48.7 mW)
``equiv``           0    synthesized netlist equivalent to the RTL    synthesized netlist equivalent to the RTL
``equiv-final``     0    routed 1.2 netlist equivalent to the RTL     routed netlist equivalent to the RTL
``views-readback``  0    READBACK PASS in both modes                  READBACK PASS in both modes
=================== ==== ============================================ ============================================

Bad inputs on the derivative
----------------------------

Run from the working repository on the same derivative layout, each
bad-input target refused its input: ``check-bad`` (14 floorplan faults
of the bad-band case, the extra lane, the short core at 90% utilization
with ``core height 164.160 um cannot hold a column of 4 macros``, the
row inside a column, the wrong settings), ``checks-bad`` (a cut chain
link fails 1 chain, two swapped scan inputs fail 2, the lane-enable
reset fault leaves 1 output unknown), ``clock-report-bad`` (gate spread
59.8 ps, port registers 45.2 ps, ``clk_scan`` skew 86.2 ps at FF),
``idle-power-bad``, ``equiv-final-bad`` (a difference on ``ph_a[5]``),
``views-bad``, ``views-readback-bad`` and ``flow-gate-bad`` (an unrouted
net, a macro off the grid with 284 router violations, a floating strap,
and constraints that match nothing, leave an endpoint unconstrained and
fail setup). ``check-bad`` also ran again on
the five-lane placed layout after its bad-band case was written for any
lane count, and refused every input.

CI
--

``bash .ci/run`` on a clean clone of 2b018e6, with an empty ``HOME``,
passed all eighteen steps in 19.1 minutes. The function checks of both
blocks ran one after the other on four cores beside the flows: the
five-lane flow (3.2 minutes), its ECO (1.7) and metal-only change (0.9),
then the derivative's flow (2.7). The flow gate, floorplan check, early
sign-off and both equivalence checks followed for each block, then the
five-lane scan shift and four-state reset. Commits after 2b018e6 change
documents and run records only.
