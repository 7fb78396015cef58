Four lanes: supply grid of the look-ahead macros
================================================

The routed layout failed only the static IR check. The worst drop was
40.4 mV (5.77%) on VDD and 42.0 mV (6.00%) on VSS against a limit of 2%
(14 mV at 0.7 V), both at the look-ahead macro of lane 3. Every look-ahead
macro (``fakeregfile_32x46``) sat at 33 to 42 mV, while the standard cells
stayed well below that.

Cause
-----

The look-ahead macros had the same macro grid as the calibration RAMs,
with M5 straps at a 2.7 um pitch. Over a 6.08 um wide macro that leaves
two M5 straps a net, at 1.2 and 3.9 um from the macro's west edge. The
solver injects the macro's current at the middle of every M4 supply bar,
so each bar carried about 1 mA for up to 1.85 um of 0.096 um wide M4 into
a via of two cuts. The two straps then reached the M6 straps of the core
grid through six two-cut vias in all. No M7 strap crosses the macros
(the nearest are at x = 24.0 and 44.0 um), so the whole current ran
along M6 to the strap at x = 24.0 and down M7 to the M8 straps. The
routed DEF and the solver's segment currents show the load piling up on
these few vias and on the M6 and M7 runs.

==================================== ===========
Segment (VDD, lane 3)                Current
==================================== ===========
M7 at x = 24.0 down to M8            3.9 mA
M6 from x = 24.0 to the macro        3.3 mA
each M5 to M6 via over the macro     2.2 to 2.4 mA
each M4 bar into its nearest via     0.6 to 1.0 mA
==================================== ===========

Fix
---

The look-ahead macros now have a macro grid of their own in
``flow/pdn.tcl``. Its M5 straps are at a 1.08 um pitch, which gives five
to six straps a net and keeps every M4 bar within 0.6 um of a via. Two
M7 pairs at a 4 um pitch cross each macro and join the core M6 straps
below and the M8 straps above it, so the current no longer runs sideways
to the core's M7. The M6 to M7 vias keep the core's cut pitch of
0.078 um. The calibration RAMs keep their grid. ``flow/config.mk`` is
unchanged.

In lane 1 the VDD M8 strap (y = 65.68 um) only touches the edge of the
macro's grid, so the macro's VDD M7 strap gets no via to M8 there. It
still ties the three M6 straps together over the macro, which is why
lane 1 is now the worst VDD point.

Results
-------

The flow was rebuilt with ``make final`` and checked by sign-off for
power, IR drop, routing, grid and slack.

=========================== ============== ============== ============== ==============
Look-ahead macro            VDD before     VDD after      VSS before     VSS after
=========================== ============== ============== ============== ==============
lane 0                      38.7 mV        18.6 mV        33.4 mV        15.7 mV
lane 1                      33.4 mV        25.6 mV        41.5 mV        20.2 mV
lane 2                      36.2 mV        16.2 mV        39.6 mV        18.0 mV
lane 3                      40.4 mV        24.0 mV        42.0 mV        22.4 mV
worst, % of supply          5.77%          3.65%          6.00%          3.20%
=========================== ============== ============== ============== ==============

::

    fail drop/VDD: 3.6521 % (at most 2), 25.6 mV at gen_lane[1].u_lane.u_lookahead.u_lookahead_ram.u_macro (29.203, 75.264)
    fail drop/VSS: 3.1976 % (at most 2), 22.4 mV at gen_lane[3].u_lane.u_lookahead.u_lookahead_ram.u_macro (29.203, 173.328)

The worst standard cell on VDD (next to lane 3's macro) went from
18.9 to 16.4 mV, and the mean drop over all cells from 5.8 to 5.4 mV.
Power (195.4 mW), routing (no violations, opens or shorts), grid and
slack passed. The flow's own reports give +27.6 ps setup slack on
``clk_core`` at SS, +8.1 ps worst hold, no router violations after fill
and no overflow in the final global route.

Open items
----------

IR drop still fails. The drop halved but stays at 3.2 to 3.7%. The
other standard cells also exceed 14 mV near lane 3's macro, so the
macros alone do not account for the remainder. Likely next steps are an
M8 strap position or width that reaches lane 1's look-ahead macro on
both nets, and M6 straps at a tighter pitch over the macros. Neither was
tried in this run. The other sign-off checks were not run here.

The DRC deck, LVS and the macro checks of the sign-off (``--only
drc,lvs,macros``) pass on the GDS of this grid, with 33,457 markers in
the 17 rules that stock blocks break too (32,726 before).
