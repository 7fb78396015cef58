Release 2.1: local gates hung again on the routed five-lane layout
==================================================================

The layouts with the table-write, gate-enable and scan-order repairs (run
``repairs_2_1``) left the five-lane local gate figure of the clock report
at 17.4 ps at SS and 12.6 ps at FF, against 13.9 and 10.6 ps on the 2.1
layout of before the repairs (run ``clock_closure_2_1``). The figure is
how far a local gate's flops reach outside the arrival range of their
lane's other registers, and the report's own bound is 5 ps. Every failing
gate was a self-test gate of lanes 0 to 3 whose flops arrive early::

  FAIL local gate gen_lane[0].u_lane.u_mbist_lane.u_test_gate_address.u_icg in func at SS: its 30 registers reach 326.3 to 336.9 ps, 17.4 ps outside lane0's 343.6 to 365.8 ps
  FAIL local gate gen_lane[1].u_lane.u_mbist_lane.u_test_gate_address.u_icg in func at FF: its 30 registers reach 212.4 to 226.2 ps, 12.6 ps outside lane1's 225.1 to 235.9 ps

Which change moved the gates
----------------------------

We ran the clock report on the three five-lane 2.1 layouts. The first
relayout with the repairs, built with the old macro feed rule, had the
same five failing gates as the layout of record, while the layout of
before had others:

=========================================== ============ =========== =========== ==================================================
Layout                                      DEF sha256   SS (ps)     FF (ps)     Gates more than 5 ps outside their lane
=========================================== ============ =========== =========== ==================================================
Before the repairs (``clock_closure_2_1``)  f810def8df53 13.9        10.6        table write gates of lanes 3 and 4, lane 3's read
                                                                                 gate high, lane 1's self-test control gate
Repairs, feed of the nearest leaf           755fdff5e604 10.8        12.4        self-test address gates of lanes 0 and 1, control
                                                                                 gates of lanes 0, 2 and 3
Repairs, feed by driver distance (record)   d714a251e925 17.4        12.6        the same five gates
=========================================== ============ =========== =========== ==================================================

So the set of failing gates was fixed before the macro feeds changed,
and the feed change then added to the worst one. With the new feeds
lane 0's other registers start at 343.6 ps instead of 338.2 ps, while the
address gate's flops stayed at 326.3 to 336.9 ps (327.9 to 338.9 before),
which took that gate from 10.4 to 17.4 ps.

The repaired RTL gives a netlist with 117 more cells, and its global
placement, which comes before the chains and the clock tree, spreads the
self-test flops much further. Each lane's check, compare and fail flops
now sit beside the bank macros at x = 130 um and the rest of the gate's
flops by the control spine at x = 38 um. The spread is the largest
Manhattan distance of a gate's flop from their centroid, at global
placement; the placed layout has the same figures, so the chains, which
are stitched after global placement and move no flop, are not the cause:

============================= =========== =========== =========== =========== ===========
Self-test gate spread (um)    lane 0      lane 1      lane 2      lane 3      lane 4
============================= =========== =========== =========== =========== ===========
Control, before the repairs   64.8        53.1        45.8        50.8        40.1
Control, repairs              89.6        84.3        94.9        108.9       81.4
Address, before the repairs   42.6        34.5        42.4        52.8        9.3
Address, repairs              42.4        72.3        6.5         8.8         45.0
============================= =========== =========== =========== =========== ===========

The clock tree stage hangs each local gate on placement estimates and
keeps the choice that puts its flops nearest the lane's mean. On the
layout of record the estimates put the widely spread gates 4 to 16 ps
later against their lane than the extracted routes do. The table gives
each self-test gate's mean against its lane's mean, as the clock tree
stage estimated it and as the clock report measured it at SS:

============================================ ========== ========== ========== ==========
Gate                                         Spread um  Estimate   Extracted  Error
============================================ ========== ========== ========== ==========
gen_lane[0] u_test_gate_address              42.4       -5.2       -20.2      -15.0
gen_lane[0] u_test_gate_control              89.6       -5.8       -11.5      -5.7
gen_lane[1] u_test_gate_address              72.3       -4.0       -11.7      -7.7
gen_lane[1] u_test_gate_control              84.3       +21.3      +8.6       -12.7
gen_lane[2] u_test_gate_address              6.8        -4.1       -6.9       -2.8
gen_lane[2] u_test_gate_control              95.0       +5.8       -10.6      -16.4
gen_lane[3] u_test_gate_address              8.9        -0.9       -0.5       +0.4
gen_lane[3] u_test_gate_control              108.7      -8.5       -13.7      -5.2
gen_lane[4] u_test_gate_address              48.2       -0.1       -3.7       -3.6
gen_lane[4] u_test_gate_control              81.6       +5.7       -1.8       -7.5
============================================ ========== ========== ========== ==========

The gates of the layout of before show the same errors on their widely
spread gates (table write gates of lanes 2 to 4, 10 to 14 ps), so the
cause lies in the tree built on the placement. The clock tree stage
judges the local gates on estimates whose error grows with the spread of
a gate's flops, and the new placement doubled the spread of the
self-test control gates. Placing those flops together again would take
the check and compare flops away from the macros whose data they read,
so we mended the judgement instead.

Fix
---

A new stage, ``local_gate_eco`` (``flow/local_gate_eco.tcl``), runs on the
routed five-lane 2.1 layout after the trunk ECO (``LOCAL_GATE_ECO``, set
for that block alone). It measures every local gate against its lane on
the extracted routes, and each gate more than 4 ps outside its lane is
tried on the choices of the clock tree stage: the nets of the lane's tree
within reach, each gate cell, and each driver cell of its net. A choice is
judged by the extracted figure plus the change that the placement
estimate gives for it, and it may not widen the lane's range or the
port-register spread or make the lane end later than the latest register.
Only the changed cells move, only their nets are rerouted, and setup and
hold are then repaired on the extracted routes. The four-lane block, at
7.0 ps at both corners, keeps its layout.

The first round hung five gates again, and the second found no choice
that helped the three gates still beyond 4 ps::

  ROUND 1: gen_lane[0].u_lane.u_mbist_lane.u_test_gate_address.u_icg on clknet_3_5__f__012168_ as ICGx6p67DC_ASAP7_75t_SL
  ROUND 1: gen_lane[0].u_lane.u_mbist_lane.u_test_gate_control.u_icg on clknet_3_2__f__012168_ as ICGx8DC_ASAP7_75t_SL
  ROUND 1: gen_lane[1].u_lane.u_mbist_lane.u_test_gate_address.u_icg on clknet_3_2__f__012167_ as ICGx8DC_ASAP7_75t_SL
  ROUND 1: gen_lane[2].u_lane.u_mbist_lane.u_test_gate_control.u_icg on clknet_2_0_0__012166_ as ICGx6p67DC_ASAP7_75t_SL
  ROUND 1: gen_lane[3].u_lane.u_mbist_lane.u_test_gate_control.u_icg on clknet_3_2__f__012165_ as ICGx6p67DC_ASAP7_75t_SL

On the layout tool's own arrivals the worst gate went from 18.0 to 9.1 ps
and the gates beyond 4 ps from six to three. The prediction was short on
lane 1's address gate, 4.4 ps predicted against 9.1 ps measured, now on
the late side. The repair then added 222 hold buffers and resized 35
cells. The stage took 2.5 minutes and gave the same DEF (sha256
``181acf652f69``) on two runs, with no router violation.

Clock report
------------

Clock report at SS (FF in parentheses) on the five-lane layout, before
and after the stage:

=============================== ======== ============== ==============
Figure (ps)                     Limit    d714a251e925   181acf652f69
=============================== ======== ============== ==============
``clk_core`` insertion          380      367.5 (243.0)  367.6 (243.0)
``clk_core`` skew               60       45.8 (40.2)    44.2 (32.0)
``clk_sm`` at ``rail_clk``      450      432.1 (277.8)  432.1 (277.8)
Regional gate arrivals          25       10.5 (10.4)    10.5 (10.4)
Port registers from their mean  25       18.0 (12.6)    17.7 (13.8)
Local gate flops past the lane  5        17.4 (12.6)    7.2 (6.7)
Local gate enable setup, hold            303.7, 134.3   304.0, 134.4
=============================== ======== ============== ==============

The local gate figure is now under the 13.9 and 10.6 ps of before the
repairs, and every clock target of the specification still passes. The
report still fails its own 5 ps bound on two gates::

  FAIL local gate gen_lane[1].u_lane.u_mbist_lane.u_test_gate_address.u_icg in func at SS: its 30 registers reach 349.0 to 367.6 ps, 7.2 ps outside lane1's 342.5 to 360.4 ps
  FAIL local gate gen_lane[2].u_lane.u_mbist_lane.u_test_gate_control.u_icg in func at SS: its 29 registers reach 336.3 to 351.6 ps, 6.2 ps outside lane2's 342.4 to 359.6 ps

Lane 1's address gate spreads its own flops over 18.6 ps, more than the
17.9 ps range of the rest of the lane, so no choice can meet the bound
there. Two figures moved the other way:

* The port-register spread at FF went from 12.6 to 13.8 ps (limit 25).
  Lane 3's control gate moved from the net that a BUFx4 drives two levels
  above the leaves to a net below it. That net lost the gate's load, so
  ``gen_lane[3].u_lane.quiet``, the port register farthest from the mean
  and below the same BUFx4, now arrives 1.3 ps earlier. The stage holds the spread on
  the layout tool's early arrivals, which are about 10 ps later than the
  clock report's at FF and rank the port registers differently, so it saw
  12.9 to 13.0 ps there.
* The ``clk_core`` insertion at SS rose by 0.1 ps.

Sign-off
--------

A whole sign-off run with ``--record`` on the new layout (``make
signoff-run SIGNOFF_FLAGS=--record``) gave SIGNOFF OPEN, as before: 27
checks pass, and ``clocks`` fails on the clock slew at the flops that the
local gates drive, which ``signoff/pending`` lists::

  SIGNOFF OPEN kettledrum (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
  fail slew/func/TT: 76.266 ps (at most 60), gen_lane[1].u_lane.u_mbist_lane.bank[1]$_DFF_P_/CLK; 43 of 10636 pins over

======================================= ============== ==============
Sign-off figure                         d714a251e925   181acf652f69
======================================= ============== ==============
Setup at SS (ps)                        +25.9          +25.8
Hold (ps)                               +11.9          +11.9
Standard-cell power, clock (mW)         10.150         10.175
Standard-cell power, sequential (mW)    24.897         24.897
Standard-cell power, combinational (mW) 16.198         16.240
Standard-cell power, sum (mW)           51.245         51.312
Clock slew at TT, worst (ps, limit 60)  75.4 (57 pins) 76.3 (43 pins)
IR drop VDD / VSS (%)                   1.57 / 1.50    1.57 / 1.50
Hold buffers                            3,584          3,806
Routed wire (um)                        421,874        422,293
Mutants caught                          28 of 30       28 of 30
======================================= ============== ==============

The power goal of 57.81 mW still holds, with 11.2% of margin. The slew
fails on 14 fewer pins, but its worst pin is again a flop of lane 1's
address gate, and it rose by 0.9 ps. That gate is now an ICGx8DC, and its
output net, rerouted with the new cell, is 124.3 um long against 118.5 um
before, with 8.0 um on M2 against 3.5 um. The layout tool's own slew at
that flop fell (96.3 to 82.9 ps at SS), so the stage cannot see this
change. The worst setup path is an input of lane 3 (``bb_valid[3]`` to
``sample_q[3]``), whose capture register is among those that lane 3's
control gate moved earlier. The repair's 222 hold buffers add 0.067 mW.

The project checks that read the layout were run again on it, and all
pass but the clock report, which fails on its own local gate bound
alone: ``make check`` with the chain order, ``scan-shift`` (10,614 flops
loaded and read, 5,280 macro words unchanged), ``local-gates``,
``flow-gate``, ``equiv-final``, ``wait-word-routed``, ``mbist-routed``
(4 of 4 cases), ``reset-x``, the routed gate enable query (37 gates, 41
startpoints), ``idle-power`` (2.70%, 1.38 of 51.1 mW), ``views`` and
``views-readback``. The checks of the RTL and the synthesized netlist
(``equiv``, ``reset-x-synth``, ``gates``, ``cordic-proof``,
``table-resets``, ``gate-enables``, the synthesized gate enable query)
were not run again, since neither changed. The four-lane layout and the
released levels are not touched by the stage, and no ECO script or patch
is retired by it.
