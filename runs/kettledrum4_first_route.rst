Four lanes: first route
=======================

``make BLOCK=kettledrum4 final`` at commit 23d97a2, 8 threads, from the
first placed layout of ``runs/kettledrum4_floorplan.rst`` with the trunk
of ``runs/kettledrum4_trunk.rst``.

Placement met the clock with ideal clocks at +19.8 ps (SS, 20 ps margin
kept), hold +8.8 ps, and a final density overflow of 0.099. The place
stage put 450 spares (1% of 44,259 logic cells is 443, and each region
gets at least one of each function) and 116 tie cells into
the regions of the five-lane ECO stage (four west lane stripes, the
spine, two band channels and the east strip), with the five-lane mix::

  region west0     x    1.03-  28.73 y    1.08-  50.49 cells   4636 spares   49
  region spine     x   28.73-  44.73 y    1.08- 198.72 cells   9959 spares  100
  region channel0  x   65.45-  73.45 y    1.08- 198.72 cells   6387 spares   65
  region east      x  143.61- 153.04 y    1.08- 198.72 cells   2882 spares   30

Global routing left no overflow in its final congestion report, with
M3 the fullest layer at 31.9% and the tightest gcell at 105% of what
detailed routing can fill. Detailed routing took the violations from
3,407 to 0 in six iterations. Antennas 0.

==================== ============ ============ ============
Stage                Setup SS ps  Hold FF ps   Hold SS ps
==================== ============ ============ ============
placed (ideal)       +19.8        +8.8         --
clock tree           +32.2        +10.0        +25.5
global route, repair +30.0        +10.8        +28.4
routed, extracted    +33.6        +13.4        +30.4
==================== ============ ============ ============

The first whole sign-off run on this layout passed every check but
``record``, which found no row for ``kettledrum4`` in
``runs/signoff.csv`` (``runs/signoff_kettledrum4.rst``). The project's
checks passed on it as well (floorplan and scan targets, scan shift
through 20 chains, four-state reset and first read, flow gate, clock
report, idle power, equivalence, views read back).

The five-lane flow was rebuilt after the changes of this run (spares in
the place stage for the derivative only, the trunk's gate padding):
place, clock tree, route and final DEFs unchanged, and the 1.0, 1.1 and
1.2 DEFs with their released hashes 636b0f4b5480, 201f6494edc6 and
13d6a3b136e7. Nothing was changed after this run, so it is the
derivative's layout of release 1.3.
