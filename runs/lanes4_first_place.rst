Four lanes: first placement
===========================

RTL at 96206da, ``LANES=4``, flow without setup repair after placement.

Figures
-------

=========================== ===================
Item                        Value
=========================== ===================
Cells after synthesis       44,381 (9,324 registers)
Flops swapped to scan       9,306 (16 left out)
Cells after placement       45,307, 6,567 taps, 20 macros
Die                         154.926 x 200.880 um
Starting utilization        61.77%
Stripe height               49.68 um
Scan chains                 20, 13 to 762 flops
=========================== ===================

============= ======== ========== ======== =========
Group         Check    Worst (ps) TNS (ps) Failing
============= ======== ========== ======== =========
clk_core      setup    -74.1      -833.8   58
path delay    setup    -15.1      -29.8    3
clk_sm        setup    +203.8     0        0
hclk          setup    +138.1     0        0
rail_clk      setup    +1059.5    0        0
all           hold     +10.3      0        0
============= ======== ========== ======== =========

Failing paths
-------------

The worst path is the angle accumulator of the vectoring CORDIC in lane 3,
from ``gen_lane[3].u_lane.u_cordic_vec.z[9][1]`` to
``gen_lane[3].u_lane.u_cordic_vec.z[10][18]``, 17 cell stages::

  138.4  138.4 ^ ...u_cordic_vec.z[9][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   70.5  208.9 ^ _065818_/Y (OR2x2_ASAP7_75t_R)
   ...                 nine full-adder carry stages (FAx1)
   26.4  712.7 ^ _065865_/SN (FAx1_ASAP7_75t_L)
  -53.9  638.6   library setup time
                 -74.1   slack (VIOLATED)

The 20-bit ``z`` update of one iteration is built as a ripple of full-adder
carry cells, which synthesis judged fast enough with the plain flop. The
scan flop that replaces it adds clock-to-output delay (138 ps at a fan-out
of 6 from an x1 cell) and a larger setup time (54 ps), which synthesis did
not see. The next worst paths are the interpolation add of lane 0
(``u_cal_interp.angle_carry[2]`` to ``out_angle[4]``, -40.5 ps) and the
CORDIC ``x`` update of lane 1 (``x[0][0]`` to ``x[1][21]``, -39.7 ps).

The ``path delay`` misses are the bounded crossing from the register file
to the scheduler (``u_regfile.shadow_thresh[103]`` to
``u_rail_sched.down_limit[105]``, -15.1 ps against 714 ps).

Fix
---

The flow gained a setup repair after the first legalization, which sizes
the scan flops on late paths and buffers their loads
(`lanes4_setup_repair <lanes4_setup_repair.rst>`_). The RTL was left as it
is.
