signoff_1_2: release 1.2 signed off on the metal-only layout
============================================================

The whole sign-off ran on the layout of ``eco_1_2`` (final DEF sha256
13d6a3b136e7), with ``signoff/kettledrum_1_2.toml``: the locked limits
unchanged, the 1.1 sources as the design, the 1.1 netlist as
``files.synth`` and ``[frozen]`` against the 1.1 DEF with base layers
kept. It took 15 minutes, and the figures it records in
``runs/signoff.csv`` moved by less than 2% from 1.1 (timed endpoints
60,198 to 60,201, wire length 494,714 to 494,655 um).

Verdict
-------

::

  SIGNOFF PASS kettledrum: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record is judged now and passes. The checks that do not apply are
antenna rules (ASAP7 has none), committed views, hardened levels and
listed faults. ``signoff/pending`` is empty.

::

  frozen ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
  frozen note clock_tree: frozen.except allows 2 changes
  frozen figures cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 nets_rerouted 8
  equiv registers 12092 of 12092 registers' next states proved equal to the synthesised netlist
  rtl registers 11358 of 11358 registers' next states proved equal to the RTL
  slack setup/func/SS 0.046593 ns, gen_lane[4].u_lane.u_cordic_vec.x[0][3]$_DFF_P_/QN to ...x[1][21]$_DFF_P_/D
  slack output_setup/func/SS 0.067582 ns, hresetn to hresp
  slack hold/func/FF 0.008653 ns, gen_lane[1].u_lane.u_cordic_vec.x[12][13]$_DFF_P_/QN to ...y[9][16]$_DFF_P_/SI
  clocks port_skew/func/SS/hclk 0.00782 ns (at most 0.125); 0 of 520 port registers over
  ir drop/VDD 1.5546 %, drop/VSS 1.51 % (at most 2)
  coverage lines 100 %, 496 of 496; branches 100 %, 183 of 183
  mutants all 29 of 30 caught (2 others proved equivalent); control 20 of 20 caught
  drc deck ran 258 rules; gds/wires 0 missing; lvs 0 of 66878 nets open

The first whole run on this layout, with the configuration as it was
before ``[[retimed]]``, failed one check:

::

  FAIL  rtl          3 of 6 items passed, 725 s
        fail outputs: 1 of 203 outputs differ from the RTL: hresp
        fail registers: 5 of 11358 registers' next states differ from the RTL: u_regfile.table_addr_valid, ...
        note: 1 registers of the final netlist have no partner: spare_spine_flop_92

The rtl check pairs registers by name, and the flag now sits on a spare
flop that keeps its own name. ``equiv`` passed in the same run, pairing
the two by function. With the flag listed under ``[[retimed]]`` the rtl
check passes on its own in 170 s and in this run, where it proved every
register's next state. The mutant that survives is the one of 1.0
(``cal_interp.sv`` line 23, a carry-save bit of lane 4's offset sum).

Figures
-------

============================= ============= =============
Figure                        1.2           1.1
============================= ============= =============
Setup slack, SS               +46.6 ps      +46.6 ps
Hold slack, FF                +8.7 ps       +8.7 ps
Worst bus output, SS          +67.6 ps      +67.6 ps
clk_core skew                 33.8 ps       33.8 ps
Port registers from the mean  17.0 ps       17.1 ps
Static IR drop, worst rail    1.55%         1.55%
Power on test=workload, TT    245.9 mW      245.9 mW
Wire length                   494,655 um    494,714 um
Nets rerouted against start   8             578
============================= ============= =============

The 1.1 column is ``signoff_1_1``. Nothing was checked beyond the
sign-off command here; the project checks on the same layout are listed
in ``runs/signoff_release_1_2.rst``.
