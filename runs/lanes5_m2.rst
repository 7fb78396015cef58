Five lanes: signals on M2 to M7
===============================

The whole flow from the floorplan on with ``MIN_ROUTING_LAYER`` = M2
(0c5085d), the fix for the one DRC fault of ``signoff_lanes5_first``, and
the trunk guard of b5f80b9. It took 8.5 minutes on 8 threads.

Placement changed with the routing layers that the placer's congestion
estimate sees, and the clock tree and routing with it.

=============================== ============== ==============
Item (flow report)              lanes5_trunk   lanes5_m2
=============================== ============== ==============
Setup at placement, clk_core    +21.8          +12.0
Setup, clk_core, SS, routed     +27.2          +39.0
Setup, clk_sm, SS, routed       +79.9          +92.4
Worst hold (shift, FF)          +8.6           +2.2
Router violations after fill    0              0
Router wire on M1               2,519 um       0
Area of cells and macros        24,180 um2     24,120 um2
=============================== ============== ==============

Clock report at SS after routing:

========================== ============== ============== =========
Figure (SS, ps)            lanes5_trunk   lanes5_m2      Limit
========================== ============== ============== =========
clk_core insertion         356.4          358.4          380
clk_core skew              32.7           46.2           60
clk_sm insertion           422.1          398.1          450
Regional gate spread       6.9            5.6            25
Port registers to mean     15.0           10.5           25
Gate enable setup, hold    +318.4, +228.9 +298.8, +238.8 met
========================== ============== ============== =========

The skew rose because lane 1's latest register and its macros now come at
358.4 ps against 312.2 ps for the earliest control register. Both stay
well within the limits.
