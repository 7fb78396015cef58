Release 2.1: first layouts and their power
==========================================

The first layouts of both 2.1 blocks were built by ``make final`` (five
lanes) and ``make final BLOCK=kettledrum4`` on the merged 2.1 RTL: the
CORDIC registers trimmed to the widths their values need and the constant
bits wired, and six local clock gates a lane (two on the self-test flops,
two on the table write data, two on the table read data), hung at leaf
level by the clock tree stage. The sign-off power check was then run alone
on each layout, as for the baseline (run ``power_baseline_2_0``)::

    signoff run signoff/kettledrum.toml --only power --out build/signoff/k5_power_2_1a
    signoff run signoff/kettledrum4.toml --only power --out build/signoff/k4_power_2_1a

Netlists
--------

================================ ========== ========== ========== ==========
Synthesis (FLOW-040)             2.0, five  2.1, five  2.0, four  2.1, four
================================ ========== ========== ========== ==========
Cells                            55,820     47,584     44,528     39,256
Registers                        11,761     10,636     9,670      8,770
Clock gates                      7          37         6          30
Clock estimate, ps to spare      +6         +5         0          -1
================================ ========== ========== ========== ==========

A lane keeps 836 CORDIC flops instead of 1,064 and gains 10 gate enable
flops in the control region. The synthesis estimate of the four-lane
netlist misses by 1 ps on ``hresetn`` to ``hreadyout``, the same path
that set the 2.0 estimate. The layout closes it.

Power
-----

Sign-off's groups on the workload at TT, in mW:

=============================== ========= ========= ========= =========
Group                           2.0, five 2.1, five 2.0, four 2.1, four
=============================== ========= ========= ========= =========
Clock                           12.197    10.403    9.204     7.995
Sequential                      33.247    27.577    27.358    22.394
Combinational                   18.790    16.531    15.124    13.032
Standard cells                  64.233    54.511    51.686    43.420
Goal, 90% of 2.0                --        57.810    --        46.517
Change                          --        -15.1%    --        -16.0%
=============================== ========= ========= ========= =========

Both blocks meet the goal on their first layout. The breakdown
(``make power-breakdown``) of the same runs puts the saving where the
changes are. Five lanes, in mW, a lane's units as the mean of the lanes:

=============================== ========= ========= ===========================
Part                            2.0       2.1       Change, whole block
=============================== ========= ========= ===========================
CORDIC, a lane                  5.732     4.551     -5.91 (trim and wired bits)
``cal_read``, a lane            1.005     0.796     -1.05 (write and read gates)
``mbist_lane``, a lane          0.160     0.049     -0.56 (self-test gates)
Clock tree below a lane gate    2.180     1.760     -2.10 (fewer and gated flops)
Control region                  2.093     2.350     +0.26 (enable flops, tree)
Hold buffers (3,419 / 4,008)    0.877     0.903     +0.03
=============================== ========= ========= ===========================

The 30 local gate cells draw 0.086 mW. The holding flops behind them draw
no clock-pin power in the workload, since no table access or self-test run
falls in the busy window. The four-lane figures follow the same pattern
(CORDIC 4.530 mW a lane, ``cal_read`` 0.795, ``mbist_lane`` 0.065, hold
buffers 3,461 for 0.637 mW).

Layout
------

=============================== ================== ==================
Figure                          ``kettledrum``     ``kettledrum4``
=============================== ================== ==================
DEF sha256                      ``c09791859089``   ``dbbdc360416d``
Die (um)                        168.210 x 218.160  151.578 x 196.560
Die area (um2)                  36,697             29,794
Setup at SS, flow (ps)          +16.3              +36.0
Hold at FF, flow (ps)           +12.9              +12.0
Router violations               0                  0
=============================== ================== ==================

The five-lane die came out 103 um2 under the specification's floor of
36,800 um2, because the outline rule's nearest row step on the smaller
netlist gives a starting utilization of 0.623. The floorplan now takes
the next row step where the nearest one falls under the floor (setting
``DIE_AREA_MIN``, release 2.1 at five lanes only), which gives 169.236 x
219.510 um (37,149 um2) at a starting utilization of 0.615.

The clock report failed on both layouts, at SS:

=============================== ======== ================== ==================
Figure (ps)                     Limit    ``kettledrum``     ``kettledrum4``
=============================== ======== ================== ==================
``clk_core`` insertion          380      395.3              336.2
``clk_core`` skew               60       64.6               66.2
``clk_sm`` at ``rail_clk``      450      449.8              409.2
Regional gate arrivals          25       14.1               9.8
Port registers from their mean  25       28.8               28.2
Local gate flops past the lane  5        17.1               24.6
=============================== ======== ================== ==================

The local gates' flops arrive after the rest of their lanes. Each gate
hangs on a net above the lane's leaf buffers, but the gate cell is slower
than the BUFx12f leaves beside it, and placement spreads the flops of the
self-test control gates, which load pins at the macros of both column
pairs, over up to 120 um. The latest of them set the five-lane insertion
and both skews. These layouts are therefore not candidates for sign-off.
The closure of the clock targets is recorded in run
``clock_closure_2_1``.
