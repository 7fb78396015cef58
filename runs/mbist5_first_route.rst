Release 2.0, five lanes: first synthesis, placement and route
=============================================================

``make final`` on the 2.0 RTL (memory self-test added, the 1.1
table-address flag folded in), 8 threads, with the floorplan, grid,
trunk and settings of release 1.0 unchanged and spares placed with the
logic.

Synthesis
---------

Synthesis counted 56,178 cells, 11,761 of them registers, for 22,353 um2
of cells. The 1.1 netlist of the same script had 53,190 cells and 11,351
registers, so the self-test takes 2,988 cells and 410 registers, against
the plan's estimate of about 2,200 and the area budget of about 4,300.
Only the registers keep their unit names: 32 in ``mbist_ctrl`` and 59 in
each lane's ``mbist_lane``. Most of the excess over the estimate is the
selects, one cell per macro pin bit, about 350 per lane.

Outline and placement
---------------------

The outline rule (62% at 1.3:1 on the scan netlist) gave a die of
173.394 x 224.910 um, 38,998 um2, within the goal of 36,800 to
39,400 um2 (1.2: 38,074 um2). The controller's registers were placed in
the control spine and each lane's self-test registers beside its macros,
by the placer from their connections alone. The place stage put 752
spare and tie cells in the nine regions (1% of the logic cells per
function, as in the derivative).

Placement met the clock with ideal clocks at +23.2 ps (SS, OCV,
uncertainty, 20 ps margin kept), hold +18.7 ps, density overflow 0.099,
cell area 24,186 um2.

Route
-----

Global routing ended with 2 tracks of overflow on 2 gcell edges (1.0: 13)
in the spine beside lane 3, which detailed routing cleared. Detailed
routing took the violations from 4,537 to 0. Antennas 0.

==================== ============ ============ ============ =============
Stage                Setup SS ps  Hold FF ps   Hold SS ps   Shift hold FF
==================== ============ ============ ============ =============
placed (ideal)       +23.2        --           +18.7        --
clock tree           +21.8        +10.1        +21.8        +10.1
routed, extracted    +36.8        +9.4         +22.0        +4.6
sign-off slack       +34.7        +8.7         --           --
==================== ============ ============ ============ =============

The sign-off row is ``signoff run signoff/kettledrum.toml --only
slack,electrical`` on this layout (DEF sha256 ``3e0087dd004e``), which
passed both checks. The routed cell area is 24,592 um2 (1.2: 24,234).

Macro input paths
-----------------

``make macro-pin-slack`` with that sign-off run's SPEF, compared with
the 1.2 sign-off figures of ``macro_pin_slack_1_2_1_3`` by
``scripts/macro_pin_compare.py`` (worst over the five lanes, ps)::

    pin  cal addr  setup   227.5 ->   206.1   hold   21.9 ->   14.0
    pin  cal ce    setup   344.0 ->   168.7   hold   15.5 ->   19.9
    pin  cal we    setup   287.0 ->   135.9   hold   38.0 ->   26.6
    pin  cal wd    setup   234.5 ->   135.3   hold    9.7 ->   17.1
    pin  la waddr  setup   348.5 ->   247.9   hold   20.3 ->   16.0
    pin  la wen    setup   396.3 ->   172.7   hold   16.8 ->   17.6
    pin  la wdata  setup   346.9 ->   116.9   hold   13.2 ->   17.5
    pin  la raddr  setup   366.9 ->   217.8   hold   17.9 ->   18.1
    pin  la ren    setup    82.7 ->   105.8   hold   18.9 ->   21.8
    reg  cal addr  setup   198.0 ->   178.4   hold   34.6 ->   28.2
    reg  cal ce    setup   105.2 ->   116.5   hold   46.0 ->   28.2
    reg  cal we    setup   332.7 ->   283.0   hold   38.4 ->   28.2
    reg  cal wd    setup   338.7 ->   250.2   hold   31.3 ->   28.2
    reg  la waddr  setup   210.4 ->   211.6   hold   51.0 ->   28.2
    reg  la wen    setup   227.9 ->   327.9   hold   39.9 ->   28.2
    reg  la wdata  setup    92.6 ->    91.7   hold   24.0 ->   27.1
    reg  la raddr  setup   271.1 ->   294.1   hold   49.9 ->   28.2
    reg  la ren    setup   134.9 ->   141.3   hold   48.0 ->   28.2

Every register-to-pin path lost 20 to 230 ps to its select and wiring
and keeps at least 105 ps. The look-ahead read enable, the tightest in
1.2, gained 23 ps, which we have not traced to a cause. The paths into the functional registers stayed within the flow's
spread (the CORDIC register that writes the look-ahead word 91.7 ps
against 92.6). The placed layout, with ideal clocks and the placement
estimate, gave the same picture (``make macro-pin-placed``, every pin
at 96 ps or more).

Later runs: controller in the spine, core-reset fix, pin clearance
------------------------------------------------------------------

The first route put the self-test controller's registers in the first
band channel (x 81 to 86 um, y 106 to 120 um), where the placer pulled them toward the middle
of the lanes, while the plan puts the controller in the control spine.
Placement now keeps the registers named by ``SPINE_UNITS``
(``u_mbist_ctrl.*``) in an inclusive region over the spine, found from
the band's full-height blockages. The bench then found that a core
reset during a run kept ``rail_clk`` stopped for 14 edges, so the
``clk_sm`` hold now drops at once on a core reset (RTL change,
resynthesized). The 1.0, 1.1, 1.2 and 1.3 DEFs rebuilt with
their released hashes after each of these changes.

The layout of record is the last run, DEF sha256 ``cc3a1f7d1755``, with
synthesis at 55,820 cells and 11,761 registers (2,630 cells and
410 registers over the 1.1 netlist, the self-test's share), and
757 spare and tie cells.

==================== ============ ============ ============ =============
Stage                Setup SS ps  Hold FF ps   Hold SS ps   Shift hold FF
==================== ============ ============ ============ =============
placed (ideal)       +26.0        --           +18.6        --
routed, extracted    +31.7        +12.4        --           +10.2
sign-off slack       +33.6        +10.1        --           --
==================== ============ ============ ============ =============

Global routing ended with 35 tracks of overflow, which detailed routing
cleared (router violations 0 after fill, antennas 0). ``signoff run signoff/kettledrum.toml --only slack,electrical`` passed both checks.
The controller's registers lie at x 44.2 to 58.7 um, y 89.9 to 99.1 um, inside the spine (x 44.2 to 60.2 um).

Against the released sign-off figures, with this layout's sign-off SPEF
(``make macro-pin-slack``, worst over the lanes, ps)::

  pin  cal addr  setup   227.5 ->   120.2   hold   21.9 ->   19.9
  pin  cal ce    setup   344.0 ->   142.0   hold   15.5 ->   24.2
  pin  cal we    setup   287.0 ->   114.2   hold   38.0 ->   30.3
  pin  cal wd    setup   234.5 ->   112.5   hold    9.7 ->   19.0
  pin  la waddr  setup   348.5 ->   177.8   hold   20.3 ->   21.6
  pin  la wen    setup   396.3 ->   136.9   hold   16.8 ->   31.2
  pin  la wdata  setup   346.9 ->   118.2   hold   13.2 ->   18.2
  pin  la raddr  setup   366.9 ->   172.1   hold   17.9 ->   23.4
  pin  la ren    setup    82.7 ->   110.1   hold   18.9 ->   27.4
  reg  cal addr  setup   198.0 ->   135.2   hold   34.6 ->   30.5
  reg  cal ce    setup   105.2 ->   154.1   hold   46.0 ->   37.3
  reg  cal we    setup   332.7 ->   237.1   hold   38.4 ->   32.7
  reg  cal wd    setup   338.7 ->   155.0   hold   31.3 ->   28.0
  reg  la waddr  setup   210.4 ->   189.1   hold   51.0 ->   33.2
  reg  la wen    setup   227.9 ->   301.4   hold   39.9 ->   37.3
  reg  la wdata  setup    92.6 ->    51.8   hold   24.0 ->   25.1
  reg  la raddr  setup   271.1 ->   262.2   hold   49.9 ->   33.2
  reg  la ren    setup   134.9 ->   140.0   hold   48.0 ->   37.3

The register rows take the worst register that drives each pin class,
which in 2.0 includes the self-test's own registers beside the macros.
Every pin keeps at least 110 ps, and the look-ahead read enable, 82.7 ps in 1.2, has 110.1 ps.

``bash .ci/run`` on a clean clone of ec1a047 with an empty ``HOME``
rebuilt this layout and the derivative's bit for bit and passed all 25
steps in 29.9 minutes, among them the flow gate, ``make check``, early
sign-off, both equivalence checks and the scan shift on each 2.0 block,
the fault bench and the 1.x DEF hashes. Not run on
it: the whole sign-off, the clock report, idle power, the views and the
testbench on its netlists.
