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
