Four lanes: clock trunk with a second rail_clk delay
====================================================

Flow at ef80b78 with the trunk script of this change, on the placed layout
and with the settings of ``lanes4_trunk_padded``, run twice. The first run
still gave the trunk nets the router's own per-net layer range of M6 to
M7. The layout scripts keep to OpenROAD's commands, so that setting was
taken out for the second run, which is the committed script. Both used:

.. code-block:: make

   CLOCK_TRUNK=1 TRUNK_BUFFER=BUFx16f_ASAP7_75t_SL TRUNK_STEP=90 \
   TRUNK_PAD_BUFFER=BUFx2_ASAP7_75t_SL TRUNK_PAD_DELAY=15

Cause and fix
-------------

In shift mode ``rail_clk`` is timed as a plain output from the mean
register arrival. With the tree builder's tree ``rail_clk`` left the port
68 ps after the ``clk_core`` mean at SS. The trunk brings ``clk_sm`` within
a few ps of ``clk_core``, so the lead fell to 58 ps, and the hold slack of
that output at FF fell from 10.5 to 0.3 ps. The repairs cannot delay a
clock, so the trunk script now puts a second ``BUFx2`` RVT ahead of the
port, beside the one that the clock tree stage adds in every flow.

Results
-------

Extracted, late arrivals at SS in ps. The worst hold path of the first run
with two delays:

.. code-block:: text

   214.7   data arrival time      ^ rail_clk (out)
   205.0   data required time     wait_magnitude[2][5]$_DFF_P_/CLK
     9.7   slack (MET)

=============================== ================== ================== ================== ===================
Item                            Tree builder       Trunk, one delay   Trunk, two delays  Without layer range
=============================== ================== ================== ================== ===================
clk_core arrival                277.8 to 299.6     317.5 to 347.9     318.9 to 349.4     318.5 to 350.0
clk_core skew                   21.8               30.4               30.6               31.5
clk_sm arrival                  287.0 to 295.3     319.2 to 326.9     318.9 to 325.6     318.5 to 325.0
hclk arrival                    277.3 to 281.5     295.7 to 299.7     290.5 to 294.4     291.6 to 295.5
Five gates                      145.0 to 170.1     159.6 to 175.1     159.9 to 175.7     159.4 to 175.8
Gate spread                     25.1               15.5               15.8               16.4
rail_clk at the port            354.2              384.2              406.9              407.0
Port registers about the mean   -6.5 to +8.4       -7.1 to +8.6       -6.1 to +10.2      -6.9 to +9.4
clk_core setup, SS              +31.6              +23.4              +29.6              +31.6
Worst hold (all scenes)         +10.5              +0.3               +9.7               +9.4
Hold buffers (tree to route)    1,769              2,893              2,905              4,005
Cell area                       19,328             19,382             19,372             19,522
Wire length                     390,648 um         393,489 um         394,573 um         397,051 um
Router violations               0                  0                  0                  0
Stage times (cts, route)        100 s, 254 s       132 s, 276 s       121 s, 202 s       103 s, 197 s
=============================== ================== ================== ================== ===================

The rail_clk output now has the margin of the tree builder's layout. The
other changes against the run with one delay come from the repairs, which
took a different course once the port moved. Setup on ``clk_core`` rose by
6 ps and ``hclk`` arrives 5 ps earlier, which the bus padding at the clock
tree stage does not see.

Without the layer range the router still put the trunk on M6 and M7,
because of the rule and the nets' length. Routed length in um:

================== ===== ===== ===== =====
Net                M4    M5    M6    M7
================== ===== ===== ===== =====
``trunk_0_out``    0.1   0.6   35.5  48.6
``trunk_1_out``    0.6   3.9   35.5  45.4
``trunk_2_out``    0.3   6.0   48.0  101.8
``branch_0_out``   0.1   0.1   21.8  41.9
``branch_2_out``   0.1   0.3   21.7  41.5
================== ===== ===== ===== =====

The clock figures moved by less than 1.2 ps. The repair on global routes
added 2,465 hold buffers in place of 1,309, although the hold misses before
it were much the same (worst -5.8 against -2.1 ps at FF, nine endpoints
against seven). That difference was not looked into.

Decision
--------

With the committed script the trunk meets every criterion for use in the
main flow: routed with no router or antenna violation, setup and hold met
in every scene of the final report, ``clk_core`` insertion at most 350.0 ps
(limit 380) with 31.5 ps of skew (limit 60), ``clk_sm`` at most 325.0 ps
(limit 450), and the five gates within 16.4 ps (limit 25). Against the tree
builder's tree it costs 40 to 50 ps of insertion, 1,100 to 2,200 more hold
buffers and 44 to 194 um² of cell area.
These settings go into the flow configuration together with
``CLOCK_TRUNK = 1``.

Unchecked
---------

No sign-off run was made on this layout, so sign-off's own clock, slack and
port-window checks are still to come. ``hclk`` ends 34 ps before the
``clk_core`` mean after extraction, although the padding matched them at
the clock tree stage. Shift-mode hold is met there, but the margin has not
been looked at path by path.
