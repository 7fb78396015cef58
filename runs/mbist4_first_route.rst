Release 2.0, four lanes: first synthesis, placement and route
=============================================================

``make final BLOCK=kettledrum4`` on the 2.0 RTL turned into the
derivative by ``scripts/derivative_copy.py`` (top ``kettledrum4``,
``LANES`` = 4), 8 threads, with the settings of release 1.3.

Synthesis
---------

Synthesis counted 44,849 cells, 9,670 of them registers, for 17,919 um2
of cells. The 1.3 netlist had 42,194 cells and 9,334 registers, so the
self-test takes 2,655 cells and 336 registers (estimate about 1,800).

Outline and placement
---------------------

The outline rule gave a die of 154.926 x 200.880 um, 31,122 um2 (1.3:
30,782 um2), so the derivative's goal in its sign-off configuration
moves with it as for 1.3. The place stage put 604 spare and tie cells.

Placement left two CORDIC paths of lane 3 at -36.9 and -23.6 ps with
ideal clocks (TNS -60.5 ps), about 5% of the period, and hold +18.8 ps.
Neither path touches the self-test; both were met after the clock tree.

Clock tree
----------

The first run stopped in the clock tree stage: ``no free leaf of
_010880_ for gen_lane[0].u_lane.u_lookahead.u_lookahead_ram.u_macro``.
The stage hangs each macro on a buffer of its own fed from the net above
the nearest leaf buffer, one macro to a net, and lane 0's tree had only
four such nets for its five macros. The look-ahead macro now shares the
feed of the nearest leaf when every feed has a macro, which the log
states. The 1.0, 1.1, 1.2 and 1.3 DEFs rebuilt with their released
hashes after the change, since none of them meets the case.

Route
-----

Global routing ended with 3 tracks of overflow, which detailed routing
cleared. Router violations 0 after fill, antennas 0.

==================== ============ ============ ============ =============
Stage                Setup SS ps  Hold FF ps   Hold SS ps   Shift hold FF
==================== ============ ============ ============ =============
placed (ideal)       -36.9        --           +18.8        --
clock tree           +20.3        +10.0        +27.2        +10.0
routed, extracted    +33.6        +12.7        +27.7        +12.7
sign-off slack       +36.7        +12.6        --           --
==================== ============ ============ ============ =============

The sign-off row is ``signoff run signoff/kettledrum4.toml --only
slack,electrical`` on this layout, which passed both checks. The routed
cell area is 19,865 um2 (1.3: 19,545).

Macro input paths
-----------------

Against the 1.3 sign-off figures, with this layout's sign-off SPEF
(worst over the four lanes, ps)::

    pin  cal addr  setup   278.7 ->   106.9   hold   16.6 ->   20.3
    pin  cal ce    setup   340.0 ->   167.9   hold   21.5 ->   21.0
    pin  cal we    setup   311.9 ->   142.6   hold   19.3 ->   21.2
    pin  cal wd    setup   206.3 ->   112.2   hold   15.0 ->   17.3
    pin  la waddr  setup   346.7 ->   189.4   hold   23.6 ->   21.9
    pin  la wen    setup   392.2 ->   190.8   hold   22.5 ->   26.7
    pin  la wdata  setup   343.0 ->   133.5   hold   15.8 ->   21.1
    pin  la raddr  setup   367.0 ->   183.8   hold   21.2 ->   25.0
    pin  la ren    setup    90.9 ->    77.1   hold   21.0 ->   24.9
    reg  cal addr  setup   232.1 ->   212.8   hold   36.2 ->   29.0
    reg  cal ce    setup   121.1 ->   131.2   hold   61.8 ->   41.6
    reg  cal we    setup   333.3 ->   264.1   hold   51.3 ->   39.6
    reg  cal wd    setup   221.3 ->   251.2   hold   35.1 ->   29.1
    reg  la waddr  setup   270.8 ->   184.7   hold   49.1 ->   30.7
    reg  la wen    setup   330.3 ->   286.8   hold   43.7 ->   35.5
    reg  la wdata  setup    73.6 ->    93.0   hold   23.6 ->   26.1
    reg  la raddr  setup   265.0 ->   222.2   hold   51.4 ->   30.7
    reg  la ren    setup   202.6 ->   140.1   hold   49.9 ->   41.6

The look-ahead read enable lost 13.8 ps and keeps 77.1 ps; every other
pin keeps at least 106 ps.

Later runs: controller in the spine, core-reset fix, pin clearance
------------------------------------------------------------------

The first route put the self-test controller's registers in the first
band channel (x 66 to 72 um, y 70 to 83 um), where the placer pulled them toward the middle
of the lanes, while the plan puts the controller in the control spine.
Placement now keeps the registers named by ``SPINE_UNITS``
(``u_mbist_ctrl.*``) in an inclusive region over the spine, found from
the band's full-height blockages. The bench then found that a core
reset during a run kept ``rail_clk`` stopped for 14 edges, so the
``clk_sm`` hold now drops at once on a core reset (RTL change,
resynthesized). The floorplan check then refused one north pin, ``haddr[5]``, whose shape reached past the band's west edge, since a pin at the end of its region stands half its width beyond it. Release 2.0 keeps its north and spine pins 0.5 um inside their regions (``PIN_CLEARANCE``, unset for 1.x). The 1.0, 1.1, 1.2 and 1.3 DEFs rebuilt with
their released hashes after each of these changes.

The layout of record is the last run, DEF sha256 ``e7151f26000a``, with
synthesis at 44,528 cells and 9,670 registers (2,334 cells and
336 registers over the 1.3 netlist, the self-test's share), and
608 spare and tie cells.

==================== ============ ============ ============ =============
Stage                Setup SS ps  Hold FF ps   Hold SS ps   Shift hold FF
==================== ============ ============ ============ =============
placed (ideal)       +26.6        --           +13.6        --
routed, extracted    +43.7        +13.5        --           +11.9
sign-off slack       +44.2        +11.9        --           --
==================== ============ ============ ============ =============

Global routing ended with 6 tracks of overflow, which detailed routing
cleared (router violations 0 after fill, antennas 0). ``signoff run signoff/kettledrum4.toml --only slack,electrical`` passed slack and failed electrical: 10 pins at up to 0.382 ns of slew against 0.32 ns, worst ``_051020_/B``, all on nets of the ``scan_mode`` hold that timing repair had buffered with weak cells. ``scan_mode`` is constant in both modes, so the flow's own design-rule report does not see them. The run before the pin change failed the same way at 0.581 ns on the ``scan_mode`` net of the ``hclk`` root mux. This stays open in ``signoff/pending``.
The controller's registers lie at x 29.4 to 35.6 um, y 93.4 to 99.6 um, inside the spine.

Against the released sign-off figures, with this layout's sign-off SPEF
(``make macro-pin-slack``, worst over the lanes, ps)::

  pin  cal addr  setup   278.7 ->   130.1   hold   16.6 ->   24.9
  pin  cal ce    setup   340.0 ->   172.3   hold   21.5 ->   17.0
  pin  cal we    setup   311.9 ->   181.4   hold   19.3 ->   19.4
  pin  cal wd    setup   206.3 ->   132.2   hold   15.0 ->   18.6
  pin  la waddr  setup   346.7 ->   223.6   hold   23.6 ->   24.4
  pin  la wen    setup   392.2 ->   173.9   hold   22.5 ->   35.4
  pin  la wdata  setup   343.0 ->   108.5   hold   15.8 ->   21.5
  pin  la raddr  setup   367.0 ->   219.1   hold   21.2 ->   24.9
  pin  la ren    setup    90.9 ->    77.9   hold   21.0 ->   23.6
  reg  cal addr  setup   232.1 ->   122.2   hold   36.2 ->   33.7
  reg  cal ce    setup   121.1 ->   160.7   hold   61.8 ->   42.3
  reg  cal we    setup   333.3 ->   249.0   hold   51.3 ->   40.2
  reg  cal wd    setup   221.3 ->   228.3   hold   35.1 ->   32.5
  reg  la waddr  setup   270.8 ->   183.6   hold   49.1 ->   37.1
  reg  la wen    setup   330.3 ->   327.2   hold   43.7 ->   43.9
  reg  la wdata  setup    73.6 ->    65.7   hold   23.6 ->   25.4
  reg  la raddr  setup   265.0 ->   281.9   hold   51.4 ->   37.1
  reg  la ren    setup   202.6 ->   148.5   hold   49.9 ->   40.6

The register rows take the worst register that drives each pin class,
which in 2.0 includes the self-test's own registers beside the macros.
The look-ahead read enable keeps 77.9 ps (1.3: 90.9 ps), and every other pin at least 108 ps.

``bash .ci/run`` on a clean clone of ec1a047 with an empty ``HOME``
rebuilt this layout and the derivative's bit for bit and passed all 25
steps in 29.9 minutes, among them the flow gate, ``make check``, early
sign-off, both equivalence checks and the scan shift on each 2.0 block,
the fault bench and the 1.x DEF hashes. Not run on
it: the whole sign-off, the clock report, idle power, the views and the
testbench on its netlists.
