Signed-off run
==============

The whole sign-off ran on the routed layout of ``lanes4_trunk_main`` after
its two fixes (flow at f7d797c, RTL at e24d0f5, final DEF sha256
ed3b8954d0c0), with ``--record``, which wrote ``runs/signoff.csv``. It took
24 minutes, with a CI run on the same machine beside it.

Verdict
-------

::

  SIGNOFF PASS kettledrum: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The six checks that do not apply are a frozen design (none is frozen yet),
antenna rules (ASAP7 has none), committed views, hardened levels and
listed faults (none is listed), and the comparison with the record, which
this run wrote. ``signoff/pending`` is empty.

::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      5 of 5 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 13 (all): rtl/reset_sync.sv:11: u_core_ctrl.u_reset_sync.meta stuck at 0

  slack setup/func/SS 0.03517 ns (at least 0), gen_lane[1].u_lane.u_cal_interp.offset_carry[12]$_DFF_P_/QN
        to gen_lane[1].u_lane.u_cal_interp.out_offset[15]$_DFF_P_/D
  ir drop/VDD 1.396 % (at most 2), 9.77 mV at gen_lane[3].u_lane.u_lookahead.u_lookahead_ram.u_macro
  ir drop/VSS 1.391 % (at most 2), 9.74 mV at gen_lane[3].u_lane.u_lookahead.u_lookahead_ram.u_macro

Figures
-------

============================== ==========================
Figure                         Value
============================== ==========================
Setup slack, worst (func, SS)  +35.2 ps
Hold slack, worst (FF)         +13.2 ps
Setup slack, shift (SS)        +240.8 ps
Clock skew, worst clock        27.7 ps
Port registers from the mean   17.7 ps worst (clk_scan, FF)
Power on test=workload (TT)    196.1 mW, 48.8 mW in cells
Static IR drop                 1.40% VDD, 1.39% VSS
Router violations, DRC deck    0, 0 (60,646 stock markers)
Synthesized cells              42,530 (9,333 registers)
Placed cells                   48,232
Wire length                    396,764 um
Coverage, lines and branches   99.6%, 99.4%
Mutants caught                 29 of 30, 20 of 20 in control
============================== ==========================

The project's own checks passed on the same layout: the clock report
(``runs/clock_report_ss.txt`` and ``runs/clock_report_ff.txt``), the
routed-netlist equivalence, the scan shift through all 20 chains, the
four-state reset runs, ``make check``, the flow gate (every class 0) and
the idle power script (2.15% of full load).

Before and after
----------------

============================== ================== ==================
Item                           signoff_first      signoff_pass
============================== ================== ==================
Verdict                        FAIL               PASS
gatesim                        13 of 24           24 of 24
IR drop, worst rail            6.00%              1.40%
Setup slack                    +22.4 ps           +35.2 ps
Hold slack                     +12.6 ps           +13.2 ps
clk_core tree                  tree builder       scripted trunk
============================== ================== ==================

Not checked here: the views of ``make views`` at a chip level, and the
DRC deck on the 256 of the die's 320 windows that this run's seed did not
draw.

Clean rebuild
-------------

``make signoff`` was then run on a clean clone of the repository (HEAD
7089c86, which differs from this run only in documents). It rebuilt the
design from RTL to GDS and the hand-off views, gave the same verdict, and
its ``record`` check found every figure within 2% of ``runs/signoff.csv``::

  PASS  record       24 of 24 items passed
  SIGNOFF PASS kettledrum: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ``lock`` check does not apply in a clone that has no locked copy of
the limits beside it. Every project check passed after it (``check``,
``scan-shift``, ``reset-x``, ``reset-x-synth``, ``flow-gate``,
``clock-report``, ``idle-power``, ``equiv``, ``equiv-final``), with the
clock report's figures equal to those of the main build. The whole target
took 49 minutes on 8 threads.
