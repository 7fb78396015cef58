Four lanes: trunk without the regional root buffers
===================================================

A clock tree stage only, on the placed layout and with the settings of
``lanes4_trunk_padded``. With ``-clk_nets`` the tree builder starts each
regional tree with a root buffer (``clkbuf_0_*``) right at the gate, which
only repeats the gate's drive. This trial took that buffer out below the six
gates and the ungated branch buffer, so that each gate drove its tree's first
level directly, and then padded as before.

Results
-------

Late arrivals at SS on the placement estimate, in ps.

=============================== ================== ==================
Item                            Root buffers kept  Root buffers taken
=============================== ================== ==================
Lane 2 mean before padding      347.1              343.2
Delay of one lane pad           17.3               49.6 to 54.7
Lane pads kept (lanes 0 to 3)   1, 1, 0, 1         0, 0, 0, 0
clk_core arrival                337.7 to 369.0     318.0 to 371.4
clk_core skew                   31.3               53.4
Hold buffers at the tree stage  1,163              1,057
=============================== ================== ==================

The gate saves only 4 ps on the latest lane, since the ``ICGx4`` is about as
slow with the first level as its load as the root buffer was. A pad ahead of
the first level then drives that whole load and adds about 50 ps, so the
padding took the lane pads out again and left lanes 0, 1 and 3 about 15 ps
early. Skew rose to 53 ps, close to the 60 ps limit before routing.

Decision
--------

The root buffers stay, and the pads go between each gate and its root
buffer. The run was not routed.
