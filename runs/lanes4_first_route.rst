Four lanes: first routed pass
=============================

Flow at aced19e, RTL at c01e349, constraints at 487c675. ``make final``
took the placed layout of the ``lanes4_margin`` run through the clock tree,
routing and the final stage to ``build/kettledrum/final/kettledrum.gds``.
The picture is ``doc/images/routed.png``.

The tree builder made every tree. Clock wires are estimated at M5's values,
and the SRAM clock pins are taken off their nets before the tree and hung on
it afterwards, each behind a buffer of its own. The constraints are read
again after each change of the tree or of the parasitics, so the port
budgets follow the mean register arrival. From the tree on, every repair
and report sees four scenes: the functional and the shift mode, each at SS
and FF.

Stages
------

============ ======== ===================================================
Stage        Time     Result
============ ======== ===================================================
``cts``      59 s     trees, port buffers, 260 setup and 890 hold buffers
``route``    148 s    global and detailed route, two rounds of repair
``final``    14 s     database, DEF, extracted timing
GDS          31 s     KLayout merge, 74 MB
============ ======== ===================================================

Clocks
------

Arrivals are late arrivals at SS in ps, derate included, at every register
and macro clock pin.

========== ======= ================ ================ ======= ========
Clock      Sinks   After the tree   Extracted        Skew    Slew
========== ======= ================ ================ ======= ========
clk_core   8,824   297 to 320       276 to 296       20.0    42.5
clk_sm     762     300 to 308       284 to 291       7.0     28.0
hclk       529     288 to 294       263 to 276       12.8    39.8
========== ======= ================ ================ ======= ========

Skew and slew are the extracted ones. ``hclk`` and ``clk_core`` come out
near each other because ``clk_scan`` reaches both trees in shift, so the
builder balances them together. ``clk_scan`` has no tree of its own above
the two root muxes.

=================================== ========== ========== ==========
Gate clock pin                      Tree (SS)  Extracted  Extracted
                                               (SS late)  (FF early)
=================================== ========== ========== ==========
``u_ctrl_gate``                     175.0      159.5      72.4
``gen_lane[0].u_lane_gate``         178.9      163.6      74.2
``gen_lane[1].u_lane_gate``         180.1      164.5      74.8
``gen_lane[2].u_lane_gate``         177.0      161.6      73.6
``gen_lane[3].u_lane_gate``         179.5      163.4      75.0
``u_sm_gate``                       201.5      185.7      85.8
=================================== ========== ========== ==========

The five regional gates arrive within 5 ps of each other, so the control
gate is no longer early (it was 24 ps ahead of lanes 1 to 3 in the
first pass with the functional mode alone). The macro clock pins sit at 282 to
297 ps, inside the ``clk_core`` range.

Timing
------

Worst slack and total negative slack in ps, per scene and capturing clock.

=========== ========= ======= ============= ============= =============
Scene       Clock     Check   After tree    Global route  Extracted
=========== ========= ======= ============= ============= =============
func_ss     clk_core  setup   +23.4 / 0     +20.3 / 0     +14.8 / 0
func_ss     clk_sm    setup   +142.2        +189.8        +105.3
func_ss     hclk      setup   +88.5         +73.7         +74.0
func_ss     clk_core  hold    +25.4         0.0           +32.0
func_ff     clk_core  hold    +10.1         -9.6 / -21.1  +13.1
func_ff     clk_sm    hold    +10.5         +10.6         +13.0
func_ff     hclk      hold    +10.0         -0.8 / -0.8   +13.8
shift_ss    clk_scan  setup   +239.1        +277.2        +243.7
shift_ss    clk_scan  hold    +23.7         -8.5 / -8.5   +27.6
shift_ff    clk_scan  hold    +9.1          -9.6 / -36.5  +8.4
=========== ========= ======= ============= ============= =============

The global-route column is before the repair on global routes, the
extracted one after the last repair on extracted wires. Every check of
every scene is met at the end.

Routing
-------

- Global route: no overflow after four extra rounds (2,450 gcell edges
  short at the first route), 499,168 um, tightest gcell at 99%.
- Detailed route: 403,951 um on M1 to M7, no router violation after
  routing and none after fill. No antenna violation, no wiring fault.
- Area 19,270 um² of cells and macros, 64.4% of the core.

Cause and fix
-------------

The first pass repaired and timed the functional mode at SS alone. A
sign-off run of ``slack``, ``electrical`` and ``clocks`` on that layout
found:

- hold misses at FF (262 endpoints, worst -19.7 ps at a macro's ``ce_in``)
  and at TT (-2.8 ps),
- shift hold misses on ``scan_en`` to the scan enables (-90.1 ps at SS),
  and on ``rail_clk`` in shift (-63.6 ps),
- 179 ports with no buffer,
- clock slew of 85.6 ps at TT against 60 at 248 register pins.

The flow now loads the four scenes, buffers the ports ahead of the tree,
puts one buffer ahead of the ``rail_clk`` port, and gives each macro its
own leaf buffer. Two macro clock pins of 25 fF each on one leaf had taken
its slew to 94 ps at SS.

============================ ================== ==================
Item                         First pass         This run
============================ ================== ==================
clk_core setup, SS           +32.2 (sign-off    +14.8
                             +35.2)
Hold, func FF                -19.7 (sign-off)   +13.1
Hold, shift SS               -90.1 (sign-off)   +27.6
Clock pin slew               85.6 at TT         42.5 at SS
                             (sign-off)
clk_core skew, SS            46.9               20.0
Router violations            0                  0
============================ ================== ==================

Unchecked
---------

The sign-off run was made once, on the first pass. This run's figures are
the flow's own, on its extraction. TT is not among the flow's scenes, the
``clk_scan`` tree is reported only through the shift slacks, and the port
register spread of the plan (25 ps of the mean at SS and FF) is not
measured yet. The GDS has not been through the decks, and the macros are
empty cells in it. The placed and routed netlists have not been proved
against the RTL.
