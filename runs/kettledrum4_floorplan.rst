Four lanes: first synthesis and outline
=======================================

Sources: the 1.2 sources (the 1.0 files with ``eco/rtl.patch``) with
``kettledrum4/rtl.patch``, built by ``make BLOCK=kettledrum4 synth floorplan``.

Synthesis of the derivative gave 42,194 cells with 9,334 registers and
20 macros, against the plan's estimate of about 42,500 and the trial
counts of 44,381 and 42,063 at four lanes. The timing estimate of
synthesis met 714 ps with 1 ps to spare. The floorplan script sized the
core from the scan-replaced netlist by the five-lane rule, 62% starting
utilization at 1.3 high by 1 wide, with the height rounded to whole rows
in each of the four stripes::

  cell_area_after_scan_um2 6957.095
  scan_swaps 9332
  macro_area_um2 11644.416
  core_width_um 152.010
  core_height_um 197.640
  die_width_um 154.062
  die_height_um 199.800
  utilization 0.6192
  aspect 1.3002

The die is 154.062 x 199.800 um, 30,782 um2, against the plan's 31,100
(the plan counted 7,200 um2 of cells after scan, the netlist has 6,957).
The sign-off configuration ``signoff/kettledrum4.toml`` takes it as the
``die_area_um2`` goal with 3% either way, 29,850 to 31,700 um2.

The same scripts placed the band with no change::

  core height 197.640 um, stripe 49.410 um, column slack 29.640 um
  gap between column macros and at the core edges 5.928 um
  band from x 46.730 to 141.610 um
  cut 732 rows at the band columns

Each column holds one calibration macro of every lane, and the 29.64 um
left over is shared over the three gaps and the two core edges, 5.93 um
each. The gaps stay inside the columns' hard blockages, with their rows
cut (design review row 35). The look-ahead macros stand at 26.2 um, one
in the middle of each 49.41 um stripe. The pins follow the stripes as at
five lanes: 405 signal pins, the baseband pins of each lane in its own
stripe on the west edge, the phase pins on the east edge, the bus pins on
the north edge and the rail code pins under the spine on the south edge.

Outcome
-------

No rule of the floorplan scripts was written for five lanes alone: the
stripe, gap and column rules take ``LANES`` from the settings and the
macros by query. The floorplan check of ``make check BLOCK=kettledrum4``
passes on the placed layout (no row inside a column, no cell in a
keep-out, pins on their edges, 20 chains). The five-lane 1.0 DEF was
rebuilt after the derivative's changes to the flow with its released hash
(``runs/kettledrum4_first_route.rst``).
