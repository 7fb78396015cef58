Four lanes: sized and padded clock trunk
========================================

Flow at ef80b78 with ``flow/clock_trunk.tcl`` at 648542a, on the same placed
layout as the tree builder's run (the placed DEF is byte for byte the same),
in ``build/trunk/``. Both runs used ``THREADS=4``, and the tree builder's run
repeated the figures of the main build exactly. The trunk settings were:

.. code-block:: make

   CLOCK_TRUNK=1 TRUNK_BUFFER=BUFx16f_ASAP7_75t_SL TRUNK_STEP=90 \
   TRUNK_PAD_BUFFER=BUFx2_ASAP7_75t_SL TRUNK_PAD_DELAY=15

Causes and fixes
----------------

The first clock tree tries of this series kept the ``AO22x1`` root mux and
the ``ICGx1`` gates of the netlist and put a ``BUFx16f`` right after the mux.
The mux then drove the buffer's 4.5 fF input in 62 ps, and the driver's
output was reached at 94 ps. Each ``ICGx1`` took 41 ps to drive the root of
its regional tree. In the default flow the tree builder sizes both, but it
sizes only the cells on nets that it builds. The script now sizes the mux to
``AO22x2_ASAP7_75t_SL`` and the six gates to ``ICGx4_ASAP7_75t_SL``, which
brings the driver's output to 49 ps and each gate to about 18 ps.

``insert_buffer -load_pins`` on the control gate's output took the divide
gate along with the named pin, so ``clk_sm`` carried the control pads and
arrived 60 ps late. Pads are now plain cells placed and wired by the script,
below each gate and ahead of its tree. The gates therefore keep the trunk's
balance, and ``clk_sm`` does not see the control region's pads. The divide
gate is moved after the tree from a leaf of the control tree to the control
gate's own output, and the control region is measured on its ``clk_core``
registers alone.

With the bus tree built apart from the trunk, ``hclk`` reached its registers
90 ps before ``clk_core``. The two clocks are asynchronous in the functional
mode, but in shift mode ``clk_scan`` runs through both root muxes, and 619
endpoints missed hold at FF before repair (2,652 hold buffers at the clock
tree stage). The ``hclk`` tree is now padded to the same target, which brought
the misses back to the tree builder's count (188 against 179) and the stage's
hold buffers to 1,163.

The first attempt's ``enable flop beside its gate`` step moved nothing,
because each enable reaches its gate through an inverter. The script now
follows the enable through inverters and buffers to the flop and moves both.

Trunk and padding
-----------------

Late arrivals at SS on the placement estimate, with clock wires at M5's
values, along the path to the control gate:

==================== ========== ====================================
Pin                  Arrival    Note
==================== ========== ====================================
mux output           26.9       ``AO22x2`` SLVT beside the pin
``trunk_0``          48.6       driver beside the mux
``trunk_1``          86.3       90 um up the trunk
``trunk_2``          126.7      split at the die centre, four loads
lane gates           186 to 187 one branch buffer below the split
control gate         173.0      its branch buffer sits at the gate
==================== ========== ====================================

Region means before padding and the pads kept (``BUFx2`` SLVT, 14 to 17 ps
each at SS):

========== ================ ====== ===============
Region     Mean before (ps) Pads   Mean after (ps)
========== ================ ====== ===============
lane 0     325.2            1      342.5
lane 1     331.1            1      348.4
lane 2     347.1            0      346.0
lane 3     329.5            1      346.9
control    275.2            4      339.6
ungated    236.6            7      350.3
clk_sm     326.3            1      340.3
hclk       257.0            6      340.0
========== ================ ====== ===============

Padding stopped after three rounds with every region within half a pad of
the target (347.1 ps), except ``hclk``, which changed between six and seven
pads and stopped at six, 7.1 ps short.

Results
-------

Extracted, late arrivals at SS in ps.

=============================== ================== ==================
Item                            Tree builder       Scripted trunk
=============================== ================== ==================
clk_core arrival                277.8 to 299.6     317.5 to 347.9
clk_core skew                   21.8               30.4
clk_sm arrival                  287.0 to 295.3     319.2 to 326.9
hclk arrival                    277.3 to 281.5     295.7 to 299.7
Five gates                      145.0 to 170.1     159.6 to 175.1
Gate spread                     25.1               15.5
Port registers about the mean   -6.5 to +8.4       -7.1 to +8.6
clk_core setup, SS              +31.6              +23.4
Worst hold (all scenes)         +10.5              +0.3
Hold buffers (tree to route)    1,769              2,893
Cell area                       19,328             19,382
Wire length                     390,648 um         393,489 um
Router violations               0                  0
Antenna violations              0                  0
Stage times (cts, route)        100 s, 254 s       132 s, 276 s
=============================== ================== ==================

Every criterion for the trunk is met: the layout is routed with no router
violation, setup and hold are met in the final reports, ``clk_core``
insertion is under 380 ps and ``clk_sm`` under 450 ps, skew is under 60 ps
and the five gates lie within 25 ps. The trunk and branch nets carry the
``clock_trunk`` rule and were routed on M6 and M7, with vias down to the
pins. The short net from the control branch buffer to its gate stays on
M1 to M3.

The trunk is 30 to 48 ps later than the tree builder's tree, and setup on
``clk_core`` is 8 ps lower. It also needs 1,100 more hold buffers, most of
them between 75 and 125 um in y, where the control, ``clk_sm``, ungated and
bus registers sit. Their regions are balanced at SS, but the pads that
balance them are cells, which speed up at FF more than the wire of the lane
branches, and the longer paths below the split leave more derate that
common path pessimism removal cannot take back.

The worst hold slack is 0.3 ps at FF in shift mode, on ``rail_clk`` as an
output. The tree builder's layout had 10.5 ps there. The repairs cannot add
delay to a clock, so this was taken up in a later run
(``lanes4_trunk_rail_clk``).

Unchecked
---------

No sign-off run was made on this layout. The FF arrivals were read only as
the early arrival of the session, which is the minimum over all scenes. The
stage times include other jobs that shared the machine.
