Release 2.0: power baseline and breakdown
=========================================

Release 2.1 must lower the standard-cell power at full load by at least
10% on each block. That power is the sum of sign-off's clock, sequential
and combinational groups on the bench's workload at TT. We measured the
sum on the 2.0 layouts of record with the sign-off power check alone, and
split it by unit, kind of cell and clock gate with the new power
breakdown (``make power-breakdown``, described in *Kettledrum project
checks*, Power breakdown). Nothing in the design or the flow changed.

Baseline
--------

Each block was run alone, one after the other, from the project root::

    signoff run signoff/kettledrum.toml --only power --out build/signoff/k5_power_2_0
    signoff run signoff/kettledrum4.toml --only power --out build/signoff/k4_power_2_0

The check builds the final netlist's simulation, runs ``test=workload``
and computes power on the busy window (9297.7 to 10651.5 ns at five
lanes, to 10457.2 ns at four). It took 5.4 and 4.9 minutes. From the
five-lane log::

    PASS  power        5 of 5 items passed, 322 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=248.36
    SIGNOFF PARTIAL kettledrum (not signed off): 1 passed; not run: lock, design, bench, ...

============================================ ================== ==================
Figure in ``report.json`` (mW)               ``kettledrum``     ``kettledrum4``
============================================ ================== ==================
DEF sha256                                   ``b54c56145a8f``   ``296c1003e599``
``clock_power_mw``                           12.197             9.204
``sequential_power_mw``                      33.247             27.358
``combinational_power_mw``                   18.790             15.124
Standard cells, the sum of the three         **64.233**         **51.686**
``macro_power_mw``                           184.122            147.241
``leakage_power_mw``, within the above       3.392              2.722
``power_mw``                                 248.356            198.927
90% of the standard cells, the 2.1 bound     57.810             46.517
============================================ ================== ==================

The breakdown then read each run. Its output went to
``build/power_breakdown`` instead of ``$(BUILD_DIR)/power/breakdown``, so
that the layout folders stay as the release run left them::

    make power-breakdown POWER_SIGNOFF=build/signoff/k5_power_2_0 POWER_BREAKDOWN_DIR=build/power_breakdown/kettledrum
    make power-breakdown BLOCK=kettledrum4 POWER_SIGNOFF=build/signoff/k4_power_2_0 \
        POWER_BREAKDOWN_DIR=build/power_breakdown/kettledrum4

Both sums equal those of the last whole sign-off run of the same DEFs
(12.197 + 33.247 + 18.790 and 9.204 + 27.358 + 15.124 mW) to the last
digit. 2.1 must therefore save at least 6.423 mW at five lanes and
5.169 mW at four.

How the groups map
------------------

Sign-off's clock group is every cell whose output carries a clock in
``func``, its sequential group every register, and its combinational
group the rest. The breakdown checks cell by cell that this is what its
own kinds give:

* clock: the clock network traced from ``clk_core`` and ``hclk`` (root
  muxes, trunk and branch buffers, pads, the seven gates, the regional
  trees, leaf and macro clock buffers, and the ``rail_clk`` buffers), 717
  cells at five lanes;
* sequential: the flops, the 233 free spare flops (no power) and the
  macros, whose power sign-off reports apart as macro power;
* combinational: the logic, the hold buffers, the ``clk_scan`` run to the
  root muxes (no clock in ``func``), the other spare cells and the fill
  and tap cells.

Where the power goes
--------------------

============================================= ================== ==================
Kind (mW)                                     ``kettledrum``     ``kettledrum4``
============================================= ================== ==================
Flops (11,761 and 9,670)                      33.246             27.358
- their clock pins, holding or not            18.727             15.241
Logic                                         17.900             14.508
Hold buffers (3,419 and 2,823)                0.877              0.603
Clock tree                                    12.210             9.217
- leaf buffers (552 and 406)                  8.967              6.725
- regional trees (96 and 75)                  2.110              1.584
- macro clock buffers (25 and 20)             0.800              0.640
- trunk, root muxes, gates, pads, scan trunk  0.333              0.268
Standard cells                                64.233             51.686
============================================= ================== ==================

The flop power is 25.404 mW internal and 7.809 mW switching at five
lanes. The clock-pin part is the internal energy of a flop whose output
and data never move, per cell, times each flop's clock rate: 1.22 fJ a
cycle for ``SDFHx1_ASAP7_75t_R`` (1.70 uW at 1.40 GHz), 1.25 fJ for the
LVT and 1.40 fJ for the SLVT cell, and 2.10 fJ for ``SDFHx4`` in SLVT. A
fit of internal energy against output and data rates gives the same
intercepts within about 1%. A holding clock pin therefore costs about
twice the 0.6 fJ that had been estimated for 2.1.

Regions, five lanes, in mW (the count is of flops):

=========================== ===== ====== ====== ===== ========== ======
Region                      Count Flops  Logic  Hold  Clock tree Total
=========================== ===== ====== ====== ===== ========== ======
Lane 0                      2031  6.262  3.543  0.158 1.961      11.925
Lane 1                      2031  6.436  3.464  0.164 2.203      12.267
Lane 2                      2031  6.431  3.516  0.155 2.150      12.253
Lane 3                      2031  6.387  3.488  0.168 2.229      12.272
Lane 4                      2031  6.531  3.600  0.170 2.358      12.659
Control                     1040  0.921  0.285  0.061 0.825      2.093
Bus                         566   0.278  0.003  0.000 0.248      0.530
Trunk                       0     --     --     --    0.236      0.236
Self-test, within the above 327   0.565  0.288  0.000 --         0.853
=========================== ===== ====== ====== ===== ========== ======

Regions, four lanes, in mW:

=========================== ===== ====== ====== ===== ========== ======
Region                      Count Flops  Logic  Hold  Clock tree Total
=========================== ===== ====== ====== ===== ========== ======
Lane 0                      2031  6.445  3.447  0.141 1.816      11.848
Lane 1                      2031  6.526  3.442  0.161 2.016      12.145
Lane 2                      2031  6.773  3.563  0.152 2.350      12.838
Lane 3                      2031  6.495  3.829  0.128 1.954      12.406
Control                     990   0.845  0.224  0.023 0.684      1.775
Bus                         556   0.273  0.004  0.000 0.210      0.488
Trunk                       0     --     --     --    0.186      0.186
Self-test, within the above 268   0.465  0.280  0.000 --         0.745
=========================== ===== ====== ====== ===== ========== ======

The control region holds the scheduler (0.841 mW at five lanes),
``core_ctrl`` (0.081), ``table_update`` (0.282), ``mbist_ctrl`` (0.056) and
the reset pipelines (0.008), and its clock tree is that of the control
gate (0.404), of ``clk_sm`` (0.272) and of the ungated branch (0.150).
The bus region is the register file (0.270), the AHB slave (0.012) and
the ``hclk`` tree (0.248). The self-test row is each lane's
``mbist_lane`` and the controller. The selects at the macro pins sit in
the RAM wrappers and count with ``cal_read`` and ``lookahead``.

A lane, as the mean of the lanes, in mW:

========================= ===== ===== ===== ===== ================= =================
Unit                      Count Flops Logic Hold  Total, five lanes Total, four lanes
========================= ===== ===== ===== ===== ================= =================
``lane_input``            33    0.111 0.043 0.063 0.217             0.222
``cordic_vec``            1064  3.580 2.143 0.009 5.732             5.837
``lookahead``             258   0.834 0.193 0.063 1.091             1.109
``rail_scale``            132   0.369 0.192 0.001 0.563             0.554
``cal_read``              287   0.796 0.188 0.021 1.005             1.042
``cal_interp``            162   0.510 0.532 0.002 1.043             1.045
``phase_out``             33    0.101 0.172 0.004 0.278             0.288
``mbist_lane``            59    0.102 0.058 0.000 0.160             0.173
Glue (reset pipeline)     3     0.006 0.001 0.000 0.006             0.005
Clock tree below the gate --    --    --    --    2.180             2.034
========================= ===== ===== ===== ===== ================= =================

The flop, logic and hold columns are the five-lane block's. The CORDIC
alone is 47% of a lane. A lane's clock tree is 1.47 to 1.75 mW of leaf
buffers (69 to 113 of them), 0.30 to 0.45 mW of regional tree, 0.16 mW
for the five macro clock buffers and under 0.02 mW for the gate and its
pads. The leaf power per flop is 0.72 to 0.86 uW in the lanes, 0.43 uW of
it switching, 0.26 uW on ``clk_sm``, 0.31 uW on ``hclk``, and 4.3 uW on
the ungated branch, whose 22 flops have five leaf buffers of their own.

Hold buffers sit mostly ahead of the lane input registers (479 cells,
0.315 mW at five lanes) and around the look-ahead (357, 0.317 mW). The
1,798 in the scheduler carry 0.061 mW, since their paths barely move.
At four lanes the same units hold 416 (0.259 mW), 240 (0.216 mW) and
1,610 (0.023 mW).

Load shares
-----------

Every flop's load share is its output transitions per second over its
clock's frequency (``clk_core`` 1.4 GHz, ``clk_sm`` 350 MHz, ``hclk``
400 MHz). ``flops.csv`` in the breakdown's output lists each flop and is
not kept. ``runs/power_registers_2_0_kettledrum.csv`` and
``runs/power_registers_2_0_kettledrum4.csv`` are the per-register
summaries, generated by ``scripts/power_breakdown.py``.

========== ============== ============== ============== ==============
Clock      Flops          Mean share     Never load     Clock pins mW
========== ============== ============== ============== ==============
clk_core   10,391 / 8,352 0.365 / 0.363  2,090 / 1,700  18.073 / 14.620
clk_sm     804 / 762      0.129 / 0.126  533 / 517      0.376 / 0.347
hclk       566 / 556      0.000 / 0.000  515 / 505      0.278 / 0.273
========== ============== ============== ============== ==============

The first figure is the five-lane block's. The datapath flops move in
about half the cycles (mean shares 0.43 in the CORDIC, 0.42 in
``cal_interp``, 0.49 at the ports). Every ``mbist_lane`` and
``mbist_ctrl`` flop never loads in the workload, and the register file
and ``table_update`` load in under 5% of cycles (500 of 545 and 118 of
167 flops never). Of the scheduler's 804 flops 533 never load, among
them the thresholds, reciprocals and down limits (444 flops), which
change only with a commit.

Candidates for 2.1
------------------

The script lists registers of 16 flops or more behind one lane gate or
on ``hclk`` whose bits move in under half the cycles, and merges the
smaller holding registers of a unit into one group. A local gate is
credited with the register's clock-pin power in the cycles in which no
bit moves. A flop that loads an unchanged value counts as holding, so we
read the RTL to see which registers have an enable that a local gate can
use (the last column). The flop count and the first saving are the
five-lane block's.

===================================================== ===== ========= ========== =============================================
Register (all lanes together)                         Flops Saving mW Four lanes Enable for a local gate
===================================================== ===== ========= ========== =============================================
``u_cal_read.tbl_rdata``                              320   0.547     0.435      yes, the table read
``u_cal_read.write_data``                             320   0.535     0.426      loaded each cycle, needs the table write term
``u_mbist_lane``, all its registers                   295   0.510     0.410      loaded each cycle, needs the run level
``u_lookahead.ring``                                  160   0.273     0.218      no, one ring bit loads in every cycle
``u_rail_scale.product_carry``                        190   0.264     0.224      no, a pipeline register with quiet bits
``u_cordic_vec.valid``                                85    0.145     0.116      no, a shift register steady at full load
``u_regfile.shadow_thresh``                           160   0.079     0.079      yes, bus writes
``u_regfile.shadow_recip``                            144   0.070     0.070      yes, bus writes
``u_cordic_vec.z[0]`` (three lanes)                   60    0.053     0.052      no, a pipeline register
``u_regfile``, smaller registers                      68    0.033     0.030      yes, bus writes
===================================================== ===== ========= ========== =============================================

The rest of the list is the register file's ``fetched_word`` (0.031 mW),
``wdata_lo`` and ``wdata_hi`` (0.015 each), ``mbist_fail``, ``shadow_hyst``
and the AHB slave's address (0.008 to 0.012). The saving takes the bits
as independent; with the busiest bit alone setting the share, the list
gives 2.686 mW instead of 2.601. Registers behind the control gate, on
``clk_sm`` and on the ungated branch, where 2.1 puts no local gate, would
give another 0.578 mW (0.592 at four lanes).

The candidates named for 2.1:

* Each lane's self-test flops (59) never load, so a gate closed while no
  run is active saves 0.102 mW a lane, 0.510 mW at five lanes. Their
  logic draws another 0.058 mW a lane while idle: the compare trees
  follow the bank words in every read, so holding the compare inputs
  would save about 0.29 mW more at five lanes.
* The calibration write data (64 flops a lane) moves in at most 0.05% of
  cycles, on table writes, and saves 0.535 mW. ``write_data`` is loaded
  from the held bus word in every cycle, so its gate needs an enable
  from the table write one cycle ahead.
* The CORDIC's ``x``, ``y`` and ``z`` registers move in nearly every
  cycle as a whole and gain nothing from a gate. Their widths are the
  lever. The top two ``x`` bits never move in stages 0 to 14, ``y`` has up
  to 15 top bits a lane that move exactly as often as its top bit, and
  the first three ``z`` stages hold 19, 18 and 7 bits a lane that never
  move. In all 230 flops a lane (231 at four lanes) with 0.649 mW a lane
  of their own power.

========= ===================== ========================= =====================
Stage     ``x`` never moves     ``y`` copies its top bit  ``z`` never moves
========= ===================== ========================= =====================
0         6                     2.2 (and 3 never)         19
1         5                     3 (and 3 never)           18
2         4                     3 (and 2 never)           7
3 to 8    2                     4.2 to 8                  3 in stage 3, then 1
9 to 14   2                     9.8 to 14.8               1
15        0                     6 of 7                    1
16        0                     no ``y`` register         1
========= ===================== ========================= =====================

The counts are per lane at five lanes (the mean where lanes differ). A
bit that never moves in the workload is not yet proved constant, and equal
transition counts are evidence of a copy, not a proof.

The register with the most power is ``cal_read.out_word`` (1.325 mW at
five lanes), then ``lookahead.wait_word`` (0.734), ``rail_scale.product_sum``
(0.606) and ``lookahead.wait_magnitude[4]`` (0.604). The ``y`` registers
of stages 0 to 14 come next, at 0.38 to 0.46 mW each.

Estimate against the target
---------------------------

=================================================================== ========== ==========
Change (mW)                                                         kettledrum kettledrum4
=================================================================== ========== ==========
Needed, 10% of the standard cells                                   6.423      5.169
Local gates on ``tbl_rdata``, ``write_data`` and the lane self-test 1.592      1.271
Local gates on the register file and the AHB slave (``hclk``)       0.273      0.269
CORDIC bits that never move or copy the top bit, their own power    3.245      2.640
Leaf switching of those gated and trimmed flops, 0.43 uW a flop     0.895      0.712
Sum                                                                 6.005      4.892
=================================================================== ========== ==========

The named fixes come within about 0.4 mW of the target at five lanes and
0.3 mW at four. Holding the self-test compare inputs (0.29 and 0.28 mW),
fewer hold buffers ahead of the lane inputs and around the look-ahead
(0.63 and 0.48 mW in all), leaf sizing and the power ECO must give the
rest. The gate cells' own power and their enable flops are not taken
off, and the narrower CORDIC adders are not counted.

The bad inputs
--------------

``make power-breakdown-bad`` ran on both blocks with the same settings.
With one lane 0 CORDIC flop renamed into ``u_cordic_spare`` the script
exits 1::

    FAIL 2 instances unclassified, among them: gen_lane[0].u_lane.u_cordic_spare.valid[0]$_DFF_P_: unknown lane unit u_cordic_spare, ...
    FAIL standard cells 64.232 mW, sign-off clock + sequential + combinational 64.233 mW
    POWER BREAKDOWN FAIL

With one number damaged it exits 2 (``ERROR ...damaged_line.tsv:2:
unparsed number``). Each breakdown took 9 to 13 seconds.

What was not checked
--------------------

* The breakdown read the two power-only runs. Its default input, a
  level's whole sign-off run, was not tried, and ``make signoff`` does
  not run it.
* The savings are estimates on the 2.0 activity. A local gate's enable
  may open in cycles in which the register loads an unchanged value,
  and a bit that the workload never moves may still move at full scale.
* The activity has no glitches, so the logic figures are low by an
  unknown amount, as in the idle power check.
* The idle power was not measured again.
