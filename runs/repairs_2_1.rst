Release 2.1: layouts with the table-write, gate-enable and scan-order repairs
=============================================================================

Three defects of the 2.1 RTL and flow were repaired together, and both
blocks were laid out again from synthesis:

* A table write posted before ``hresetn`` was lost when a core reset
  followed. The bus side withdrew the request at B9 whatever the core was
  doing, although a running core had already engaged the write, so the
  core reset cleared the only record of it. Every lane but the one under
  traffic then held the new word, and table_busy cleared. The request is
  now withdrawn at B9 only while the bus side sees the core in reset or
  the write not engaged.
* The self-test hold of the ``clk_sm`` gate took ``core_reset``, which the
  reset synchronizer sets asynchronously, so the gate's enable could rise
  between control clock edges. It now takes the first stage of the
  control region's reset pipeline.
* The scan stitch sorted each chain again by x after the sort by band, so
  the band only broke ties and a chain jumped between bands at almost
  every link. The 2.1 chains now run band by band (``SCAN_ORDER``), and
  the released levels keep their order.

The commit and table read requests were examined for the same cause as
the first defect. An engaged commit applies within a ``clk_sm`` period,
and a core reset withdraws a commit by rule. A table read is abandoned by
``hresetn`` by rule, so neither needs a change.

Tests
-----

Each test fails on the RTL of before the repairs (commit 37f473f), kept
as a patch in ``tests/cases``, and passes on the repaired RTL:

================================ ========================================= ==================================
Target                           Before the repairs                        Repaired
================================ ========================================= ==================================
``table-resets`` (5, 4, 2 lanes) exit 1, 162 misses at each lane count     3,300 checks, no miss
``gate-enables`` (5, 4 lanes)    exit 1, 10 and 12 misses on ``u_sm_gate`` 6,725 and 5,775 enable changes, each at a clock edge
``gate-enable-sources``          exit 1 on ``u_sm_gate`` in both netlists  37 and 30 gates, every startpoint a flop on its gate's clock
================================ ========================================= ==================================

Lines from the runs on the old RTL::

  MISS busy: hresetn then rst_core_n: table_busy clear after the core reset, read 1, copies 0:new 1:new 2:old 3:new 4:new
  MISS enable: gate_enables_tb.dut.u_sm_gate.u_gate_watch changed to 1 at 1331.989 ns, last clock rise 1331.967 ns
  MISS u_sm_gate.u_icg: clock clk_core clk_scan, 5 startpoints, flop u_core_ctrl.u_reset_sync.stable$_DFF_PN1_ with a live asynchronous set or reset (SETN)

On the routed netlists of the layouts of record (written by ``make
equiv-final``), ``make gate-enable-sources GATE_SOURCES_STAGE=routed``
finds 37 gates at five lanes with 41 startpoints and 30 at four with 34,
every one a flop on ``clk_core`` (``clk_scan`` in shift) with no live
asynchronous pin. The ``clk_sm`` gate's enable at five lanes
(``--verbose``, routed netlist sha256 ``77a1fd38fdab``)::

  u_sm_gate.u_icg ENA <- u_core_ctrl.tick$_DFF_P_/QN
  u_sm_gate.u_icg ENA <- u_core_ctrl.u_ctrl_reset.first$_DFF_P_/QN
  u_sm_gate.u_icg ENA <- u_mbist_ctrl.done$_DFFE_PP_/QN
  u_sm_gate.u_icg ENA <- u_mbist_ctrl.running$_DFFE_PP_/QN
  u_sm_gate.u_icg ENA <- u_core_ctrl.u_mbist_sync.stable$_DFF_P_/QN
  PASS u_sm_gate.u_icg: clock clk_core clk_scan, 5 startpoints

The test enable of every gate is the ``scan_en`` port.

The locked testbench passes unchanged on the repaired RTL, 17 of 17 runs
at five and at four lanes, and so does the local gate testbench in
lockstep with the 2.0 RTL (``make gates``). Both pass, so neither drives
a case in which the repairs change an outcome that it checks.

First layout with the repairs
-----------------------------

Both blocks went through the whole flow (DEF sha256 ``755fdff5e604`` at
five lanes, ``412879f85147`` at four). The four-lane clock report passed
every target of the specification. The five-lane report failed the
``clk_core`` insertion at SS, 386.0 ps against 380 ps, and the skew stood
at 58.1 ps. The latest sink was the clock pin of lane 4's bank 3 macro:

::

  gen_lane[4]...gen_bank[3].u_cal_ram.u_macro/clk  fakeram_256x64        137.0 175.2  386.0
  clkbuf_macro_23/A                                BUFx12f_ASAP7_75t_SL  133.9 217.1  350.5
  clkbuf_3_2__f__012164_/A                         BUFx12f_ASAP7_75t_SL    9.2 204.7  285.5

Each macro buffer hangs on the net above the leaf buffer nearest its
macro. Here that net is driven from x = 9 um and reaches the buffer at
x = 134 um 65 ps after its driver's input, while the feed whose driver
stands at x = 134 um had gone to bank 1 at x = 85 um. The layouts of
before, built by the same rule, reached 376.1 ps. The
2.1 levels now take the feed whose driver lies nearest and deal the feeds
out over all macros at once, shortest pair first (``MACRO_FEED``). The
released levels keep the old rule.

Layouts of record
-----------------

Both blocks were built again from the clock tree stage (DEF sha256
``d714a251e925`` at five lanes, ``bdec347c2d64`` at four). Clock report at
SS (FF in parentheses), against the 2.1 layouts of before the repairs
(run ``clock_closure_2_1``):

=============================== ======== ============== ============== ============== ==============
Figure (ps)                     Limit    five, before   five, now      four, before   four, now
=============================== ======== ============== ============== ============== ==============
``clk_core`` insertion          380      376.1 (253.7)  367.5 (243.0)  333.9          335.3 (219.9)
``clk_core`` skew               60       48.4 (39.2)    45.8 (40.2)    54.6           46.0 (36.7)
``clk_sm`` at ``rail_clk``      450      427.6 (274.5)  432.1 (277.8)  395.4          356.8 (226.4)
Regional gate arrivals          25       2.4 (2.6)      10.5 (10.4)    8.9            7.3 (5.8)
Port registers from their mean  25       14.2 (14.9)    18.0 (12.6)    20.8           17.1 (14.2)
Local gate flops past the lane  5        13.9 (10.6)    17.4 (12.6)    6.5 (11.1)     7.0 (7.0)
=============================== ======== ============== ============== ============== ==============

Every target of the specification passes on both blocks. The gated flops
still lie outside their lane's range, against the report's own 5 ps
bound.

Scan wire
---------

The link length is the sum of the Manhattan distances between chained
flops at global placement, as the stitch sees them (``scripts/scan_order.py``
on the stitched layout). The routed length is that of every signal net
after the trunk ECO.

============================ ================= ========= ================= =========
Figure                       five lanes before after     four lanes before after
============================ ================= ========= ================= =========
Chained flops                10,614            10,614    8,750             8,750
Links that change band       8,507             702       7,342             596
Scan link length (um)        178,823           33,321    134,519           24,644
Routed wire length (um)      570,869           421,874   452,372           343,870
============================ ================= ========= ================= =========

Sign-off
--------

Whole sign-off runs with ``--record`` on both layouts of record
(``make signoff-run SIGNOFF_FLAGS=--record``, and ``BLOCK=kettledrum4``)
gave SIGNOFF OPEN on both: 27 checks pass, and ``clocks`` fails on the
clock slew at the flops that the local gates drive, which is listed in
``signoff/pending``::

  SIGNOFF OPEN kettledrum (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
  fail slew/func/TT: 75.355 ps (at most 60), gen_lane[1].u_lane.u_mbist_lane.bank[1]$_DFF_P_/CLK; 57 of 10636 pins over
  SIGNOFF OPEN kettledrum4 (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
  fail slew/func/TT: 75.568 ps (at most 60), gen_lane[2].u_lane.u_mbist_lane.write_even$_DFF_P_/CLK; 38 of 8770 pins over

======================================= ================= ========= ================= =========
Figure                                  five lanes before after     four lanes before after
======================================= ================= ========= ================= =========
Setup at SS (ps)                        +30.4             +25.9     +30.1             +50.5
Hold (ps)                               +8.0              +11.9     +12.6             +8.5
Standard-cell power, clock (mW)         9.993             10.150    7.938             7.892
Standard-cell power, sequential (mW)    28.005            24.897    22.597            20.751
Standard-cell power, combinational (mW) 17.471            16.198    13.055            13.101
Standard-cell power, sum (mW)           55.469            51.245    43.590            41.744
Clock slew at TT, worst (ps, limit 60)  83.7 (119 pins)   75.4 (57) 99.0 (145 pins)   75.6 (38)
IR drop VDD / VSS (%)                   1.57 / --         1.57/1.50 1.40 / --         1.40/1.39
Hold buffers                            2,650             3,584     3,233             1,980
Mutants caught                          28 of 30          28 of 30  29 of 30          29 of 30
======================================= ================= ========= ================= =========

The sum of the three groups is 20.2% and 19.2% under the 2.0 baselines
(64.233 and 51.686 mW, run ``power_baseline_2_0``). Against the 2.1
layouts of before, most of the change is in the sequential group (3.1 of
4.2 mW at five lanes), which holds the flops' output pins, and so the
load of the shorter scan links.
The four-lane hold slack is +8.5 ps, 0.5 ps above the 2.1 floor of +8 ps.
The survivors are those of before: the self-test's look-ahead read
enable stuck at 0 in both blocks and one ``cal_interp`` sum bit at five
lanes. Coverage is 100% of lines and branches on both.

The project checks on both layouts of record pass: ``make check`` (with
the chain order), ``scan-shift`` (10,614 and 8,750 flops loaded and read,
5,280 and 4,224 macro words unchanged), ``local-gates``,
``wait-word-routed``, ``mbist-routed`` (4 of 4 cases each),
``reset-x-synth``, ``flow-gate``, ``equiv-final``, the routed gate enable
query, ``idle-power`` (2.70% at five lanes, 2.98% at four), ``views`` and
``views-readback``. The clock report fails on the local gate bound alone,
as before.

The new layouts are whole flows, so no ECO script or metal patch of the
layouts of before is left to keep.

Released levels
---------------

The six released levels were signed off again on the layouts that CI
rebuilt on a clean clone of 0f8e244 with the changed flow scripts, each
DEF equal to its released hash (``make signoff-run BLOCK=... RELEASE=...``
in that clone, one level at a time):

=================== ============================================================
Level               Verdict
=================== ============================================================
``kettledrum-2.0``  SIGNOFF PASS, 28 checks pass
``kettledrum4-2.0`` SIGNOFF PASS, 28 checks pass
``kettledrum-1.0``  SIGNOFF PASS, 28 checks pass
``kettledrum-1.1``  SIGNOFF PASS, 29 checks pass
``kettledrum-1.2``  SIGNOFF PASS, 29 checks pass
``kettledrum4-1.3`` SIGNOFF PASS, 28 checks pass
=================== ============================================================

The first runs of ``kettledrum-1.1`` and ``kettledrum-1.2`` ended with
ERROR on ``drc`` and ``lvs``, because CI builds those levels' DEFs and
not their GDS. With the GDS streamed from the same databases (no layout
stage ran again), both passed. The project checks of the released levels
were not run again, beyond the DEF hashes in CI.
