Four lanes: clean build, synthesis derate and setup margin
==========================================================

Built with ``make check`` in a fresh clone of 9591860 (RTL at c01e349,
functional constraints at cb7137a), so every input came from committed
files. Two settings were then tried on the same inputs.

Figures
-------

=========================== ============================================
Item                        Value
=========================== ============================================
Cells after synthesis       43,089 (9,333 registers)
Flops swapped to scan       9,315 (16 synchronizer first stages left out)
Cells after placement       45,081, 6,567 taps, 20 macros
Die                         154.062 x 199.800 um
Starting utilization        62.12%
Global placement overflow   0.0998
=========================== ============================================

=============================== ================== ================ ====== ========
Variant                         Before repair      After repair     Hold   Area
=============================== ================== ================ ====== ========
no margin (as committed)        -129.8 / -3966.2   +2.9 / 0         +18.7  19,033
synthesis late derate 1.10      -111.0 / -9126.4   -13.8 / -13.8    +18.6  19,166
setup margin 20 ps              -129.8 / -3966.2   +21.0 / 0        +18.6  19,039
=============================== ================== ================ ====== ========

Slacks are ``clk_core`` setup, worst and total, in ps. Every other clock
and the bounded crossings met in all three.

Failing paths before the repair
-------------------------------

The worst path is again the CORDIC angle update, now in lane 2, from
``gen_lane[2].u_lane.u_cordic_vec.z[1][6]`` to
``gen_lane[2].u_lane.u_cordic_vec.z[2][15]``, 12 cell stages and -129.8 ps.
The scan flop's output takes 157 ps into 13.7 fF, and six full-adder
carry stages follow at 50 to 70 ps each. The next ones are the same
iteration in lanes 0 and 1 (-74.4 and -65.7 ps) and iteration 2 of lane 0
(-71.2 ps). The ``z`` update is an add of a constant angle whose sign
follows ``y``, and synthesis builds it as a ripple because it met the clock
with plain flops.

Decision
--------

A synthesis derate of 1.10 on cell delays (5% over the layout's) made
synthesis spend area, but the placed design came out worse and the repair
left one path at -13.8 ps, so it was dropped. A setup margin of 20 ps in
the repair costs 6 um² and leaves 21 ps for the clock tree and routing, so
it is now the flow's setting.
