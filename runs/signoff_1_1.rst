signoff_1_1: release 1.1 signed off on the ECO layout
=====================================================

The whole sign-off ran with ``--record`` on the layout of ``eco_1_1``
(final DEF sha256 201f6494edc6), with ``signoff/kettledrum_eco.toml``:
the locked limits unchanged, the patched sources of ``eco/`` as the
design, the resynthesized netlist as ``files.synth`` and ``[frozen]``
against the 1.0 DEF. It wrote ``runs/signoff.csv`` and took 19 minutes.

Verdict
-------

::

  SIGNOFF PASS kettledrum: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen is judged now and passes. The other checks that do not apply are
antenna rules (ASAP7 has none), committed views, hardened levels, listed
faults and the record, which this run wrote. ``signoff/pending`` is
empty.

::

  frozen ports, pins, pin_order, outline: 0 changes
  frozen placement 0 changes (frozen.except allows 21); clock_tree 0 changes (frozen.except allows 216)
  frozen figures cells_added 846 cells_removed 21 cells_resized 0 cells_moved 0 nets_rerouted 578
  equiv registers 11358 of 11358 registers' next states proved equal to the synthesised netlist
  equiv outputs 203 of 203 outputs proved equal to the synthesised netlist
  slack setup/func/SS 0.046593 ns, gen_lane[4].u_lane.u_cordic_vec.x[0][3]$_DFF_P_/QN to ...x[1][21]$_DFF_P_/D
  slack output_setup/func/SS 0.067581 ns, hresetn to hresp
  slack hold/func/FF 0.008653 ns, gen_lane[1].u_lane.u_cordic_vec.x[12][13]$_DFF_P_/QN to ...y[9][16]$_DFF_P_/SI
  ir drop/VDD 1.5546 %, drop/VSS 1.51 % (at most 2)
  coverage lines 100 %, 496 of 496; branches 100 %, 183 of 183
  mutants all 29 of 30 caught (2 others proved equivalent); control 20 of 20 caught
  drc deck ran 258 rules; gds/wires 0 missing; lvs pass

The equivalence is with the resynthesized RTL, so the patched cones, the
new register and the swept gates are proved. The mutant that survives is
the one of 1.0 (``cal_interp.sv`` line 23, a carry-save bit of lane 4's
offset sum), which a model over every input shows to change no output.

Figures
-------

============================= ============= =============
Figure                        1.1 (ECO)     1.0
============================= ============= =============
Synthesized cells             53,165        52,969
Placed cells                  60,007        59,182
Cell area                     9,446.9 um2   9,333.0 um2
Setup slack, SS               +46.6 ps      +46.6 ps
Hold slack, FF                +8.7 ps       +8.7 ps
Worst bus output, SS          +67.6 ps      n/a
clk_core skew                 33.8 ps       33.6 ps
Port registers from the mean  17.1 ps       16.9 ps
Static IR drop, worst rail    1.55%         1.55%
Power on test=workload, TT    245.9 mW      245.9 mW
Wire length                   494,714 um    492,680 um
Coverage, lines and branches  100%, 100%    99.6%, 99.4%
============================= ============= =============

The 1.0 column is ``signoff_lanes5``. The synthesized count is that of the
resynthesized netlist, which differs from 1.0 all over the block; the
layout keeps the 1.0 cells and adds 846 (93 cone cells, the new register,
592 spares and 160 ties). The spares are dont_touch and tied, so power
and timing move by less than the record's 2%.
