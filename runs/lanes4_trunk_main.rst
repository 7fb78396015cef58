Four lanes: the scripted trunk in the main flow
===============================================

The scripted ``clk_core`` trunk of ``lanes4_trunk_rail_clk`` met the
plan's clock budgets after routing, so the main flow now builds it
(``CLOCK_TRUNK`` = 1, ``BUFx16f`` SLVT trunk buffers every 90 um,
``BUFx2`` SLVT pads of about 15 ps). This run is the main build on 8
threads with the power grid of ``ir_rail_straps``. The tree builder's tree
on the same placed layout is the reference.

=============================== ================== ==================
Item (flow report, SS)          Tree builder       Scripted trunk
=============================== ================== ==================
clk_core arrival                282.5 to 302.9     324.0 to 356.5
clk_core skew                   20.4               32.4
Five regional gates             148.4 to 173.6     164.4 to 180.8
Gate spread                     25.2               16.4
clk_sm arrival                  290.5 to 299.0     325.1 to 331.9
Setup, clk_core                 +32.0              +31.2
Worst hold                      +10.7              +10.1
Router violations               0                  0
=============================== ================== ==================

The tree builder's gate spread is over the specification's 25 ps on the
router's extraction (24.6 ps on the clock report's), which the trunk
settles by construction.

Two sign-off misses
-------------------

The first whole sign-off run on this layout failed only ``electrical``::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_scan

The tree builder's ``clk_scan`` tree used to put its root buffer at the
pin. Under the trunk, ``clk_scan`` feeds only the two root muxes and gets
no tree, so the port drove both wires itself. A ``BUFx12f`` beside the pin
now drives them (93f6f2a).

The second run passed every check, but its clock figures gave 61.8 ps of
skew on ``clk_scan`` in shift at SS, against the specification's 60 ps.
The bus registers were 45.5 ps ahead of the mean of the 9,315 scan flops
(``port_skew/shift/SS/clk_scan``: 263.8 ps against a mean of 309.3 ps),
because the trunk script pads the bus tree to the core for ``hclk`` only.
Two ``BUFx2`` ahead of the bus mux's scan input (f7d797c) delay that path
in shift and leave ``func`` as it was.

=============================== ================== ==================
Item (sign-off, SS)             Before             After
=============================== ================== ==================
clk_scan skew, shift            61.8 ps            27.7 ps
Setup slack                     +43.3 ps           +35.2 ps
Hold slack                      +12.5 ps           +13.2 ps
=============================== ================== ==================

The clock report does not measure the shift mode, so the ``clk_scan``
figure above is the sign-off command's ``clock_skew_ns``.
