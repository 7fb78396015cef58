Layout runs
===========

Each decisive run of the flow has a row here and a note of its own. The
flow is run with ``make``. A placed run is judged with ideal clocks at the
SS corner (see the notes for the timing before and after the setup
repair), and a routed run on extracted wires with the clock tree, setup at
SS and hold at SS and FF in both modes. Slacks are in ps, areas in um².

========================== ======= =================== =========== ========== ====== ======== ===== ========
Run                        LANES   Stage reached       WNS (ps)    TNS (ps)   Hold   Overflow DRC   Area
========================== ======= =================== =========== ========== ====== ======== ===== ========
`lanes5_floorplan`_        5       floorplan (refused) --          --         --     --       --    --
`lanes4_first_place`_      4       detailed placement  -74.1       -863.6     +10.3  n/a      --    19,030
`lanes4_setup_repair`_     4       detailed placement  +8.1        0.0        +18.8  0.099    --    19,037
`lanes4_clean_build`_      4       detailed placement  +21.0       0.0        +18.6  0.100    --    19,039
`lanes4_margin`_           4       detailed placement  +26.1       0.0        +18.9  0.100    --    18,990
`lanes4_first_route`_      4       routed, GDS         +14.8       0.0        +8.4   0        0     19,270
`lanes4_clock_trunk`_      4       routed, GDS         +18.3       0.0        +10.4  0        0     19,762
`lanes4_ir_grid`_          4       routed, GDS         +27.6       0.0        +8.1   0        0     19,270
`lanes4_trunk_padded`_     4       routed, GDS         +23.4       0.0        +0.3   1        0     19,382
`lanes4_trunk_root`_       4       clock tree          +32.1       0.0        +1.6   n/a      --    19,219
`lanes4_trunk_rail_clk`_   4       routed, GDS         +31.6       0.0        +9.4   28       0     19,522
`ir_top_straps`_           4       routed, GDS         +33.4       0.0        +5.7   1        0     19,309
`ir_rail_straps`_          4       routed, GDS         +32.0       0.0        +10.7  1        0     19,326
`lanes4_trunk_main`_       4       routed, GDS         +24.3       0.0        +8.7   2        0     19,449
`lanes5_first_place`_      5       detailed placement  +21.8       0.0        +16.6  0.099    --    23,669
`lanes5_first_route`_      5       routed, GDS         +25.7       0.0        +11.3  1        0     24,083
`lanes5_trunk`_            5       routed, GDS         +27.2       0.0        +8.6   11       0     24,180
`lanes5_m2`_               5       routed, GDS         +39.0       0.0        +2.2   11       0     24,120
`eco_1_1`_                 5       ECO of 1.0, GDS     +22.3       0.0        +2.2   1        0     24,234
`eco_1_2`_                 5       metal-only, GDS     +22.4       0.0        +2.2   0        0     24,234
`kettledrum4_floorplan`_   4       floorplan           --          --         --     --       --    --
`kettledrum4_trunk`_       4       clock tree          +32.2       0.0        +10.0  n/a      --    --
`kettledrum4_first_route`_ 4       routed, GDS         +33.6       0.0        +13.4  0        0     19,545
`mbist5_first_route`_      5       routed, GDS         +31.7       0.0        +12.4  35       0     24,579
`mbist4_first_route`_      4       routed, GDS         +43.7       0.0        +13.5  6        0     19,825
`mbist_scan_mode_tree`_    5       routed, GDS         +27.7       0.0        +12.0  44       0     24,842
`mbist_scan_mode_tree`_    4       routed, GDS         +39.8       0.0        +12.1  13       0     19,951
`trunk_eco_2_0`_           5       trunk ECO, GDS      +24.0       0.0        +12.1  1        0     24,814
`trunk_eco_2_0`_           4       trunk ECO, GDS      +29.2       0.0        +10.7  0        0     19,951
`local_gates_2_1`_         5       trunk ECO, GDS      +32.5       0.0        +10.4  0        0     24,605
`first_layouts_2_1`_       5       trunk ECO, GDS      +16.3       0.0        +12.9  --       0     --
`first_layouts_2_1`_       4       trunk ECO, GDS      +36.0       0.0        +12.0  14       0     19,021
`clock_closure_2_1`_       5       trunk ECO, GDS      +32.1       0.0        +10.1  49       0     23,495
`clock_closure_2_1`_       4       trunk ECO, GDS      +28.3       0.0        +13.0  7        0     19,022
`repairs_2_1`_             5       trunk ECO, GDS      +35.7       0.0        +11.9  --       --    --
`repairs_2_1`_             4       trunk ECO, GDS      +28.5       0.0        +4.2   --       --    --
`repairs_2_1`_             5       trunk ECO, GDS      +26.8       0.0        +12.3  30       0     23,440
`repairs_2_1`_             4       trunk ECO, GDS      +44.9       0.0        +0.6   1        0     18,952
`local_gate_eco_2_1`_      5       local gate ECO, GDS +26.9       0.0        +12.3  30       0     23,458
`local_gate_slew_2_1`_     5       local gate ECO, GDS +26.9       0.0        +12.3  30       0     23,457
========================== ======= =================== =========== ========== ====== ======== ===== ========

The clean build row is its variant with a 20 ps setup margin. WNS and TNS
cover every path group (``clk_core`` and the bounded crossings),
hold is the worst hold slack, and the area is that of all cells, taps and
macros as OpenROAD reports it. For a placed run the overflow is the global
placer's final density overflow (that of the first placed run was not
kept), and for a routed run the global router's. DRC counts the router's
violations after fill. The clock trunk row is a variant of the flow that
was not kept. The three rows after the IR grid are the scripted trunk again,
sized and padded, on the clean build's placed layout. Their overflow is
what the last incremental global route left, which detailed routing cleared, and so is
that of the two IR rows. The IR grid row has the look-ahead macros' own grid and
still fails the IR drop limit at 3.7%. The two rows after the trunk place the top
straps from the look-ahead macros (1.40% and 1.80%) and then the core M5 straps at
2.7 um (1.40% and 1.39%), both on the tree builder's tree. The last row is the
main flow with the scripted trunk and that grid, after its two clock fixes, on
8 threads, and was the signed-off four-lane layout. Its slacks are the flow's own figures;
sign-off reads +35.2 and +13.2 ps on the same layout.

The first two release 2.0 rows give the first layout of record of each
block, the last of its runs (controller in the spine, core-reset fix and,
at four lanes, pin clearance). The first route of each is in its record.
The next two are the layouts after the ``scan_mode`` tree fix, which the
first whole sign-off runs of release 2.0 judged. The last two are the
released 2.0 layouts, with the trunk pads set again on the routed layout;
their overflow is that of the stage's incremental global route.

The release 2.1 rows are the first layouts, the layouts after the clock
closure, and the layouts with the table-write, gate-enable and scan-order
repairs: first the whole flow with the repairs, whose five-lane clock
report failed the ``clk_core`` insertion, and then both blocks from the
clock tree stage with the macro feed fix, the 2.1 layouts of record. Their
slacks are the flow's own figures. Of the first pair only the timing and
clock reports were kept. The four-lane hold of +0.6 ps is the
``rail_clk`` port in shift at FF in the flow's report, and sign-off reads
+8.5 ps as the worst hold of that layout.

The five-lane rows start from the column-band floorplan. The first route
has the trunk as it was at four lanes, whose padding the shift mode set
(``clk_core`` at 655 ps mean in the flow's report). ``lanes5_trunk`` adds
the scan clock and macro clock fixes, and ``lanes5_m2`` routes signals on
M2 to M7 after the first whole sign-off run found one V0 fault of a
router wire on M1. Their slacks are the flow's figures; the overflow is
what the last incremental global route left, which detailed routing
cleared.

``eco_1_1`` is the ECO of release 1.1 on the routed ``lanes5_m2``
database, not a flow run. Its worst setup path is ``hclk`` from
``hresetn`` to ``hreadyout`` in the stage's own timing, and its overflow
is what the incremental global route left on one edge. ``eco_1_2`` is
the metal-only change of release 1.2 on the 1.1 database: 8 nets routed
again, no cell changed, and no new congestion in the incremental route.

The ``kettledrum4`` rows are the four-lane derivative of release 1.3,
laid out from the 1.2 sources at ``LANES`` = 4 by the same flow. Its trunk
row is the third of the three trunks compared in its record, on the first
placed layout. The first route is the derivative's released layout, and
its overflow is that of the first global route's final report (the
incremental route after repair reported none).

Cell counts
-----------

The plan asks for ``LANES`` between 2 and 5 nearest to 80,000 cells. The
counts below include the 20 macros (25 at five lanes).

======= ============= ========= ============================================
LANES   Synthesized   Registers Outcome
======= ============= ========= ============================================
4       44,381        9,324     placed (first run, RTL 96206da)
4       42,063        9,333     placed (last run, RTL c01e349)
5       53,329        11,340    nearest to 80,000, but a 44.0 um stripe
5       52,994        11,350    placed in the column band (RTL 76610bf)
5       53,165        11,351    release 1.1 sources, resynthesized for the ECO
4       42,194        9,334     derivative ``kettledrum4``, 1.2 sources
======= ============= ========= ============================================

Five lanes come nearest to the target. The outline that follows from 62%
utilization and an aspect of 1.3 gives stripes that cannot hold a
calibration macro with its two halos, so the flow stayed at four lanes
until the band was rebuilt as full-height columns
(``lanes5_floorplan``). The design is far smaller than the plan's
estimate of 71,000 cells before repair, and the outline is smaller with
it.

.. _lanes5_floorplan: lanes5_floorplan.rst
.. _lanes4_first_place: lanes4_first_place.rst
.. _lanes4_setup_repair: lanes4_setup_repair.rst
.. _lanes4_clean_build: lanes4_clean_build.rst
.. _lanes4_margin: lanes4_margin.rst
.. _lanes4_first_route: lanes4_first_route.rst
.. _lanes4_clock_trunk: lanes4_clock_trunk.rst
.. _lanes4_ir_grid: lanes4_ir_grid.rst
.. _ir_top_straps: ir_top_straps.rst
.. _ir_rail_straps: ir_rail_straps.rst
.. _lanes4_trunk_main: lanes4_trunk_main.rst
.. _lanes4_trunk_padded: lanes4_trunk_padded.rst
.. _lanes4_trunk_root: lanes4_trunk_root.rst
.. _lanes4_trunk_rail_clk: lanes4_trunk_rail_clk.rst
.. _lanes5_first_place: lanes5_first_place.rst
.. _lanes5_first_route: lanes5_first_route.rst
.. _lanes5_trunk: lanes5_trunk.rst
.. _lanes5_m2: lanes5_m2.rst
.. _eco_1_1: eco_1_1.rst
.. _eco_1_2: eco_1_2.rst
.. _kettledrum4_floorplan: kettledrum4_floorplan.rst
.. _kettledrum4_trunk: kettledrum4_trunk.rst
.. _kettledrum4_first_route: kettledrum4_first_route.rst
.. _mbist5_first_route: mbist5_first_route.rst
.. _mbist4_first_route: mbist4_first_route.rst
.. _mbist_scan_mode_tree: mbist_scan_mode_tree.rst
.. _trunk_eco_2_0: trunk_eco_2_0.rst
.. _local_gates_2_1: local_gates_2_1.rst
.. _first_layouts_2_1: first_layouts_2_1.rst
.. _clock_closure_2_1: clock_closure_2_1.rst
.. _repairs_2_1: repairs_2_1.rst
.. _local_gate_eco_2_1: local_gate_eco_2_1.rst
.. _local_gate_slew_2_1: local_gate_slew_2_1.rst

Sign-off runs
-------------

========================= =========================== ======================================
Run                       Layout                      Verdict
========================= =========================== ======================================
`signoff_first`_          ``lanes4_first_route``      FAIL on gatesim and ir, 26 checks pass
`signoff_pass`_           ``lanes4_trunk_main``       PASS, 28 checks pass, 6 not applicable
`signoff_lanes5_first`_   ``lanes5_trunk``            FAIL on drc and record, 27 checks pass
`signoff_lanes5`_         ``lanes5_m2``               PASS, 28 checks pass, 6 not applicable
`signoff_release`_        ``lanes5_m2``, rebuilt      PASS with ``--release``, 1.0
`signoff_1_1`_            ``eco_1_1``                 PASS, 29 checks pass, frozen included
`signoff_release_1_1`_    ``eco_1_1``, rebuilt        PASS with ``--release``, 1.1
`signoff_1_2`_            ``eco_1_2``                 PASS, 30 checks pass, base layers kept
`signoff_release_1_2`_    ``eco_1_2``, rebuilt        PASS with ``--release``, 1.2
`signoff_kettledrum4`_    ``kettledrum4_first_route`` FAIL on record, then PASS, 28 checks
`signoff_release_1_3`_    both blocks, rebuilt        PASS with ``--release`` for both, 1.3
`signoff_release_1_3_1`_  both blocks, rebuilt        PASS with ``--release`` for both, 1.3.1
`signoff_2_0`_            ``mbist_scan_mode_tree``    FAIL on record, then PASS, 28 checks
`trunk_eco_2_0`_          ``trunk_eco_2_0``           PASS with ``--record`` for both, 2.0
`signoff_release_2_0`_    six levels, rebuilt         see the run record
`power_baseline_2_0`_     both 2.0 layouts            PARTIAL, ``power`` passes for both
`clock_closure_2_1`_      both 2.1 layouts            FAIL on clocks (slew), 27 checks pass
`repairs_2_1`_            both 2.1 layouts, repaired  OPEN on clocks (slew, listed), 27 pass
`repairs_2_1`_            six released levels, CI     PASS on every level
`local_gate_eco_2_1`_     five-lane 2.1 layout, ECO   OPEN on clocks (slew, listed), 27 pass
`local_gate_slew_2_1`_    five-lane 2.1 layout, ECO   OPEN on clocks (slew, listed), 27 pass
========================= =========================== ======================================

.. _signoff_first: signoff_first.rst
.. _signoff_pass: signoff_pass.rst
.. _signoff_lanes5_first: signoff_lanes5_first.rst
.. _signoff_lanes5: signoff_lanes5.rst
.. _signoff_release: signoff_release.rst
.. _signoff_1_1: signoff_1_1.rst
.. _signoff_release_1_1: signoff_release_1_1.rst
.. _signoff_1_2: signoff_1_2.rst
.. _signoff_release_1_2: signoff_release_1_2.rst
.. _signoff_kettledrum4: signoff_kettledrum4.rst
.. _signoff_2_0: signoff_2_0.rst
.. _signoff_release_1_3: signoff_release_1_3.rst
.. _signoff_release_1_3_1: signoff_release_1_3_1.rst
.. _signoff_release_2_0: signoff_release_2_0.rst
.. _power_baseline_2_0: power_baseline_2_0.rst
