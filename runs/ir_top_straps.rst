Four lanes: top straps placed from the look-ahead macros
========================================================

After the look-ahead macros got their own grid (lanes4_ir_grid), the
routed layout still failed the static IR check with 25.6 mV (3.65%) on
VDD and 22.4 mV (3.20%) on VSS against 14 mV. The worst points were the
four look-ahead macros (``fakeregfile_32x46``), and standard cells
reached 16.4 mV.

Cause
-----

We traced the worst node of each macro back to the M9 straps through the
solver's segment currents. Layer resistances and strap widths give each
segment's drop, and the drops along the path that follows the current
upstream add up to the solver's node voltages within 2 mV.

================ ======================================================
Worst node       Drop along its path (old grid)
================ ======================================================
lane 1, VDD      M6 14.9, M4 4.1, M7 3.3, M5 to M6 vias 3.0 mV
lane 3, VDD      M6 7.1, M5 to M6 vias 6.9, M7 5.6, M5 3.7 mV
lane 3, VSS      M7 5.9, M4 5.5, M8 5.3, M5 to M6 vias 4.6 mV
worst cell, VDD  M2 2.7, M5 to M6 via 2.5, M1 2.4, M7 2.3 mV
================ ======================================================

Three faults add up:

* The M7 straps (0.544 um) were at a 20 um pitch, so the current ran up
  to 10 um along M7 and up to 10 um along M6 to reach them. M6 and M7
  together lost 7 to 13 mV on the macros' paths and 3 mV on the worst
  cell's.
* The M8 straps were at a 20 um pitch with no relation to the 16.8 um
  tall look-ahead macros. In lane 1 no VDD strap crossed the macro, so
  its current ran 13 um along M6 to the next M7 strap (14.9 mV).
* The solver draws each macro's current at the middle of every M4
  supply bar, and the nearest M5 strap of the net was 0.4 to 1.8 um
  away, so the 0.096 um wide bars alone lost 2.9 to 6.7 mV. Over the
  macro the core's M6 straps at 5.4 um gave only three M5 to M6 vias
  per M5 strap, and each two-cut via carried up to 1.2 mA.

M8 and M9 carry no signals, and the final global route used 17.7% of
M7, so denser M7 straps could be afforded.

Fix
---

``flow/pdn.tcl`` now derives the top straps from the look-ahead macros,
which the macro script places in one column, one per lane:

* M9 and M7 pairs at ``TOP_STRAP_PITCH`` (10 um) put VSS 1.3 um west
  and VDD 1.3 um east of the macros' center column. Every M7 strap lies
  under the M9 strap of its net, so current climbs from M7 to M9 at one
  crossing.
* The M8 pitch is the lane pitch divided by its nearest whole number of
  10 um steps (9.885 um), with an offset that puts an M8 pair across
  the middle of every look-ahead macro.
* The look-ahead macro grid puts an M5 strap of each net 0.096 um from
  the macro's center column and adds M6 straps at ``LOOKAHEAD_M6_PITCH``
  (2.7 um), which replace the core's M6 over the macro. The grid's own
  M7 straps are dropped, since the core's M7 pair now crosses each
  macro.

The cut pitches of V6 and V8 are unchanged. An intermediate run with the
20 um pitches simply halved (run A in the table) reached 2.02% on VDD,
still at a look-ahead macro.

Results
-------

Each layout was built with ``make final`` and judged by sign-off's power
and IR checks. Drops are the worst in each group, in mV, from the
solver's node voltages.

=========================== ========= ========= ========= ========= ========= =========
Worst drop (mV)             VDD old   VDD A     VDD new   VSS old   VSS A     VSS new
=========================== ========= ========= ========= ========= ========= =========
look-ahead macro, lane 0    18.6      14.2      9.8       15.7      9.9       9.7
look-ahead macro, lane 1    25.6      12.0      9.8       20.2      11.1      9.7
look-ahead macro, lane 2    16.2      12.2      9.8       18.0      11.7      9.7
look-ahead macro, lane 3    24.0      11.9      9.8       22.4      11.8      9.7
calibration RAMs            10.6      3.6       3.5       10.1      3.6       3.6
standard cells              16.4      8.7       8.0       14.3      12.7      12.6
worst, % of 0.7 V           3.65%     2.02%     1.40%     3.20%     1.81%     1.80%
=========================== ========= ========= ========= ========= ========= =========

::

    pass drop/VDD: 1.396 % (at most 2), 9.77 mV at gen_lane[3].u_lane.u_lookahead.u_lookahead_ram.u_macro (29.203, 174.096)
    pass drop/VSS: 1.8029 % (at most 2), 12.6 mV at clkbuf_macro_12 (115.506, 145.26)

The power check passed at 195.2 mW. The route has no overflow in the
final global route and no router violations after fill, and the flow's
own reports give +33.4 ps setup slack on ``clk_core`` at SS and +5.7 ps
worst hold (``clk_scan`` at FF). Sign-off's routing, grid, slack and
DRC checks passed on this layout, with 50,721 DRC markers in the 17 rules
that stock blocks break too, on the 64 of 320 windows that the deck
samples.

Open items
----------

VSS keeps only 1.4 mV of margin. Its worst point is a clock buffer at the
west end of a row beside a calibration RAM. The rows stop at the macro's
2 um halo, 0.16 um past the nearest M5 strap, so the rail runs 5.2 um to
its first via and M1 and M2 alone lose about 8 mV. The next run
(ir_rail_straps) removes this. The ir check also reports that the
pending row for IR drop in the sign-off configuration no longer matches
a failure and should be removed. That configuration is not changed here.
