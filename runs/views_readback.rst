Views read-back on the five-lane layout
=======================================

These runs use the five-lane layout of run ``lanes5_m2`` (final DEF
sha256 ``636b0f4b5480...``), and every figure below is a five-lane
figure unless it is marked otherwise. The first read-back was made on the
signed-off four-lane layout (final DEF sha256 ``ed3b8954d0c0...``, run
``signoff_pass``). The bad copies were run on both layouts.

We wrote the views with ``make views`` (88 s, the layout tool on eight
threads) and read them back with ``make views-readback`` (139 s, ten
OpenROAD sessions of two threads, three at a time). The
read-back works as chip integration would. A wrapper netlist with the
block's ports, generated from the abstract, places the block once. One
session per corner reads the technology LEF, the abstract, that corner's
timing model and the Liberty of the driving cells, links the wrapper and
lists every arc of the model. It then sets the wrapper's clocks
(``clk_core`` 714 ps, ``hclk`` 2500 ps, and ``rail_clk`` generated from
``clk_core`` on the wrapper's ``rail_clk`` port) and the specification's budgets, with the
block's drivers and loads, and reports setup and hold at the boundary.
Further sessions read the OpenROAD database and, per corner and mode, the
routed netlist with the parasitics and the hand-off SDC, which times the
block itself from the views alone.

Each budget counts from the register arrival that the block's own
hand-off SDC of that corner counts from, as if the chip's tree balanced
its registers to it. At SS that is 293.0 ps early and 337.7 ps late for
``clk_core`` and 291.8 and 335.6 ps for ``hclk``.

Results
-------

Every view is present and reads. The database holds 362,076 instances,
66,651 nets and 481 ports, and the abstract 479 signal pins, each of
which the models also have. Each model holds 957 arcs: 246 setup, 245
hold, 452 clock-to-output (an early and a late arc per output), six
combinational, and the clock tree, pulse width and period arcs of
``clk_core`` and ``hclk``. ``clk_scan``, ``scan_mode``, ``scan_en`` and the
unread ``htrans[0]`` have none. Every budgeted port has its arc classes,
and no port has arcs from two clocks.

The table gives the worst slack of each budget in ps. *Project* is the
block timed by the layout tool with the project's SDC, *hand-off* the
block timed by OpenROAD from the views' netlist, parasitics and hand-off
SDC, and *model* the wrapper at the boundary.

=========== ===== ========== =========== ======== ========== =========== ========
Budget      Check Project SS Hand-off SS Model SS Project FF Hand-off FF Model FF
=========== ===== ========== =========== ======== ========== =========== ========
``bb_*``    setup 47.5       47.6        47.5     211.5      211.7       211.5
``bb_*``    hold  72.0       71.0        72.2     22.7       22.6        22.8
``ph_*``    setup 113.9      95.0        120.7    219.9      207.8       223.0
``ph_*``    hold  85.9       67.8        89.6     34.3       22.4        35.7
rail_code   setup 1016.8     1016.9      1039.6   1260.9     1260.9      1271.3
rail_code   hold  173.5      173.6       187.0    81.5       81.5        87.8
AHB inputs  setup 37.2       37.2        43.8     130.8      130.8       133.9
AHB inputs  hold  37.4       38.0        34.4     13.0       13.2        9.6
AHB outputs setup 37.2       37.2        43.8     130.8      130.8       133.9
AHB outputs hold  44.4       44.4        49.6     21.1       21.1        24.0
=========== ===== ========== =========== ======== ========== =========== ========

Every budget is met at the boundary at SS, TT and FF. The smallest
slack is the AHB input hold, 9.6 ps at FF and 17.7 ps at TT. The
baseband inputs agree within 1.2 ps in all three columns. The hand-off
SDC times the branch phases up to 18.9 ps worse than the project's SDC
at SS (``ph_*`` setup) and 21.2 ps at TT, and the check in ``make
views`` found single output ports up to 43.3 ps worse at SS and none
better, since the plain output delays lose the reconvergence credit that
the reference pin gave. At SS the worst AHB setup path and the worst
output hold path are reset paths from ``hresetn`` through the block to
``hreadyout`` and ``hresp``, on which the input and output budgets share
one ``hclk`` period. The worst AHB input hold path ends at the register
of ``hwdata[31]``.

The SS part of the report and the worst baseband path at the boundary::

  MODEL kettledrum_ss.lib
  Arc classes: Reg_Clk_to_Q 452, combinational 6, hold 245, max_clock_tree_path 2, min_clock_tree_path 2, period 2, setup 246, width 2
  clock     reference_early reference_late model_min model_max
  clk_core            293.0          337.7     290.4     351.1
  hclk                291.8          335.6     309.2     330.5
  budget     arc           ports   min_ps   max_ps
  ahb_in     hold             56     33.2    218.5
  ahb_in     setup            56   -119.8    423.1
  ahb_out    Reg_Clk_to_Q     34    516.3   1258.2
  bb         hold            165    133.2    212.9
  bb         setup           165   -106.3     16.4
  ph         Reg_Clk_to_Q    165    434.2    503.6
  rail_code  Reg_Clk_to_Q      3    579.3    801.1
  budget     check  boundary_ps  block_ps  worst path
  bb         setup         47.5      47.6  bb_valid[4] to u_block/bb_valid[4]
  bb         hold          72.2      71.0  bb_valid[0] to u_block/bb_valid[0]
  ph         setup        120.7      95.0  u_block/ph_b[31] to ph_b[31]
  ph         hold          89.6      67.8  u_block/ph_b[17] to ph_b[17]
  rail_code  setup       1039.6    1016.9  u_block/rail_code[1] to rail_code[1]
  rail_code  hold         187.0     173.6  u_block/rail_code[2] to rail_code[2]
  ahb_in     setup         43.8      37.2  hresetn to hreadyout
  ahb_in     hold          34.4      38.0  hwdata[31] to u_block/hwdata[31]
  ahb_out    setup         43.8      37.2  hresetn to hreadyout
  ahb_out    hold          49.6      44.4  hresetn to hresp
  func_ss.sdc read with the netlist and parasitics, clocks clk_core clk_sm hclk rail_clk
  shift_ss.sdc read with the netlist and parasitics, clocks clk_scan

  Startpoint: bb_valid[4] (input port clocked by clk_core)
  Endpoint: u_block (rising edge-triggered flip-flop clocked by clk_core)
    Delay    Time   Description
     0.00    0.00   clock clk_core (rise edge)
     0.00    0.00   clock network delay (propagated)
   627.71  627.71 v input external delay
     2.01  629.72 v bb_valid[4] (in)
     0.00  629.72 v u_block/bb_valid[4] (kettledrum)
           629.72   data arrival time
   714.00  714.00   clock clk_core (rise edge)
     0.00  714.00   clock source latency
     1.14  715.14 ^ clk_core (in)
     0.00  715.14 ^ u_block/clk_core (kettledrum)
   -21.50  693.64   clock uncertainty
     0.00  693.64   clock reconvergence pessimism
   -16.38  677.26   library setup time
           677.26   data required time
            47.54   slack (MET)

What the models leave out
-------------------------

The layout tool warns with each model that it leaves out path exceptions
with ``-through`` or ``-to``, and that the model may then be too tight.
In the functional SDC these are the three crossing bounds and the two
hold false paths between ``hclk`` and the core clocks, all from one clock
to another. They act on register-to-register paths inside the block, and
no port reaches registers of two clocks, so no boundary arc passes
through them and none of the models is tighter than the block for that
reason. For the chip this means that the block brings no crossing to its
boundary, and its own crossings are closed inside it. A chip path that
crosses from ``hclk`` into a ``clk_core`` port, or back, is the chip's own
crossing and needs its own bound. The ``rst_core_n`` bound has only
``-from`` and is kept, as a setup arc against ``clk_core`` without a hold
arc.

The models also leave out three things that the read-back had to make up
for, and that chip integration must know:

* ``rail_code`` leaves registers on the divided ``clk_sm``, but the model
  relates it to ``clk_core`` and times it from every ``clk_core`` edge. The
  wrapper sets a start multicycle of 4 for setup and 3 for hold from
  ``clk_core`` to ``rail_clk``, which puts the launch back on the ``clk_sm``
  edge. Without it the boundary would take one ``clk_core`` period in
  place of four, and ``rail_code`` would miss setup by about 1,100 ps
  at SS.
* The models are of ``func`` alone. The shift mode at the chip level needs
  the netlist, the parasitics and the shift SDCs, which read cleanly.
* The models' internal clock latency is not the arrival that the budgets
  count from. At SS it spans 290.4 to 351.1 ps for ``clk_core`` and 309.2
  to 330.5 ps for ``hclk``, against the reference arrivals above. A chip
  tree balanced to the models' figures puts its registers up to 17 ps
  from the block's reference.

Against the block itself the models read up to 6.8 ps better on the
branch phases and 6.6 ps on the AHB paths at SS, and 22.8 ps on
``rail_code``. They read within 0.2 ps on the baseband inputs. The AHB
input hold is the exception, where the models read worse than the block
at every corner, by 3.0 ps at SS, 3.8 ps at TT and 3.4 ps at FF (on
``hwdata[31]``). At TT the branch-phase setup also reads 2.1 ps worse.
At four lanes the models were never more than 1.1 ps worse anywhere, and
we have not found the cause of the larger AHB hold gap.

Bad inputs
----------

On the five-lane layout ``make views-readback-bad`` took 4.6 minutes and
refused each copy with exit 1, and ``make views-bad`` refused both bad
hand-off SDCs. The four-lane layout gave the same results.

======================================== ============================================================
Bad copy                                 Result
======================================== ============================================================
FF model removed                         ``missing view kettledrum_ff.lib``
abstract cut at 20,000 bytes             ``unreadable kettledrum.lef``
TT model cut at 300,000 bytes            ``model_tt: unreadable liberty view kettledrum_tt.lib``
SS hold arcs retyped, one TT setup arc   ``ss: bb_i[0] has no hold arc from clk_core``, and
on ``hclk``                              ``tt: bb_i[0] has arcs from clk_core and hclk``
``func_ss.sdc`` that sources the         the stand-alone check finds the ``source`` line
sign-off procedures
``func_ss.sdc`` with the baseband        ``bb_i[79] max slack 142.716 ... better than 92.716``
``-max`` 50 ps lower
======================================== ============================================================

Not checked
-----------

* The DEF, the GDS, the SPEF and the logic and physical netlists are read
  by OpenROAD or KLayout only as far as the netlist session and a header
  or top-cell check go. Neither the GDS nor the DEF is compared with the
  abstract.
* Only the worst path of each budget is compared between the block and
  the models.
