Release 2.1: the local gate ECO held to the clock slew at TT
=============================================================

The local gate ECO of run ``local_gate_eco_2_1`` took the five-lane local
gate figure from 17.4 to 7.2 ps at SS, but it raised the worst clock slew
at TT, a listed miss, from 75.4 ps at 57 pins to 76.3 ps at 43 pins
(DEF sha256 ``d714a251e925`` before the stage, ``181acf652f69`` after).
The worst pin stayed a flop of lane 1's self-test address gate, which the
stage had moved from an ICGx4 on ``clknet_1_0_0__012167_`` to an ICGx8DC
on ``clknet_3_2__f__012167_``::

  fail slew/func/TT: 76.266 ps (at most 60), gen_lane[1].u_lane.u_mbist_lane.bank[1]$_DFF_P_/CLK; 43 of 10636 pins over

Why the stage did not see it
----------------------------

The stage judged its choices on the layout tool's extraction, which does
not match sign-off's. With the sign-off libraries and the layout tool's
extraction the flop read 71.8 ps, and with sign-off's own SPEF 76.3 ps;
the libraries made no difference. Setting the kit's via resistances in
the layout tool changed nothing, so we measured the slew in OpenROAD
instead, on its extraction with the kit's via resistances
(``flow/clock_slew.tcl``). That gave sign-off's figures exactly on both
layouts, 75.355 ps at 57 pins and 76.266 ps at 43 pins of 10,636.

Per gate, on that measure, only lane 1's address gate got worse:

=============================== ============== ============== ====================
Gate moved by the stage         d714a251e925   181acf652f69   Gate cell           
=============================== ============== ============== ====================
lane 0 self-test address        48.1 ps, 0     49.0 ps, 0     ICGx6p67DC
lane 0 self-test control        54.8 ps, 0     50.2 ps, 0     ICGx6p67DC to ICGx8DC
lane 1 self-test address        75.4 ps, 16    76.3 ps, 7     ICGx4 to ICGx8DC
lane 2 self-test control        68.3 ps, 6     67.6 ps, 6     ICGx8DC to ICGx6p67DC
lane 3 self-test control        71.1 ps, 6     63.3 ps, 1     ICGx5 to ICGx6p67DC
=============================== ============== ============== ====================

The figures are the worst slew at the gate's flops and the count over
60 ps.

The guard alone
---------------

We first added only a guard: after each routed round the stage measured
the slew in OpenROAD and refused a gate whose worst flop slew rose above
the higher of its old worst and the 60 ps limit, or that put more flops
over the limit. Setting a refused gate back and routing its nets again
did not give back the old wires. On lane 1's address gate a driver swap
and its set-back left the flops 9.5 ps worse than at the start (84.9 ps),
so each attempt now starts from the trunk ECO's database in a session of
its own, with the refused choices barred.

With the guard alone the stage refused both of lane 1's useful choices,
the ICGx8DC and the ICGx6p67DC on ``clknet_3_2__f__012167_``, and left
that gate where it was, 12.6 ps outside its lane at FF by the clock
report of the layout before the stage, above the 10.6 ps asked for. Its
third attempt stopped on a rise of 0.06 ps at that unmoved gate, which
other nets' new routes had caused.

The cause in the placement
--------------------------

The stage placed the resized gate with every other cell locked, and the
layout tool's legalizer moved it 3.6 um, 2.2 um south and 1.5 um west
(its warning is in ``tools/README.rst``). The ICGx8DC fitted where the
ICGx4 had stood. The fill to its right had been taken out, and
OpenROAD's placement check found no fault there. From the new place
its output net was routed 5.8 um longer, with more of it on M2. Routed from the old place, on probes of one gate each, lane 1's
flops reached 68.6 ps with the ICGx8DC and 72.6 ps with the ICGx6p67DC,
against 75.4 ps before.

The stage's repair later moved the same gate by 1.5 um when it placed
its hold buffers, which took its flops from 68.2 to 77.2 ps.

Fix
---

``flow/local_gate_eco.tcl``, with ``flow/clock_slew.tcl`` and
``flow/clock_slew.py``:

* Every routed round, and the repaired layout, is measured in OpenROAD
  and compared with the layout that the stage started from. A moved gate
  whose worst flop slew rises, or that puts more flops over the limit
  (``CLOCK_SLEW_LIMIT``, 60 ps), ends the attempt, and its choice is
  barred in the next (up to ``LOCAL_GATE_ECO_ATTEMPTS``, 6). The worst
  slew of the block and its count over the limit may not rise either, or
  the stage fails.
* A changed cell that still fits where it stands stays there. Only the
  others are legalized.
* A gate that keeps its cell and its place keeps the wires of its output
  net. Only its old and new clock nets are routed again.
* The local gates are locked through the repair.

A first layout, made before the third change and with the guard's
looser rule, which let a moved gate's worst flop rise while it stayed
under the limit, gave DEF ``adb53534a0c1`` with the same clock slew
figures at the block level. There lane 0's address gate, moved to
``clknet_3_5__f__012168_`` with its ICGx6p67DC kept, went from 48.1 to
49.0 ps, because its output net was routed again. So the rule now
refuses any rise at a moved gate's flops, and the third change keeps
that net's wires.

Result
------

The first attempt refused lane 0's address gate on
``clknet_3_5__f__012168_`` as ICGx6p67DC, whose flops rose from 48.080 to
48.567 ps although its output wires were kept. The second attempt hung
it on the same net as ICGx8DC, and the other four gates as before. Lane
3's control gate did not fit where it stood and was legalized, and round
2 found no better choice. The repair added 217 hold buffers and resized
31 cells. The stage took 9 minutes for both attempts and gave DEF sha256
``66e88907ef9a`` with no router violation, on two runs here and in CI
from a clean clone. Its comparison
after the repair::

  gen_lane\[0\].u_lane.u_mbist_lane.u_test_gate_address.u_icg      48.080     0   45.365     0  kept
  gen_lane\[0\].u_lane.u_mbist_lane.u_test_gate_control.u_icg      54.815     0   50.187     0  kept
  gen_lane\[1\].u_lane.u_mbist_lane.u_test_gate_address.u_icg      75.355    16   68.182     2  kept
  gen_lane\[2\].u_lane.u_mbist_lane.u_test_gate_control.u_icg      68.254     6   67.601     6  kept
  gen_lane\[3\].u_lane.u_mbist_lane.u_test_gate_control.u_icg      71.149     6   63.342     1  kept
  worst clock slew 75.355 ps at 57 pins over 60 ps before, 70.806 ps at 38 pins after, of 10636 pins

The worst pin is now a flop of lane 4's self-test control gate, which no
stage moved (``compare_even``, 70.8 ps).

``make local-gate-slew`` compares the layout before the stage with the
released one by the same rule. It fails on the layout ``181acf652f69``,
refusing lane 1's address gate (75.355 to 76.266 ps) and the rise of the
worst slew, and passes on ``66e88907ef9a``. ``make local-gate-slew-bad``
takes the two layouts in reverse and is refused on all five gates.

Clock report at SS (FF in parentheses):

=============================== ======== ============== ==============
Figure (ps)                     Limit    181acf652f69   66e88907ef9a
=============================== ======== ============== ==============
``clk_core`` insertion          380      367.6 (243.0)  367.5 (243.0)
``clk_core`` skew               60       44.2 (32.0)    44.1 (32.0)
``clk_sm`` at ``rail_clk``      450      432.1 (277.8)  432.1 (277.8)
Regional gate arrivals          25       10.5 (10.4)    10.5 (10.4)
Port registers from their mean  25       17.7 (13.8)    17.7 (13.8)
Local gate flops past the lane  5        7.2 (6.7)      6.2 (6.2)
Local gate enable setup, hold            304.0, 134.4   304.0, 134.4
=============================== ======== ============== ==============

The report's own 5 ps bound still fails, now on lane 2's control gate
(6.2 ps) and lane 1's address gate (5.4 ps at SS, 5.3 ps at FF), and at
FF also on lane 2's table write gate high (5.1 ps).

Sign-off
--------

A whole sign-off run with ``--record`` on the new layout (``make
signoff-run SIGNOFF_FLAGS=--record``) gave SIGNOFF OPEN, as before: 27
checks pass, and ``clocks`` fails only on the listed clock slew::

  SIGNOFF OPEN kettledrum (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
  fail slew/func/TT: 70.806 ps (at most 60), gen_lane[4].u_lane.u_mbist_lane.compare_even$_DFF_P_/CLK; 38 of 10636 pins over

======================================= ============== ==============
Sign-off figure                         181acf652f69   66e88907ef9a
======================================= ============== ==============
Setup at SS (ps)                        +25.8          +25.6
Hold (ps)                               +11.9          +11.9
Standard-cell power, clock (mW)         10.175         10.176
Standard-cell power, sequential (mW)    24.897         24.897
Standard-cell power, combinational (mW) 16.240         16.239
Standard-cell power, sum (mW)           51.312         51.312
Clock slew at TT, worst (ps, limit 60)  76.3 (43 pins) 70.8 (38 pins)
``clk_core`` port-register skew (ps)    17.6           17.6
IR drop VDD / VSS (%)                   1.57 / 1.50    1.57 / 1.50
Hold buffers                            3,806          3,801
Routed wire (um)                        422,293        422,283
Mutants caught                          28 of 30       28 of 30
======================================= ============== ==============

Setup moved the other way by 0.14 ps (+25.791 to +25.647 ps), on the same
path as before, the input ``bb_valid[3]`` to ``sample_q[3]`` of lane 3
through the same three hold buffers, and keeps 11.6 ps over the 2.1 floor
of +14 ps. We did not trace which clock or wire change made it. On the
layout ``adb53534a0c1`` of the looser rule the same path had +24.5 ps.

Project checks on the new layout, all passing but the clock report on
its own 5 ps bound: ``make check`` with the chain order, ``local-gates``,
``local-gate-slew`` and its bad input, ``clock-report``, ``equiv-final``,
the routed gate enable query, ``wait-word-routed``, ``mbist-routed``,
``scan-shift`` (10,614 flops loaded and read, 5,280 macro words
unchanged), ``reset-x``, ``flow-gate``, ``views``, ``views-readback`` and
``idle-power`` (2.70%, 1.38 of 51.1 mW). The RTL, the synthesized
netlist and the four-lane layout did not change, so their checks were
not run again. No ECO script or patch is retired, because the layout
still comes from the same stages.

Not exercised: a refusal on the repaired layout, which ends the attempt
as a round's refusal does. No run has reached it since the gates were
locked through the repair.
