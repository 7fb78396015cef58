signoff_kettledrum4: the four-lane derivative signed off
========================================================

The whole sign-off ran twice on the layout of ``kettledrum4_first_route``
(final DEF sha256 99254dd92bde), with ``signoff/kettledrum4.toml``: the
locked limits of ``signoff/kettledrum4.limits.toml``, the derivative's
copy of the 1.2 sources as the design and the ``die_area_um2`` goal of
the derivative's outline. Each run took 8 to 9 minutes.

First run
---------

::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for kettledrum4: run once with --record, and commit it
  SIGNOFF FAIL kettledrum4 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed. The record check compares a run's main
figures with the committed ones, and there were none for the new level.
The second run, with ``--record``, wrote its 22 figures to
``runs/signoff.csv``, which is committed, and gave the same figures as
the first.

Verdict
-------

::

  SIGNOFF PASS kettledrum4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that do not apply are the frozen check (the derivative is a
new layout), antenna rules (ASAP7 has none), committed views, hardened
levels, listed faults and, in the recording run, the record itself.
``signoff/pending`` is empty.

::

  size cells 42060 cells (at most 1.275e+05), buffers and ties aside; 85000 planned
  goals die_area_um2 30782 (29850 to 31700); bench 1 sample per lane and cycle, latency 62, spread 0, lead 8 and 8
  equiv registers 9340 of 9340 registers' next states proved equal to the synthesised netlist
  rtl registers 9340 of 9340 registers' next states proved equal to the RTL
  slack setup/func/SS 0.032189 ns, bb_valid[2] to gen_lane[2].u_lane.u_lane_input.sample_q[13]$_DFFE_PP_/D
  slack output_setup/func/SS 0.098442 ns, hresetn to hreadyout
  slack hold/func/FF 0.013153 ns, u_regfile.shadow_thresh[20]$_DFFE_PP_/QN to u_regfile.shadow_thresh[42]$_DFFE_PP_/SI
  slack setup/shift/SS 1.8913 ns, scan_en to gen_lane[3].u_lane.u_lookahead.wait_theta[1][9]$_DFF_P_/SE
  clocks port_skew/func/SS/clk_core 0.018271 ns (at most 0.0357); clock_skew_ns 0.0437
  ir drop/VDD 1.398 %, drop/VSS 1.3929 % (at most 2), both at a look-ahead macro
  coverage lines 100 %, 496 of 496; branches 100 %, 183 of 183
  mutants all 30 of 30 caught (2 others proved equivalent); control 20 of 20 caught
  gatesim 24 of 24 runs pass on the synthesized netlist from four start states
  drc deck ran 258 rules, 0 violations; lvs 0 of 55017 nets open

All 30 sampled mutants are caught at four lanes. The carry-save mutant
that survives in the five-lane runs sits in lane 4's offset sum, which
the derivative does not have.

Figures
-------

============================= ============= =============
Figure                        kettledrum4   kettledrum 1.2
============================= ============= =============
Setup slack, SS               +32.2 ps      +46.6 ps
Hold slack, FF                +13.2 ps      +8.7 ps
Worst bus output, SS          +98.4 ps      +67.6 ps
clk_core skew                 43.7 ps       33.8 ps
Port registers from the mean  18.3 ps       17.0 ps
Static IR drop, worst rail    1.40%         1.55%
Power on test=workload, TT    196.1 mW      245.9 mW
Of which macros               147.3 mW      184.0 mW
Die area                      30,782 um2    38,074 um2
Cell area                     7,706 um2     9,447 um2
Wire length                   425,815 um    494,655 um
Synthesized cells             42,174        53,165
============================= ============= =============

The kettledrum column is ``signoff_1_2``. The worst setup path is the
baseband input ``bb_valid[2]`` into lane 2's capture register, timed
against the 290 ps input delay from the mean port-register arrival.
Nothing was checked beyond the sign-off command here; the project checks
on the same layout are listed in ``runs/signoff_release_1_3.rst``.
