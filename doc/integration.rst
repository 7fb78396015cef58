Kettledrum integration notes
============================

Kettledrum is a flat hard block, ``kettledrum``, one per transmit chain.
It takes baseband samples on its west edge, delivers branch phases on its
east edge, drives the rail code of the chain's two amplifiers on its
south edge and is programmed over AHB-Lite on its north edge. It is built
with ``LANES`` = 5 and ``SCAN_CHAINS`` = 24. Port and register details are
in *Kettledrum interface*, and the structure is in *Kettledrum
specification*. These notes describe release 1.1, the ECO of the 1.0
layout (run ``eco_1_1``, final DEF sha256 ``201f6494edc6...``). Figures
that the ECO left unchanged come from the 1.0 layout of run
``lanes5_m2`` (final DEF sha256 ``636b0f4b5480...``), as marked.

Release 1.1
-----------

Release 1.1 changes one outcome at the ports. A read of ``TBL_RDATA_LO``
before ``TBL_ADDR`` has been written since ``hresetn`` was last released
now ends with ERROR and starts no fetch. In release 1.0 such a read took
the staged lane and address, which have no reset, so after power-up a
chip simulation saw ``hreadyout`` and ``hresp`` unknown for a cycle and
silicon gave ERROR or a read of an arbitrary lane. Software that writes
``TBL_ADDR`` before every table read, as the driver sequence does, sees
no difference. A ``TBL_ADDR`` write whose data phase falls in the first
cycle of ``hresetn`` changes the staged address but does not count.

The other corrections of the release are in the documents only, and the
RTL behaves as before: when ``rail_code`` leaves 7 after a core reset,
ERROR for a ``COMMIT`` write with neither bit set while commit_busy is
set, the outcome of a data phase in the first cycle of ``hresetn``, the
ninth ``hclk`` edge of ``hresetn`` at which a pending table write is
withdrawn, ``TBL_RDATA_HI`` reading 0 after ``hresetn``, and capture edge
E+4 for a lane that a commit disables (*Kettledrum interface*, Table
access and Resets).

Ports, pins, pin order, outline, placement of every 1.0 cell and the
clock tree are those of release 1.0, which sign-off's frozen check
confirms against the 1.0 database. 21 cells of the old cones were removed
and 846 added (the new cones, one register, 592 spare cells and 160 tie
cells). The hand-off views below are those of 1.1, and a chip that used
the 1.0 views takes them again.

Outline and pins
----------------

The die is 171.342 x 222.210 um. Signal pins are on M4 on the west and
east edges and on M5 on the north and south edges. Lane l's pins stand
within its stripe, which is 44.01 um high, lane 0 at the south.

====== ================================================ ===== =========================================
Edge   Ports                                            Pins  Position (um from the die's lower left)
====== ================================================ ===== =========================================
West   ``bb_i``, ``bb_q``, ``bb_valid``                 165   lane l within y 44.01 l to 44.01 (l + 1)
East   ``ph_a``, ``ph_b``, ``ph_valid``                 165   lane l within y 44.01 l to 44.01 (l + 1)
South  ``clk_core``                                     1     x 1.55, at the southwest corner
South  ``rst_core_n``, ``clk_scan``                     2     x 13.4
South  ``rail_code[2:0]``, ``rail_clk``                 4     x 45.8 to 50.7, below the control spine
North  AHB-Lite with ``hclk`` and ``hresetn``           92    x 4.9 to 58.5, west of the macro band
North  ``scan_en``, ``scan_mode``, ``scan_in``,         50    x 2.6 to 52.0, west of the macro band
       ``scan_out``
====== ================================================ ===== =========================================

No north pin stands over the calibration band, which runs from x 60.6 to
155.4 um and blocks M1 to M4.

Clocks
------

============ ========= ======================================== ==========================================
Port         Frequency Source                                   Notes
============ ========= ======================================== ==========================================
``clk_core`` 1.40 GHz  chip PLL                                 enters at the southwest corner, beside the PLL
``hclk``     400 MHz   bus fabric                               asynchronous to ``clk_core``
``clk_scan`` 200 MHz   tester                                   scan shift only
``rail_clk`` 350 MHz   output, ``clk_core`` divided by 4        high for half a ``clk_core`` period
============ ========= ======================================== ==========================================

The block crosses between ``hclk`` and ``clk_core`` itself, so the chip
needs no phase relation between them. The ``bb_*`` and ``ph_*`` budgets
count from the mean clock arrival at the block's port registers, so the
chip's clock tree must balance the registers that drive ``bb_*`` and
capture ``ph_*`` against that insertion. The clock report of the layout
gives:

=============================== =========== ===========
Figure                          SS          FF
=============================== =========== ===========
``clk_core`` insertion, latest  358.4 ps    238.5 ps
``clk_core`` skew               46.2 ps     35.7 ps
``clk_sm`` at ``rail_clk`` port 398.1 ps    246.3 ps
``hclk`` insertion, latest      341.9 ps    198.0 ps
Port registers from their mean  10.5 ps     6.7 ps
=============================== =========== ===========

The ``rail_code`` budget is taken against ``rail_clk`` at the pin, so the
receiver captures ``rail_code`` on the next rising edge of ``rail_clk``.
A rail code change leads the phases of the samples it serves by 8
``clk_core`` cycles, the settling time of the supply switches.

Resets
------

============== ============================== ================== =========================================
Reset          Assertion and release          Minimum length     Clears
============== ============================== ================== =========================================
``rst_core_n`` asynchronous, released inside  32 ``clk_core``    lanes, scheduler, active set, valid bits
``hresetn``    synchronous to ``hclk``        16 ``hclk``        bus slave and register file
============== ============================== ================== =========================================

Either reset can be asserted alone or with the other. ``rst_core_n`` keeps
the table contents, and a posted table write is applied after its
release. ``hresetn`` keeps the shadow set, the staging registers and
everything in the core. ``clk_core`` must run for the whole of
``rst_core_n``, because the logic behind it is reset synchronously. While
``rst_core_n`` is asserted ``ph_valid`` is low, ``rail_code`` is 7 and
``rail_clk`` keeps running. The release is visible at the ports from
fixed edges after R, the first ``clk_core`` edge after ``rst_core_n``
rises: ``bb_valid`` is taken again from R+4, ``rail_clk`` does not rise
at R+4 to R+6, and STATUS shows the core out of reset from the second
``hclk`` edge after R+4 (*Kettledrum interface*, Resets).

Modes
-----

* ``func``, with ``scan_mode`` and ``scan_en`` held low.
* ``shift``, with ``scan_mode`` high. ``clk_scan`` then clocks every flop
  through both root muxes and ``scan_en`` opens every clock gate. The 24
  chains run from ``scan_in[n]`` to ``scan_out[n]`` and are 15 to 804
  flops long.

Port budgets
------------

================================ ============ ================ ============================
Ports                            Clock        External delay   Left inside the block
================================ ============ ================ ============================
``bb_i``, ``bb_q``, ``bb_valid`` ``clk_core`` 290 ps input     about 400 ps
``ph_a``, ``ph_b``, ``ph_valid`` ``clk_core`` 360 ps output    about 330 ps
``rail_code``                    ``rail_clk`` 1.3 ns output    about 1.47 ns
AHB-Lite inputs and outputs      ``hclk``     1.1 ns each way  about 1.3 ns
scan ports in ``shift``          ``clk_scan`` 2.0 ns each way  about 2.85 ns
================================ ============ ================ ============================

The block assumes ``BUFx2_ASAP7_75t_R`` on its inputs,
``BUFx4_ASAP7_75t_R`` on its clock inputs and 5 fF on each output.

Bus fabric
----------

* Only 32-bit transfers to word-aligned addresses are accepted. Other
  transfers get a two-cycle ERROR response and change nothing.
* ``hrdata``, ``hreadyout`` and ``hresp`` are decoded from the slave's
  state and address flops. ``hresetn`` also reaches ``hreadyout`` and
  ``hresp`` through logic, so that the slave answers OKAY in every cycle
  of a bus reset.
* Register writes, commits and table writes complete without wait
  states. A table read holds ``hreadyout`` low until the word arrives,
  and no transfer holds it low for more than 12 ``hclk`` cycles.
* The shadow set and the table staging registers have no reset.
  Software writes all fields before a commit or a table write.
* Software polls ``commit_busy`` before a shadow write and ``table_busy``
  before the next table write. A table write completes only when every
  lane has had a transmit-off slot, so under continuous traffic
  ``table_busy`` can stay set. A table read needs its lane idle.
* While ``core_reset`` is set, a commit, a table write or a table read
  ends with ERROR.
* After power-up and after every ``hresetn``, ``TBL_ADDR`` must be
  written before a table read, or the read ends with ERROR.

Power
-----

The supply pins are the M9 top straps, 17 shapes for each of ``VDD`` and
``VSS`` at a 10 um pitch, with M8 straps below them. Inside, the grid has
M1 and M2 rails, M5 straps at 2.7 um and M6 straps at 5.4 um, M7 straps
under the M9 ones, M5 straps over every calibration macro that cross its
M4 supply bars, and a denser M5 and M6 grid over each look-ahead macro.

Static drop inside the block is limited to 2% per rail (14 mV at
0.70 V), counted from the M9 pins with ideal supplies there. The drop of
the chip grid up to these pins adds to it and must come out of the
chip's share. On the signed-off layout the drop is 1.55% on ``VDD`` and
1.51% on ``VSS``, both at a look-ahead macro, with the macros counted at
the specification's 3.0 and 1.5 mW. On the workload's activity at TT the
block draws 245.9 mW, 184.0 mW of it in the macros from their typical
views. The idle power run gives the standard cells 61.7 mW under full
load and 1.20 mW with every lane disabled (*Kettledrum project checks*,
Idle power).

Hand-off views
--------------

``make views`` writes every view into ``build/kettledrum/views`` from the
final database. None of them is kept in the repository.

============================== ==================================================================
File                           Content
============================== ==================================================================
``kettledrum.gds``             merged layout, a copy of the GDS of ``make final``
``kettledrum.def``             routed layout
``kettledrum.odb``             routed database, written by OpenROAD from the DEF and the LEFs
``kettledrum.lef``             abstract with pins, supply pins and every used layer blocked
``kettledrum_ss.lib``          timing model at SS (0.63 V, 100 C)
``kettledrum_tt.lib``          timing model at TT (0.70 V)
``kettledrum_ff.lib``          timing model at FF (0.77 V)
``kettledrum.spef``            parasitics of the routed block, with coupling capacitances
``kettledrum.v``               routed netlist of logic cells and macros, without supplies
``kettledrum_physical.v``      routed netlist of every cell, fill and taps included, with supplies
``func_ss.sdc`` and so on      stand-alone constraints, one per mode (``func``, ``shift``) and corner
============================== ==================================================================

Each timing model is written by a separate run of the layout tool that
loads only its own corner, from a copy of the functional constraints
without ``set_driving_cell``. The parasitics come from the platform's
single set of RC rules, so one SPEF serves every corner.

The hand-off SDCs need nothing outside themselves. The project's own
constraints (``constraints/func.sdc`` and ``constraints/shift.sdc``) set
each port delay against the mean register arrival through the sign-off
command's SDC procedures. The hand-off files are written from the routed
session with those delays resolved to plain numbers against their clock
for each corner, so there is one file a mode and corner, and every
exception keeps its reason comment. ``make views`` reads each file back
and fails if a port is timed better than by the project's constraints,
or if the file sources anything.

``make views-readback`` reads the views back in fresh OpenROAD sessions
as chip integration would: the abstract and one timing model a session in
a wrapper netlist with the specification's budgets, then the database,
the netlist with the parasitics and each hand-off SDC. On the 1.1 layout
every view reads and every budget is met at the boundary (``make
views-readback``, READBACK PASS; the 1.0 record is
``runs/views_readback.rst``):

=================== ========= ========= =========
Boundary slack      SS        TT        FF
=================== ========= ========= =========
``bb_*`` setup      46.6 ps   157.0 ps  211.9 ps
``bb_*`` hold       71.3 ps   43.8 ps   23.3 ps
``ph_*`` setup      119.8 ps  186.3 ps  223.4 ps
``ph_*`` hold       88.7 ps   55.9 ps   36.1 ps
``rail_code`` setup 1039.5 ps 1187.2 ps 1271.3 ps
``rail_code`` hold  187.0 ps  125.5 ps  87.8 ps
AHB setup           30.4 ps   87.2 ps   119.5 ps
AHB hold            34.8 ps   17.8 ps   9.7 ps
=================== ========= ========= =========

The worst AHB setup at SS is the path from ``hresetn`` to ``hresp``,
through the cone that release 1.1 rebuilt. On 1.0 the worst AHB setup
was 43.8 ps.

Changes after release
---------------------

The block keeps spare cells for later fixes, 592 of them (1% of the
logic cells) and 160 tie cells, in every region: each lane's part of the
west region, the control spine, both channels of the calibration band
and the east strip (*Kettledrum specification*, Spare cells). They are
two-input NAND and NOR gates, inverters, AO22 and OA22 gates, buffers and
scan flops (``SDFHx1``), named ``spare_REGION_FUNCTION_N``, with every
input tied low and the outputs open. A multiplexer is made from an AO22
and an inverter. The spare flops are in no scan chain, and the project's
scan checks count them apart.

A fix that needs no new cell is made as a metal-only change:

* Write the rewiring as a list of ``eco_connect`` and ``eco_disconnect``
  commands on cells and nets of the 1.1 layout (the example in
  ``tests/cases/eco_metal_spare.tcl`` moves a spare inverter's input to a
  live net). Pick spares near the logic from ``spares.rpt`` of the ECO
  stage.
* ``make eco-metal METAL_PATCH=FILE`` runs the ECO stage in its metal
  mode on the 1.1 database. It adds, moves and removes no cell, keeps
  the fill, lifts a spare's dont_touch only for its rewiring and
  reroutes only the touched nets.
* ``make eco-metal-check`` runs sign-off's frozen check against the 1.1
  DEF with ``base_layers`` kept, which fails on any change below the
  metal and via layers. The example gives 2 rerouted nets and passes.
* The fix then gets its RTL as a further patch in ``eco/``, and a whole
  sign-off run with the metal layout as its DEF, as release 1.1 had.

A fix that needs new cells goes through the functional path of the same
stage, as release 1.1 did (``make eco``).

Estimates and limits
--------------------

* The SRAM macros have typical views only. Every figure on a path through
  a macro, the power figures and the IR drop are estimates.
* The timing models leave out the path exceptions with ``-through`` or
  ``-to``. These are the bounds and hold false paths between ``hclk`` and
  the core clocks, and they act inside the block only. No port reaches
  registers of two clocks, which the read-back checks.
* The models time ``rail_code`` from every ``clk_core`` edge. The chip
  needs a start multicycle of 4 for setup and 3 for hold from
  ``clk_core`` to ``rail_clk``, or setup fails by about 970 ps.
* The models cover ``func`` only. Shift timing at the chip level needs
  the netlist, the SPEF and the ``shift`` SDCs.
* The block has not been instantiated in a chip. The read-back places it
  in a wrapper only.
