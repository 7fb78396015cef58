Five lanes: the trunk after the scan clock fix
==============================================

The placed layout of ``lanes5_first_place`` with the scan clock fix of
``lanes5_first_route`` (98305f3) taken through the clock tree, routing and
the final database, then with the macro clock fix below (43eca48).

Clock report
------------

The clock report at SS after routing (``make clock-report``), before and
after the macro clock fix:

========================== ============== ============== =========
Figure (SS, ps)            98305f3        43eca48        Limit
========================== ============== ============== =========
clk_core insertion         379.0          356.4          380
clk_core skew              62.1           32.7           60
clk_sm insertion           419.4          422.1          450
Regional gate spread       6.3            6.9            25
Port registers to mean     16.9           15.0           25
Gate enable setup, hold    +309.3, +232.5 +318.4, +228.9 met
========================== ============== ============== =========

The gates see ``clk_core`` at 172 to 179 ps on 43eca48, against 137 to 153 ps at
four lanes, because the die is 22 um taller and 17 um wider. The regions
are padded to the latest one, and their means lie within 332 to 347 ps.

Macro clock pins
----------------

With the scan clock fixed, the registers ran from 317 to 354 ps and the
late end was macro clock pins (lane 3's calibration macros at 372 to
379 ps). The flow hangs each macro clock pin on a buffer of its own fed
from the net above the nearest leaf buffer. In a band column the four
macros of a lane stand side by side, so all four took ``BUFx4`` buffers
from one net above one leaf, which slowed that net and the macros with
it::

  - clkbuf_macro_15 BUFx4_ASAP7_75t_SL + PLACED ( 79434 175500 ) N ;
  - clkbuf_macro_16 BUFx4_ASAP7_75t_SL + PLACED ( 86778 175500 ) N ;
  - clkbuf_macro_17 BUFx4_ASAP7_75t_SL + PLACED ( 128844 175500 ) N ;
  - clkbuf_macro_18 BUFx4_ASAP7_75t_SL + PLACED ( 136188 175500 ) N ;
  ( clkbuf_leaf_58__012864_ A ) ( clkbuf_leaf_59__012864_ A ) ( clkbuf_macro_15 A ) ...

Each macro now gets a ``BUFx12f`` and the nearest net above a leaf that no
other macro uses. The latest macro pin moved from 379.0 to 355.3 ps and
the latest register set the insertion.

Timing and routing
------------------

=============================== ============== ==============
Item (flow report)              98305f3        43eca48
=============================== ============== ==============
Setup, clk_core, SS             +23.9          +27.2
Setup, clk_sm, SS               +63.6          +79.9
Worst hold (shift, FF)          +8.7           +8.6
Router violations after fill    0              0
Antenna violations              0              0
=============================== ============== ==============

Both layouts routed clean. The layout of 43eca48 went on to the first
whole sign-off run at five lanes.
