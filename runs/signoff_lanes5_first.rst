Five lanes: first whole sign-off run
====================================

The whole sign-off run (``signoff run signoff/kettledrum.toml``) on the
layout of ``lanes5_trunk`` at 43eca48, with the synthesized netlist and
final DEF and GDS copied aside so the next flow run could go on beside
it. It took 28 minutes.

Verdict
-------

::

  SIGNOFF FAIL kettledrum (not signed off): 27 passed; failed: drc, record;
  not applicable: frozen, antenna, rebuilt, levels, faults

============================= ======================
Figure                        Value
============================= ======================
Synthesized cells             52,969
Die                           38,074 um2
Setup slack, SS               +27.5 ps
Hold slack, SS and FF         +12.2 ps
clk_core latency, skew        350.2 ps, 29.5 ps
Port skew                     18.4 ps
Static IR drop                1.55% (10.9 mV)
Power, TT                     246.2 mW, 184.1 mW of it macros
Router DRC, DRC deck          0, 1
============================= ======================

The misses
----------

``record`` compares the main figures with ``runs/signoff.csv``, which
still held the four-lane run. The die, core and cell areas, wire length and
timed endpoints moved with the fifth lane, as they must::

  fail die_area_um2: 38074, recorded as 30782 (within 616)
  fail wire_length_um: 4.9706e+05, recorded as 3.9676e+05 (within 7.94e+03)

The record is renewed by the run that signs off the five-lane layout.

``drc`` found one violation of a rule that stock blocks do not break::

  fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
  direction perpendicular to the M1 length' at (23.19, 181.85) in kettledrum

At that point stands ``_095594_``, a ``MAJx2_ASAP7_75t_SL`` at
(23.058, 181.710) in FS. Its pin B has a horizontal M1 bar from x 0.121 to
0.198 um with the cell's V0 under it. The router reached the pin with a
short vertical M1 wire and a ``VIA12`` at each end, across the bar and
right over the V0::

  - _041679_ ( _095594_ B ) ( _094825_ B ) ( _086385_ A2 ) ( _086349_ A ) ( _086348_ Y )
      NEW M1 ( 23193 181845 ) ( * 181863 )
      NEW M1 ( 23193 181827 ) ( * 181845 )
      NEW M1 ( 23193 181863 ) VIA12
      NEW M1 ( 23193 181827 ) VIA12 ;

The metal over the cut is then wider than the cut across the bar. The
router's technology has no V0, so its own check cannot see this, and the
four-lane layout simply had no such stub. The deck ran on 83 of 414
windows, so other stubs of the kind may stand elsewhere.

Fix
---

Signals now route on M2 to M7 (``MIN_ROUTING_LAYER`` = M2, 0c5085d, in
``flow/config.mk``), and the cells' M1 pins are reached by vias only. That
removes every router wire on M1 (2,519 um on this layout), so no stub can
reach a V0. The layer target of the specification, M1 to M7, still holds.
The floorplan check now expects M2 to M7.
