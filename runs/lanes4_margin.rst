Four lanes: placement with a 20 ps setup margin
===============================================

Flow at d8d9dd5, RTL at c01e349, functional constraints of b28dd36. A
second ``make place`` on those commits reran no stage.
This is the layout in ``build/kettledrum/place`` and in the picture
``doc/images/placed.png``.

Figures
-------

=========================== ============================================
Item                        Value
=========================== ============================================
Cells after synthesis       42,063 (9,333 registers)
Flops swapped to scan       9,315 (16 synchronizer first stages left out)
Cells after placement       43,951, 6,567 taps, 20 macros
Die                         154.062 x 199.800 um (30,781 um²)
Core                        152.010 x 197.640 um
Starting utilization        61.88%
Stripe height               49.41 um
SLVT share                  9.9% synthesized, 16.1% placed
Global placement overflow   0.100
Scan chains                 20, 13 to 762 flops
=========================== ============================================

============= ======== ================= ================
Group         Check    Before repair     After repair
============= ======== ================= ================
clk_core      setup    -112.7 / -1247.4  +26.1 / 0
clk_sm        setup    +119.9            +210.2
hclk          setup    +172.0            +168.1
rail_clk      setup    +1148.3           +970.6
path delay    setup    +33.5             +235.0
all           hold     +18.7             +18.9
============= ======== ================= ================

Failing paths before the repair
-------------------------------

With these constraints the worst paths move to the reciprocal product of
rail scaling. The worst runs from
``gen_lane[3].u_lane.u_lookahead.wait_magnitude[4][10]`` to
``gen_lane[3].u_lane.u_rail_scale.product_sum[21]``, 19 cell stages and
-112.7 ps::

   70.5   70.5 v ...wait_magnitude[4][10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   50.1  120.6 v rebuffer966/Y (BUFx2_ASAP7_75t_SL)      fan-out 16
   88.1  208.7 ^ _052343_/Y (INVx1_ASAP7_75t_L)           slew 162 ps
   77.1  285.8 ^ _052479_/Y (AND2x2_ASAP7_75t_L)          partial product
   ...                 eleven full-adder stages of the carry-save tree
   15.6  776.1 ^ _052821_/Y (INVx1_ASAP7_75t_L)
  -29.1  663.4   library setup time
                 -112.7  slack (VIOLATED)

One magnitude bit feeds 16 partial products through a single x1 inverter,
and the first half of the split multiplier still holds an eleven-deep adder
column. The next paths start at the scheduler's reciprocal copies
(``u_rail_sched.lane_recip[47]`` to ``gen_lane[2].u_lane.u_rail_scale.product_sum[16]``,
-57.9 ps, and ``lane_recip[28]`` to lane 1, -50.6 ps). The repair sizes
the fan-out and the adders and closes every clock with 26.1 ps to spare.

Checks
------

``make check`` passed: starting utilization 61.88%, stripe 49.41 um against
46.0 um, SLVT 16.1%, every macro, halo, orientation and pin on its place,
20 chains each with one region, clock and gate, and all 9,315 scan flops in
a chain. ``make check-bad`` saw each check refuse its bad input.
``make equiv`` proved the synthesized netlist equivalent to the RTL. The
early sign-off run on the placed DEF ended with ``SIGNOFF PARTIAL``: lock,
taps (43,951 of 43,951 cells), exceptions, constrained and sdc passed.

Unchecked
---------

Nothing is routed: there is no clock tree, no DRC count, no extracted
timing and no FF-corner hold. The repair rebuilt cones of logic and swapped
threshold voltages, so the placed netlist itself has not been proved
against the RTL.
