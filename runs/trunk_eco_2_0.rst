Release 2.0: trunk pads set on the routed layout
================================================

The clock report failed both 2.0 layouts of run ``signoff_2_0`` on the
``clk_core`` skew (62.4 ps at five lanes, 64.8 ps at four, limit 60). The
clock tree stage sets the trunk pads on placement estimates, and once the
routes were extracted the regions no longer lined up. The divided region
(the ``clk_sm`` registers behind the divide gate, which the report counts
in the ``clk_core`` skew) has no pad to lose and set the latest arrival,
while the lanes without pads and, in shift, the bus region set the
earliest.

We added a stage after routing, ``trunk_eco`` (release 2.0 only), that
sets the pads again from arrivals on the extracted routes. It measures
each region's earliest and latest register, and the port registers, then
tries every choice of one pad less to two more for each region, with the
extracted delay of the standing pads as the step. No choice may make any
region later than the latest register is now. Of the choices that bring
the skew within 45 ps and the port-register spread within 18 ps, it takes
the one with the fewest pad changes. The new pads go beside their
region's tree roots, the legalizer moves only them, and only the nets
whose pins changed are rerouted. A second round is taken only when the
first misses a target. Setup and hold are then repaired on the new
routes.

The targets keep 15 ps and 7 ps below the clock report's limits, because
the layout tool's arrivals run 8 to 13 ps above the report's, by region.
Before the change the tool read 66.6 ps of skew where the report read
62.4 ps.

Stage report
------------

Five lanes (``build/kettledrum/trunk_eco/trunk_eco.rpt``, arrivals in ps,
the latest over modes and corners)::

    MEASURED BEFORE ROUND 1: skew 66.6, latest 413.0, port-register spread 19.9, pad 18.2
    ROUND 1: predicted skew 43.8, latest 413.0, port-register spread 16.3
      control +1, lane0 +2, lane1 +1, lane2 +1, lane3 +1, lane4 +1, ungated +1, bus +2
    MEASURED BEFORE ROUND 2: skew 42.9, latest 413.0, port-register spread 14.5, pad 18.7

Four lanes::

    MEASURED BEFORE ROUND 1: skew 68.4, latest 382.4, port-register spread 19.6, pad 17.9
    ROUND 1: predicted skew 43.4, latest 382.4, port-register spread 13.4
      control +1, lane0 +2, lane1 +1, lane2 +1, ungated +1, bus +2
    MEASURED BEFORE ROUND 2: skew 43.4, latest 382.4, port-register spread 12.5, pad 18.2

One round met both targets on each block, with 10 and 8 new pads
(``BUFx2_ASAP7_75t_SL``). The stage took about a minute on each block.
The router reported no violation, no antenna and no wiring fault, and
the repair found nothing to fix.

Results
-------

Clock report (``make clock-report``) at SS, before on the layouts of
``signoff_2_0`` and after on the layouts of this run:

============================================ ================= =================
Figure at SS                                 ``kettledrum``    ``kettledrum4``
============================================ ================= =================
``clk_core`` skew, limit 60 ps               62.4 -> 41.2      64.8 -> 41.8
``clk_scan`` skew in shift, limit 60 ps      62.4 -> 41.2      64.8 -> 41.8
``clk_core`` insertion, limit 380 ps         375.3 -> 375.3    349.5 -> 349.5
``clk_sm`` insertion, limit 450 ps           446.9 -> 447.0    416.9 -> 416.9
Port registers from their mean, limit 25 ps  18.7 -> 13.9      18.9 -> 11.4
Regional gate arrivals, limit 25 ps          10.1 -> 10.1      3.0 -> 3.0
Gate enable setup / hold                     +262.0 / +260.9   +266.8 / +250.6
Verdict                                      FAIL -> PASS      FAIL -> PASS
============================================ ================= =================

At FF the ``clk_core`` skew is 29.8 and 28.3 ps and the port-register
spread 11.2 and 8.2 ps. The ``hclk`` tree moved later with the bus pads
(insertion 307.0 -> 349.7 ps at five lanes), and its skew is unchanged.

Whole sign-off runs with ``--record`` on the new layouts:

=============================== ====================== ======================
Figure                          ``kettledrum``         ``kettledrum4``
=============================== ====================== ======================
DEF sha256                      ``b54c56145a8f``       ``296c1003e599``
Verdict                         SIGNOFF PASS, 28       SIGNOFF PASS, 28
Setup at SS / hold              +23.4 / +12.0 ps       +23.0 / +10.6 ps
Before the stage                +30.6 / +12.0 ps       +40.9 / +12.2 ps
IR drop VDD / VSS               1.59% / 1.54%          1.45% / 1.40%
Mutants caught                  29 of 30, 20 of 20     30 of 30, 20 of 20
=============================== ====================== ======================

The layouts lose 7 and 18 ps of setup slack. The worst paths now start
at input ports (``bb_valid[3]`` to a lane 3 input register at five lanes,
``scan_in[18]`` to a scan input in the control region at four), whose
budgets follow the mean register arrival: the mean rose by about 20 ps,
more than the clocks of those registers. The flow's own figures on
extracted routes agree (+24.0 and +29.2 ps).

The 1.0 and 1.3 DEFs were rebuilt after the final stage learned to start
from the new stage, with their released hashes. The project checks other
than the clock report were not run on these layouts in this run; the
release run ``signoff_release_2_0`` runs them.
