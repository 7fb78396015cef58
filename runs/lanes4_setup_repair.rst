Four lanes: setup repair at placement
=====================================

RTL at 4cd3126 with the bus slave and register file edits then in
progress, ``LANES=4``. The place stage now runs ``repair_timing -setup``
after ``repair_design`` and before detailed placement, with clocks ideal.

Figures
-------

=========================== ===================
Item                        Value
=========================== ===================
Cells after synthesis       43,161 (9,324 registers)
Flops swapped to scan       9,314 (16 left out)
Cells after placement       45,048, 6,567 taps, 20 macros
Die                         154.062 x 199.800 um
Starting utilization        62.11%
Stripe height               49.41 um
SLVT share                  10.5% synthesized, 8.0% placed
Global placement overflow   0.099
=========================== ===================

============= ======== ================ ================ =========
Group         Check    Before repair    After repair     Failing
============= ======== ================ ================ =========
clk_core      setup    -67.2 / -347.0   +8.1 / 0         29, then 0
path delay    setup    +61.2            +128.3           0
clk_sm        setup    +248.3           +229.7           0
hclk          setup    +164.2           +162.9           0
rail_clk      setup    +1152.2          +1218.1          0
all           hold     +13.4            +18.8            0
============= ======== ================ ================ =========

Slacks are worst and total negative slack in ps.

Failing paths before the repair
-------------------------------

The RTL change moved the worst path from the CORDIC to the interpolation
add of lane 0, from ``gen_lane[0].u_lane.u_cal_interp.angle_carry[2]`` to
``gen_lane[0].u_lane.u_cal_interp.out_angle[14]``, 15 cell stages::

  155.9  155.9 v ...u_cal_interp.angle_carry[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   80.5  236.5 v _075391_/Y (AO221x1_ASAP7_75t_L)
   ...                 carry logic, then three full-adder stages
   97.0  691.7 ^ _075451_/SN (FAx1_ASAP7_75t_SL)
  -66.2  626.3   library setup time
                 -67.2   slack (VIOLATED)

Others were the reciprocal product of rail scaling
(``u_rail_sched.lane_recip[10]`` to ``gen_lane[0].u_lane.u_rail_scale.product_sum[24]``,
-30.4 ps, a ``clk_sm`` to ``clk_core`` path) and the CORDIC ``x`` update of
lane 3 (``y[1][2]`` to ``x[2][21]``, -23.4 ps). As in the first run, most
of the miss is the scan flop's clock-to-output delay into a loaded net (156
ps at 13.8 fF) and its setup time (66 ps).

Result
------

The repair resized 2,595 cells up and 1,334 down, changed the threshold
voltage of 24,391 and rebuilt 446 small cones of logic, after which every
clock meets at placement with 8.1 ps to spare. The margin is thin for the
clock tree and routing to come. The rebuilt cones mean that an equivalence
check of the layout must compare against the RTL, not only against the
synthesized netlist.

Unchecked
---------

Nothing was routed, so there is no DRC count, no extracted timing and no
hold figure with a real clock tree. The early sign-off run on the first
placed layout passed its tap and constraint-syntax checks and failed one
crossing item on the bus chain's scan input, which depends on the
functional constraints' treatment of the scan ports.
