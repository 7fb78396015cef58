Release 2.1: clock targets of the first layouts
===============================================

The first 2.1 layouts (run ``first_layouts_2_1``) failed the clock report
on the local gates. Each gate hung on a net directly above the lane's leaf
buffers, and its flops came 6 to 30 ps after the lane's latest other
register at SS, which set the five-lane ``clk_core`` insertion (395.3 ps,
then 404.3 ps in the larger outline) and both skews (64.6 and 66.2 ps).
The gate cell is slower than the BUFx12f leaves beside it, a gate's flops
have no leaf of their own near them, and placement spreads the flops of
the self-test control gates over up to 120 um. The five-lane ``clk_sm``
insertion at ``rail_clk`` also stood within 3 ps of its limit on some
placements, because the tree builder gives the ``clk_sm`` tree one or two
more levels towards the port than on 2.0.

Fixes, all switched on by the 2.1 settings alone:

* A local gate may hang on any net of its own lane's tree up to two
  buffers above a leaf (``LOCAL_GATE_LEVELS``) within reach of its flops,
  and the driver of that net may be kept or swapped for a stronger buffer
  (``LOCAL_GATE_FEED_CELLS``). The stage keeps the choice that brings the
  gate's flops and the lane's other sinks closest together. The gate is
  still the last clock cell before its flops. The check
  (``make local-gates``) accepts exactly those nets and refuses a gate
  three buffers above a leaf (``tests/cases/local_gate_too_high.tcl``,
  ``make local-gates-bad``) as well as one on a branch net.
* The ``rail_clk`` delay buffer of 2.1 is the SL BUFx2 rather than the R
  one, 14 ps faster at SS, while the shift hold at that port kept 43 ps at
  FF (``RAIL_CLK_DELAY_CELL``).

Both blocks were then rebuilt from the clock tree stage on (five lanes in
the outline with the die floor, DEF sha256 ``f810def8df53``; four lanes
``d2c1ea51f3fa``). Clock report at SS (FF in parentheses):

=============================== ======== ============== ============== ============== ==============
Figure (ps)                     Limit    five, first    five, now      four, first    four, now
=============================== ======== ============== ============== ============== ==============
``clk_core`` insertion          380      395.3          376.1 (253.7)  336.2          333.9
``clk_core`` skew               60       64.6           48.4 (39.2)    66.2           54.6
``clk_sm`` at ``rail_clk``      450      449.8          427.6 (274.5)  409.2          395.4
Regional gate arrivals          25       14.1           2.4 (2.6)      9.8            8.9
Port registers from their mean  25       28.8           14.2 (14.9)    28.2           20.8
Local gate flops past the lane  5        17.1           13.9 (10.6)    24.6           6.5 (11.1)
=============================== ======== ============== ============== ============== ==============

Every target of the specification now passes on both blocks at SS and
FF. The gated flops now arrive early rather than late: at five lanes the
worst is lane 3's ``u_write_gate_high``, whose flops reach 334.0 to 345.4
ps against 344.5 to 362.3 ps for the rest of the lane. That is still
outside the clock report's own bound of 5 ps, which asks that a gate add
nothing to its lane's spread, so the report fails on that line alone and
the miss stands in ``signoff/pending``. The local gate enables meet
setup and hold against their gates' arrivals with at least 145.8 ps and
57.4 ps at five lanes and 293.2 ps and 64.4 ps at four (setup at SS, hold
at FF).

The flow's own timing on the extracted routes gives setup +32.1 ps and
hold +10.1 ps at five lanes and +28.3 and +13.0 ps at four, with no
router violation. Global routing of the five-lane layout left 49 tracks
of overflow, which detailed routing cleared.

Sign-off of the closed layouts
------------------------------

Each block then had a whole sign-off run with ``--record`` (``signoff run
signoff/kettledrum.toml --record``, then the same for ``kettledrum4``).
Both give SIGNOFF FAIL on the ``clocks`` check alone, whose clock slew
limit of 60 ps at TT is missed at the flops that local gates drive
directly::

    FAIL  clocks       14 of 16 items passed, 798 s
            fail slew/func/TT: 83.654 ps (at most 60), gen_lane[2].u_lane.u_cal_read.write_data_low[22]$_DFF_P_/CLK; 119 of 10636 pins over
    SIGNOFF FAIL kettledrum (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four-lane run reads 99.029 ps at 145 of 8,770 pins. Every other check
passes, the power goal among them:

=============================== ================== ==================
Sign-off figure                 ``kettledrum``     ``kettledrum4``
=============================== ================== ==================
Setup at SS (floor +14 ps)      +30.4 ps           +30.1 ps
Hold (floor +8 ps)              +8.0 ps            +12.6 ps
Clock group                     9.993 mW           7.938 mW
Sequential group                28.005 mW          22.597 mW
Combinational group             17.471 mW          13.055 mW
Standard cells                  55.469 mW          43.590 mW
Goal, 90% of 2.0                57.810 mW          46.517 mW
Against 2.0                     -13.6%             -15.7%
Static IR drop                  1.57%              1.40%
Die                             37,149 um2         29,794 um2
Mutants caught                  28 of 30           29 of 30
=============================== ================== ==================

The five-lane hold slack sits exactly on the 2.1 floor of +8 ps. The
breakdown of the same runs (``make power-breakdown``) gives 2,650 hold
buffers for 0.660 mW at five lanes (2.0: 3,419 for 0.877 mW) and 3,233
for 0.601 mW at four (2.0: 2,823 for 0.603 mW), a CORDIC of 4.638 and
4.576 mW a lane, and 0.065 and 0.053 mW in the local gate cells. The
five-lane sum lies 0.96 mW above that of the first layout, mostly in
the logic (16.798 against 15.615 mW), on a die 1.2% larger. The mutants
that survive are the self-test's look-ahead read enable stuck at 0 (both
blocks) and, at five lanes, the old ``cal_interp`` one.
