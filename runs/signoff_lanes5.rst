Five lanes: signed-off run
==========================

The whole sign-off ran with ``--record`` on the routed layout of
``lanes5_m2`` (flow at 0c5085d and b5f80b9, RTL at 3f58d42, final DEF
sha256 636b0f4b5480), from a copy of its synthesized netlist, DEF and GDS,
and wrote ``runs/signoff.csv``. It took 24 minutes, with the project's
checks running beside it.

Verdict
-------

::

  SIGNOFF PASS kettledrum: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that do not apply are a frozen design, antenna rules (ASAP7
has none), committed views, hardened levels, listed faults, and the
comparison with the record, which this run wrote. ``signoff/pending`` is
empty.

::

  slack setup/func/SS 0.046593 ns (at least 0), gen_lane[4].u_lane.u_cordic_vec.x[0][3]$_DFF_P_/QN
        to gen_lane[4].u_lane.u_cordic_vec.x[1][21]$_DFF_P_/D
  slack hold/func/FF 0.008653 ns (at least 0), gen_lane[1].u_lane.u_cordic_vec.x[12][13]$_DFF_P_/QN
        to gen_lane[1].u_lane.u_cordic_vec.y[9][16]$_DFF_P_/SI
  ir drop/VDD 1.5546 % (at most 2), 10.9 mV at gen_lane[4].u_lane.u_lookahead.u_lookahead_ram.u_macro
  ir drop/VSS 1.51 % (at most 2), 10.6 mV at gen_lane[0].u_lane.u_lookahead.u_lookahead_ram.u_macro
  clocks port_skew/func/SS/clk_core 0.0089373 ns (at most 0.0357), 0 of 369 port registers over
  drc deck ran 258 rules
  mutants all 29 of 30 caught (2 others proved equivalent); control 20 of 20 caught
  coverage lines 99.593 %, branches 99.444 %; not rtl/ahb_slave.sv:90, rtl/ahb_slave.sv:91

Figures
-------

============================= ============= =============
Figure                        Five lanes    Four lanes
============================= ============= =============
Synthesized cells             52,969        42,530
Placed cells                  59,182        48,232
Die area                      38,074 um2    30,782 um2
Setup slack, SS               +46.6 ps      +35.2 ps
Hold slack, FF                +8.7 ps       +13.2 ps
clk_core skew                 33.6 ps       n/a
Port registers from the mean  16.9 ps       17.7 ps
Static IR drop, worst rail    1.55%         1.40%
Power on test=workload, TT    245.9 mW      196.1 mW
Wire length                   492,680 um    396,764 um
DRC deck, LVS                 0, pass       0, pass
Mutants caught                29/30, 20/20  29/30, 20/20
============================= ============= =============

The four-lane column is ``signoff_pass``. The skew is the sign-off
command's own figure over registers, and the port figure its worst over
clocks and corners. The project's clock
report on the same layout gives 358.4 ps of insertion and 46.2 ps of skew
at SS over every register and macro clock pin.

The one surviving mutant is bit 4 of an exclusive-or in the last
carry-save stage of lane 4's offset sum stuck at 1. A model of the
carry-save tree over every slope and fraction (2^24 cases) gave the same
sum, and the same change in every lane left every bench run passing, so
no test can tell it from the design. The command's own proof did not
finish within its time limit.

What was not judged
-------------------

* The DRC deck runs on sampled windows of the die. The rule that failed
  in ``signoff_lanes5_first`` cannot recur, because no router wire lies on
  M1.
* Antenna rules do not exist for the kit.
* Every figure on a path through a macro, the power and the IR drop rest
  on typical-only macro views and are estimates.
