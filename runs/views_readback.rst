Views read-back on the four-lane layout
=======================================

The block is being rebuilt at five lanes, and that layout does not exist
yet. These runs therefore use the signed-off four-lane layout (final DEF
sha256 ``ed3b8954d0c0...``, run ``signoff_pass``), on a copy of its build
folder, and every figure below is a four-lane figure. ``make views``,
``make views-readback`` and their bad-input targets take the ports, lanes
and clocks from the views and run unchanged on the five-lane build.

We wrote the views with ``make views`` (115 s on four threads, three
sessions at a time) and read them back with ``make views-readback``
(161 s, ten OpenROAD sessions of two threads, three at a time). The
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
its registers to it. At SS that is 263.8 ps early and 308.7 ps late for
``clk_core`` and 262.4 and 302.8 ps for ``hclk``.

Results
-------

Every view is present and reads. The database holds 266,589 instances,
54,200 nets and 407 ports, and the abstract 405 signal pins, each of
which the models also have. Each model holds 809 arcs: 209 setup, 208
hold, 378 clock-to-output (an early and a late arc per output), six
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
``bb_*``    setup 34.6       35.0        34.7     212.9      213.0       212.9
``bb_*``    hold  75.6       74.8        75.8     25.7       25.5        25.8
``ph_*``    setup 119.2      102.5       126.4    229.2      218.4       232.5
``ph_*``    hold  75.7       55.1        74.6     28.1       17.6        29.7
rail_code   setup 1155.4     1155.5      1168.9   1319.5     1319.5      1325.7
rail_code   hold  121.4      121.5       127.9    52.9       52.9        56.3
AHB inputs  setup 55.5       55.5        61.5     136.9      136.9       139.9
AHB inputs  hold  41.7       41.7        46.5     21.2       21.2        20.1
AHB outputs setup 55.5       55.5        61.5     136.9      136.9       139.9
AHB outputs hold  41.7       41.7        46.5     21.2       21.2        24.0
=========== ===== ========== =========== ======== ========== =========== ========

Every budget is met at the boundary at SS, TT and FF. At TT the smallest
slack is 32.0 ps, AHB hold. The baseband inputs agree within 1 ps in all
three columns. The hand-off SDC times the branch phases up to 20.6 ps
worse than the project's SDC (``ph_*`` hold at SS), and the check in
``make views`` found single output ports up to 40.0 ps worse at SS and
none better, since the plain output delays lose the reconvergence credit
that the reference pin gave. At SS the worst AHB setup and hold paths
are the reset paths from ``hresetn`` through the block to ``hreadyout``
and ``hresp``, on which the input and output budgets share one ``hclk``
period.

The SS part of the report and the worst baseband path at the boundary::

  MODEL kettledrum_ss.lib
  Arc classes: Reg_Clk_to_Q 378, combinational 6, hold 208, max_clock_tree_path 2, min_clock_tree_path 2, period 2, setup 209, width 2
  clock     reference_early reference_late model_min model_max
  clk_core            263.8          308.7     270.2     314.7
  hclk                262.4          302.8     277.5     293.4
  budget     arc           ports   min_ps   max_ps
  ahb_in     hold             56     49.4    178.4
  ahb_in     setup            56    -71.4    395.7
  ahb_out    Reg_Clk_to_Q     34    488.9   1287.9
  bb         hold            132    116.0    180.0
  bb         setup           132    -74.1     58.3
  ph         Reg_Clk_to_Q    132    390.1    468.6
  rail_code  Reg_Clk_to_Q      3    505.5    655.4
  budget     check  boundary_ps  block_ps  worst path
  bb         setup         34.7      35.0  bb_valid[1] to u_block/bb_valid[1]
  bb         hold          75.8      74.8  bb_valid[0] to u_block/bb_valid[0]
  ph         setup        126.4     102.5  u_block/ph_b[47] to ph_b[47]
  ph         hold          74.6      55.1  u_block/ph_a[21] to ph_a[21]
  rail_code  setup       1168.9    1155.5  u_block/rail_code[1] to rail_code[1]
  rail_code  hold         127.9     121.5  u_block/rail_code[2] to rail_code[2]
  ahb_in     setup         61.5      55.5  hresetn to hreadyout
  ahb_in     hold          46.5      41.7  hresetn to hresp
  ahb_out    setup         61.5      55.5  hresetn to hreadyout
  ahb_out    hold          46.5      41.7  hresetn to hresp
  func_ss.sdc read with the netlist and parasitics, clocks clk_core clk_sm hclk rail_clk
  shift_ss.sdc read with the netlist and parasitics, clocks clk_scan

  Startpoint: bb_valid[1] (input port clocked by clk_core)
  Endpoint: u_block (rising edge-triggered flip-flop clocked by clk_core)
    Delay    Time   Description
     0.00    0.00   clock clk_core (rise edge)
     0.00    0.00   clock network delay (propagated)
   598.66  598.66 v input external delay
     1.98  600.64 v bb_valid[1] (in)
     0.00  600.64 v u_block/bb_valid[1] (kettledrum)
           600.64   data arrival time
   714.00  714.00   clock clk_core (rise edge)
     0.00  714.00   clock source latency
     1.14  715.14 ^ clk_core (in)
     0.00  715.14 ^ u_block/clk_core (kettledrum)
   -21.50  693.64   clock uncertainty
     0.00  693.64   clock reconvergence pessimism
   -58.32  635.32   library setup time
           635.32   data required time
            34.68   slack (MET)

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
  place of four, and ``rail_code`` would miss setup by about 970 ps at SS.
* The models are of ``func`` alone. The shift mode at the chip level needs
  the netlist, the parasitics and the shift SDCs, which read cleanly.
* The models' internal clock latency is not the arrival that the budgets
  count from. At SS it spans 270.2 to 314.7 ps for ``clk_core`` and 277.5
  to 293.4 ps for ``hclk``, against the reference arrivals above. A chip
  tree balanced to the models' figures puts its registers up to 15 ps
  from the block's reference.

Against the block itself the models read up to 7.2 ps better on the
branch phases and 6.0 ps on the AHB paths at SS, and 13.5 ps on
``rail_code``. They read within 0.2 ps on the baseband inputs and never
more than 1.1 ps worse anywhere.

Bad inputs
----------

``make views-readback-bad`` took 5.8 minutes and refused each copy with
exit 1. ``make views-bad`` refused both bad hand-off SDCs.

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
``func_ss.sdc`` with the baseband        ``bb_i[63] max slack 181.817 ... better than 131.817``
``-max`` 50 ps lower
======================================== ============================================================

Not checked
-----------

* Nothing here was run on five lanes.
* The DEF, the GDS, the SPEF and the logic and physical netlists are read
  by OpenROAD or KLayout only as far as the netlist session and a header
  or top-cell check go. Neither the GDS nor the DEF is compared with the
  abstract.
* Only the worst path of each budget is compared between the block and
  the models.
