Five lanes: floorplan refused
=============================

RTL at 96206da, ``LANES=5``.

Synthesis gave 53,329 cells with 11,340 registers, the count nearest to the
80,000 that the plan asks for. The floorplan sized the core from the
scan-replaced netlist and the macros::

  cell_area_after_scan_um2 8639.058
  macro_area_um2 14555.520
  core_width_um 169.290
  core_height_um 220.050
  utilization 0.6226

A core 220.05 um high gives five stripes of 44.01 um. A calibration macro
is 42.0 um high and needs a 2.0 um halo above and below, so 46.0 um. The
macro script stopped the floorplan::

  Error: stripe of 44.01 um cannot hold a 42.00 um macro and two 2.00 um halos

Diagnosis and decision
----------------------

The plan's estimate of about 14,500 cells a lane assumed the stripe grows
with the cell count. The real lane is about 8,200 cells, so at five lanes
the macros take a larger share of the core, and 62% utilization leaves too
little height. A smaller halo (1.0 um) would just fit but leaves no room
above and below the macros for the rows and the supply straps that join
them.

We set ``LANES`` to 4, which gives 49.7 um stripes. Five lanes would need
either a lower starting utilization or a flatter macro arrangement, both of
which change the plan's floorplan rules.
