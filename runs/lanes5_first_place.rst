Five lanes: first placement
===========================

RTL at 76610bf (``LANES=5``), floorplan of 58ae6a3 with the calibration
band as four full-height columns, flow settings as signed off at four
lanes (20 ps setup margin at placement).

Figures
-------

=========================== ======================================
Item                        Value
=========================== ======================================
Cells after synthesis       52,994 (11,350 registers), 25 macros
Flops swapped to scan       11,348
Die                         171.342 x 222.210 um (38,074 um2)
Core                        169.290 x 220.050 um
Starting utilization        62.28%, aspect 1.300
Stripe, column slack        44.010 um, 10.050 um
Gaps in a column            1.675 um (four gaps and two edges)
Global placement overflow   0.099
Scan chains                 24
=========================== ======================================

The outline lies inside the locked window of 36,800 to 39,000 um2. At four
lanes the same rule gave 30,782 um2.

============= ======== ================ =============== =================
Group         Check    Before repair    After repair    Four lanes, after
============= ======== ================ =============== =================
clk_core      setup    -65.0 (134 fail) +21.8           +26.1
clk_sm        setup    -0.8             +202.8          +210.2
hclk          setup    +182.2           +182.4          +168.1
rail_clk      setup    +1018.6          +1038.9         +970.6
path delay    setup    +39.7            +124.8          n/a
all           hold     +17.0            +16.6           +18.9
============= ======== ================ =============== =================

Slacks are at SS with ideal clocks, the 5% derates and the setup
uncertainty, and include the 20 ps margin that the repair keeps in hand.
The four-lane column is ``lanes4_margin``.

Paths
-----

The five worst paths after repair are drawn on ``doc/images/placed.png``.
They are CORDIC ``y`` and ``z`` updates of lanes 4 and 0, +25.5 to +27.9 ps
without the margin. The worst of them, ``gen_lane[4].u_lane.u_cordic_vec.y[13][20]``,
runs from the west region across column 0 into the channel of the first
column pair, where the placer put a few of lane 4's CORDIC flops. Before
the repair the worst misses were CORDIC ``x`` and ``y`` updates, as at four
lanes.

The rail decision takes the maximum over all five lanes and the window,
compares it with the thresholds and registers the pair and the
reciprocal copies in one ``clk_sm`` cycle. Its worst placed path runs
from ``u_rail_sched.group_held[21]`` through the lane tree, the window
compare and the pair select to ``u_rail_sched.lane_recip[79]`` in 59
cells::

    0.0    0.0 ^ u_rail_sched.group_held[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  105.9  105.9 v u_rail_sched.group_held[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   ...
   23.6 2381.8 ^ _101550_/Y (OAI21x1_ASAP7_75t_R)
 2729.3   data required time
  347.3   slack (MET)

Outcome
-------

The band holds the 20 calibration macros with their halos and leaves the
channels to the address, data and bank-mux flops. The bus pins and the
rail pins sit over the control spine. The placement was taken on to the
clock tree and routing (``lanes5_first_route``).
