Four lanes: M5 straps at half the M6 pitch
==========================================

With the top straps placed from the look-ahead macros (ir_top_straps),
both rails met the 2% limit, but VSS only by 1.4 mV. Its worst point was
no longer a macro but a clock buffer (``clkbuf_macro_12``) at 12.6 mV.

Cause
-----

The buffer sits at the west end of a row beside the lane 2 calibration
RAM of bank 2. Rows stop at the macro's 2 um halo, and the nearest VSS M5
strap (x = 114.726 um) ends 0.16 um short of the rail, so the rail gets
no via there. The buffer's current ran 5.2 um along the 18 nm M1 and M2
rails to the next strap at x = 120.126 um. On the path traced through the
solver's segment currents, M1 lost 5.1 mV and M2 2.9 mV of the 13.4 mV.
The same happens wherever a row ends beside a macro, and the placement
decides which buffer lands there.

Fix
---

The core's M5 straps now have a pitch of their own, ``RAIL_STRAP_PITCH``
(2.7 um), half the M6 pitch, so every rail end lies within 2.7 um of a
via. The M6 straps stay at 5.4 um and the macro grids are unchanged.

Results
-------

The layout was rebuilt with ``make final`` and judged by sign-off's
power, IR, routing, grid, slack and DRC checks. Drops are the worst in
each group, in mV, from the solver's node voltages.

=========================== ========== ========== ========== ==========
Worst drop (mV)             VDD before VDD after  VSS before VSS after
=========================== ========== ========== ========== ==========
look-ahead macros           9.8        9.8        9.7        9.7
calibration RAMs            3.5        3.4        3.6        3.6
standard cells              8.0        4.3        12.6       5.2
worst, % of 0.7 V           1.40%      1.40%      1.80%      1.39%
=========================== ========== ========== ========== ==========

::

    pass drop/VDD: 1.3961 % (at most 2), 9.77 mV at gen_lane[3].u_lane.u_lookahead.u_lookahead_ram.u_macro (29.203, 174.096)
    pass drop/VSS: 1.3913 % (at most 2), 9.74 mV at gen_lane[3].u_lane.u_lookahead.u_lookahead_ram.u_macro (29.203, 173.328)

The extra straps and their via stacks take 5% of the M5 resource and 3%
of the M3 resource in global routing. The route still closes.

============================== ============ ============
Routed layout                  before       after
============================== ============ ============
M3 usage in global routing     28.6%        30.3%
M5 usage in global routing     17.5%        16.7%
final global route overflow    0            0
router violations after fill   0            0
setup slack, clk_core at SS    +33.4 ps     +32.0 ps
worst hold slack               +5.7 ps      +10.7 ps
============================== ============ ============

Sign-off's grid, slack and routing checks passed (its own figures give
+38.1 ps setup and +11.8 ps hold), and so did its DRC check. The markers
in the 17 rules that stock blocks break too went from 50,721 to 60,642 on
the 64 of 320 windows that the deck samples. The growth is in the via
enclosure rules of the supply via stacks (V4.M5.AUX.2 from 8,644 to
14,388 and V2.M3.AUX.2 from 3,306 to 6,225). The power check passed at
195.3 mW.

Open items
----------

The worst points on both rails are now the look-ahead macros at 9.8 mV,
where M7 (3.0 mV), the M4 supply bars (2.3 to 2.9 mV) and M6 (2.2 to
3.1 mV) share the drop. LVS, the antenna check and the whole sign-off run
were not run on this layout. The pending row for IR drop in the sign-off
configuration still has to be removed, since the ir check fails on a row
that no longer matches a failure.
