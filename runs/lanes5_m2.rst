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

Congestion
----------

The first global route left 25,568 tracks of overflow, and its rip-up
passes brought that to 13 tracks on 13 gcell edges before the routed
repair. The congestion report places every one of them in the channel of
the first column pair at lane 3 (x 82 to 90 um, y 130 to 137 um), against
the pin edge of column 1's macros, where the bank-mux, address and
write-data flops of lanes 3 and 4 and a few CORDIC flops of lane 4 meet::

  violation type: Horizontal congestion
  comment: capacity:27 usage:28 congestion:1
  bbox = (88.9200, 132.8100) - (89.4900, 133.3800) on Layer -

Detailed routing cleared them with no violation, and the repairs on the
global routes left 11 tracks. The flow went on to detailed routing with
that overflow, against the rule of starting it only from none. A variant
with 13 um channels (``CAL_CHANNEL``) was run to global route to see
whether the overflow is the channel's width. It ran on 4 threads, so its
placement differs from the main run's in more than the channel:

=============================== ============== ==============
Item                            12 um channel  13 um channel
=============================== ============== ==============
Placed setup, clk_core          +12.0 ps       -7.3 ps
Global route overflow, last     13 tracks      8 tracks
Router violations after fill    0              0
=============================== ============== ==============

A wider channel shrinks the overflow but does not clear it, and it costs
the west region width and placed slack, so the channel stays at 12 um.
The overflow left in the lane-3 channel is listed as a known weakness.
