Kettledrum integration notes
============================

Kettledrum is a flat hard block, ``kettledrum``, one per transmit chain.
It takes baseband samples on its west edge, delivers branch phases on its
east edge, drives the rail code of the chain's two amplifiers on its
south edge and is programmed over AHB-Lite on its north edge. It is built
with ``LANES`` = 5 and ``SCAN_CHAINS`` = 24. Port and register details are
in *Kettledrum interface*, and the structure is in *Kettledrum
specification*. These notes describe release 2.0 of the block and of its
four-lane derivative ``kettledrum4``, which add a memory self-test, laid
out anew (final DEF sha256 ``b54c56145a8f...`` and ``296c1003e599...``,
runs ``trunk_eco_2_0`` and ``signoff_release_2_0``). Unless a section
says otherwise, the figures of the sections below the release sections
come from the five-lane 1.2 layout, a metal-only change of the 1.1 layout
(run ``eco_1_2``, final DEF sha256 ``13d6a3b136e7...``), which is itself
the ECO of the 1.0 layout (run ``eco_1_1``, ``201f6494edc6...``), or from
the 1.0 layout of run ``lanes5_m2`` (``636b0f4b5480...``), as marked.
Ports, clocks, modes and budgets are the same in 2.0, and its own figures
are under Release 2.0 and Releases. Release 1.3 is the four-lane
derivative of the 1.2 RTL, and release 1.3.1 adds the scan description
of both blocks to the hand-off views (Scan test).

Release 2.0: memory self-test
-----------------------------

Release 2.0 adds a memory built-in self-test to both blocks, keeps the
macros still while scan shifts, and takes the 1.1 table-address flag
into the RTL. Both blocks are laid out anew from that RTL, ``kettledrum``
in a die of 38,998 um2 and ``kettledrum4`` in 31,122 um2 (runs
``mbist5_first_route``, ``mbist4_first_route``, ``mbist_scan_mode_tree``
and ``trunk_eco_2_0``). Ports, clocks, modes, port budgets, the 62-cycle
latency and the 8-cycle rail lead are those of release 1.2, and
``ID[7:0]`` reads 0x02. The 1.x layouts stay released, so a chip that
needs no self-test may keep release 1.2 or 1.3.

For a chip the release changes three things:

* Three registers start the self-test and give its result, one fail bit
  per macro (Memory self-test below, and *Kettledrum interface*, Memory
  self-test). A run takes 20,496 ``clk_core`` cycles, 14.64 us at
  1.40 GHz, and needs every lane disabled and drained. It leaves test
  data in every table, so software loads the tables again after it, as
  after power-up.
* While ``scan_mode`` is high the macros neither read nor write, so the
  tables survive a scan test, and the macro outputs hold their last
  value through shift and capture (Scan test, Scan-mode hold).
* ``rail_clk`` stays low and ``rail_code`` holds during a run.

The clock tree stage pads the trunk's regions on placement estimates, and
on the first 2.0 layouts the routed ``clk_core`` skew came out at 62.4
and 64.8 ps at SS, over the 60 ps limit (run ``signoff_2_0``). A stage
after routing now sets the pads again from arrivals on the extracted
routes and reroutes only their nets (run ``trunk_eco_2_0``). On the
released layouts (DEF sha256 ``b54c56145a8f...`` and ``296c1003e599...``)
the clock report passes with 41.2 and 41.8 ps of skew. The release run
``signoff_release_2_0`` gave SIGNOFF PASS for both and passed every
project check on both. The figures of each block are in the README's
targets table and under Releases.

Frozen release sources
~~~~~~~~~~~~~~~~~~~~~~

The released layouts are rebuilt from frozen sources. ``releases/1.0``
holds the 1.0 RTL, testbench, reset and scan benches, macro models and
design file exactly as released, and ``releases/2.0`` the same for
release 2.0, each with its sha256 list beside it
(``releases/1.0.sha256``, ``releases/2.0.sha256``). The current release,
2.1, is written in ``rtl/``, ``tb/``, ``tests/`` and ``design.json``,
and no released level reads those. Every 2.1 flow change is switched on
by the 2.1 settings alone, so the 2.0 layouts rebuild with their released
hashes (``make layout-hash RELEASE=2.0``, and ``BLOCK=kettledrum4``). A
fix to a released level goes into a patch of its own (``eco/``,
``kettledrum4/1.3/``) and makes a new level.

=========== ============= ========================= ========================================== ================================
Block       ``RELEASE``   Build folder              Sources                                    Sign-off configuration
=========== ============= ========================= ========================================== ================================
kettledrum  2.0 (default) ``build/kettledrum``      ``rtl/``, ``tb/``, ``tests/``, design file ``signoff/kettledrum.toml``
kettledrum  1.0           ``build/kettledrum_1``    ``releases/1.0``                           ``signoff/kettledrum_1_0.toml``
kettledrum  1.1           ``build/kettledrum_1``    copy of ``releases/1.0``, ``eco/`` patches ``signoff/kettledrum_eco.toml``
kettledrum  1.2           ``build/kettledrum_1``    as 1.1, with the metal-only change         ``signoff/kettledrum_1_2.toml``
kettledrum4 2.0 (default) ``build/kettledrum4``     script copy of the 2.0 sources             ``signoff/kettledrum4.toml``
kettledrum4 1.3           ``build/kettledrum4_1_3`` as 1.1, ``kettledrum4/1.3/`` patches       ``signoff/kettledrum4_1_3.toml``
=========== ============= ========================= ========================================== ================================

Every make run that reaches a 1.x source copy or synthesis first holds
``releases/1.0`` to its list. Each listed file must hash as listed, and
no file under the folder may be missing or extra. On any difference make
names the files and stops before anything is copied or synthesized, and
``make frozen-bad`` shows this on three altered copies. The 2.0
derivative is made by ``scripts/derivative_copy.py``, which renames the
top, sets ``LANES`` = 4 and stops if an expected replacement does not
match exactly once.

The flow scripts, constraints, synthesis script and flow settings are
shared by both lines, so a 2.0 change there could move a 1.x layout. CI
and the release run therefore rebuild every released layout and check
its DEF against the released hash in ``releases/layouts.sha256`` (``make
layout-hash``): 1.0 ``636b0f4b5480``, 1.1 ``201f6494edc6``, 1.2
``13d6a3b136e7``, 1.3 ``99254dd92bde``. Settings that release 2.0 makes
for itself (the trunk ECO, the spares at placement, the pin clearance,
the ``scan_mode`` tree) are kept from the 1.x runs. The GDS is compared by its
records rather than its hash, because the stream writer stamps the time
into it.

Release 1.3: the four-lane derivative
-------------------------------------

A chip whose transmit chains need 5.6 GS/s each takes ``kettledrum4``,
the four-lane derivative, one per chain. It is the RTL of release 1.2 at
``LANES`` = 4 in its own layout (run ``kettledrum4_first_route``, final
DEF sha256 ``99254dd92bde...``), signed off on its own
(``runs/signoff_kettledrum4.rst``). Its register map, bus timing,
resets, modes and latency are those of the five-lane block, and its ID
register reads 4 lanes. A chip that needs 7 GS/s takes ``kettledrum``.
Both blocks' views can sit in one chip library: only the top module's
name differs, and every name below it is the same.

At the ports the derivative differs in width only:

================================ ==================== ====================
Ports                            ``kettledrum``       ``kettledrum4``
================================ ==================== ====================
``bb_i``, ``bb_q``               80 bits each         64 bits each
``ph_a``, ``ph_b``               80 bits each         64 bits each
``bb_valid``, ``ph_valid``       5 bits each          4 bits each
``scan_in``, ``scan_out``        24 bits, 24 chains   20 bits, 20 chains
Signal pins                      479                  405
================================ ==================== ====================

Its die is 154.062 x 199.800 um (30,782 um2), 7,292 um2 smaller than the
five-lane die, and it draws 196.1 mW on the workload at TT against
245.9 mW (147.3 and 184.0 mW of it in the macros). The pins keep the
five-lane sides. Lane l's baseband and phase pins stand within its
stripe, 49.41 um high: the west pins from y 5.0 to 189.2 um, the east
pins from y 9.1 to 185.9 um. ``clk_core`` is at x 1.55 on the south edge,
``rst_core_n`` and ``clk_scan`` at x 13.4, ``rail_clk`` at x 30.4 and
``rail_code`` at x 43.9 to 44.1, below the control spine. The 92 AHB
pins and the 42 scan pins stand on the north edge from x 2.6 to 44.7 um,
west of the macro band, which runs from x 46.7 to 141.6 um.

The clock report of the derivative's layout
(``runs/clock_report_kettledrum4_ss.txt`` and ``_ff.txt``) gives:

=============================== =========== ===========
Figure                          SS          FF
=============================== =========== ===========
``clk_core`` insertion, latest  319.8 ps    209.8 ps
``clk_core`` skew               34.9 ps     22.7 ps
``clk_sm`` at ``rail_clk`` port 388.7 ps    243.6 ps
``hclk`` insertion, latest      290.1 ps    166.8 ps
Port registers from their mean  20.9 ps     13.7 ps
=============================== =========== ===========

The supply pins are M9 straps as in the five-lane block, 15 shapes for
each of ``VDD`` and ``VSS``, and the static drop inside is 1.40% on
``VDD`` and 1.39% on ``VSS``. The hand-off views are written by
``make views BLOCK=kettledrum4`` into ``build/kettledrum4/views`` under
the block's own name (``kettledrum4.lef``, ``kettledrum4_ss.lib`` and so
on), with the same two boundary files, which name the derivative's model
cell. Read back in a wrapper, every budget is met at SS, TT and FF
(READBACK PASS):

======================= ========= ========= =========
Boundary slack, func    SS        TT        FF
======================= ========= ========= =========
``bb_*`` setup          35.1 ps   150.5 ps  206.4 ps
``bb_*`` hold           75.5 ps   43.0 ps   23.7 ps
``ph_*`` setup          107.7 ps  183.7 ps  224.5 ps
``ph_*`` hold           84.3 ps   52.4 ps   34.1 ps
``rail_code`` setup     1182.9 ps 1281.9 ps 1338.2 ps
``rail_code`` hold      190.9 ps  125.2 ps  85.6 ps
AHB setup               64.9 ps   115.8 ps  142.2 ps
AHB hold                40.7 ps   22.3 ps   13.3 ps
``scan_in`` hold, shift 49.3 ps   35.6 ps   25.6 ps
``scan_out`` hold       100.5 ps  66.2 ps   44.8 ps
======================= ========= ========= =========

The derivative has 450 spare cells and 116 tie cells from its first
layout (*Kettledrum specification*, Four-lane derivative), so a later
fix can take the metal-only path described under Changes after release.

Release 1.2
-----------

Release 1.2 changes nothing at the ports in functional operation. The
table-address flag that 1.1 added to the register file now sits on a
spare scan flop of the control spine, in the bus scan chain, so that the
flag and the bus logic that 1.1 rebuilt are reached by scan. Chain 23,
from ``scan_in[23]`` to ``scan_out[23]``, is one flop longer (520), and a
chip's test patterns must be generated for 1.2. Every cell of 1.1 keeps
its master and place and only metal and vias changed, which sign-off's
frozen check confirms against the 1.1 database. The hand-off views are
those of 1.2 and now model both modes, and a boundary constraint file
carries the exceptions that the models leave out (Hand-off views).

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
cells). A chip that used the 1.0 views takes those of the latest
release.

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
``hclk`` insertion, latest      342.2 ps    198.2 ps
Port registers from their mean  10.8 ps     6.7 ps
=============================== =========== ===========

The clock report counts every register and macro clock pin, and the
sign-off command's skew counts only registers, so the skews of the two
differ (the README's targets table gives both).

The ``rail_code`` budget is taken against ``rail_clk`` at the pin, so the
receiver captures ``rail_code`` on the next rising edge of ``rail_clk``.
A rail code change leads the phases of the samples it serves by 8
``clk_core`` cycles, the settling time of the supply switches.
The lead is fixed in ``clk_core`` cycles, so the block is specified at
1.40 GHz only. A faster ``clk_core`` would shorten the lead below the
switches' settling time of 5.71 ns (at 666 ps, 8 cycles are 5.33 ns, and
the first sample after a move up would reach the amplifiers 384 ps before
the rails settle), so no faster speed grade is planned (*Kettledrum design
review*, row 29).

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

=================================== ==================================================================
File                                Content
=================================== ==================================================================
``kettledrum.gds``                  merged layout, a copy of the release's GDS
``kettledrum.def``                  routed layout
``kettledrum.odb``                  routed database, written by OpenROAD from the DEF and the LEFs
``kettledrum.lef``                  abstract with pins, supply pins and every used layer blocked
``kettledrum_ss.lib``               timing model of ``func`` at SS (0.63 V, 100 C)
``kettledrum_tt.lib``               timing model of ``func`` at TT (0.70 V)
``kettledrum_ff.lib``               timing model of ``func`` at FF (0.77 V)
``kettledrum_shift_ss.lib`` and so  timing models of ``shift`` at SS, TT and FF, scan ports against
on                                  ``clk_scan``
``kettledrum_boundary_func.sdc``    boundary constraints of ``func``, for the chip's timing
``kettledrum_boundary_shift.sdc``   boundary constraints of ``shift``
``kettledrum.spef``                 parasitics of the routed block, with coupling capacitances
``kettledrum.v``                    routed netlist of logic cells and macros, without supplies
``kettledrum_physical.v``           routed netlist of every cell, fill and taps included, with supplies
``func_ss.sdc`` and so on           stand-alone constraints, one per mode (``func``, ``shift``) and corner
``kettledrum.scan``                 scan description: every chain in shift order with its parities, the
                                    flops outside the chains and the macros (Scan test)
=================================== ==================================================================

Each timing model is written by a separate run of the layout tool that
loads only its own corner, from a copy of the mode's constraints without
``set_driving_cell``. The parasitics come from the platform's single set
of RC rules, so one SPEF serves every corner.

The models leave out what a chip needs to time the block correctly, and
the boundary constraints carry it, one file a mode. They are committed as
``constraints/boundary_func.sdc`` and ``constraints/boundary_shift.sdc``
and name the block's ports, so at a chip each ``-from`` or ``-to`` a port
becomes ``-through`` the instance pin:

=================================== ======= ==================================================================
Constraint                          Mode    Reason
=================================== ======= ==================================================================
``rail_code*`` multicycle, start 4  func    the models launch ``rail_code`` on every ``clk_core`` edge, the
setup and 3 hold from ``clk_core``          block on the ``clk_sm`` edge, one in four
``scan_mode`` and ``scan_en`` at 0  func    the models are written with both held and have no arcs from them
``scan_mode`` at 1                  shift   the shift models are written with it held
False path from ``rst_core_n``      both    the release is synchronized and its bound closed inside the block,
                                            which the models keep only as a plain setup arc
No chip derate on the model cell    both    the models carry the block's own derates (5%, 10% on the macros)
=================================== ======= ==================================================================

The forwarded clock must still be created at the chip as a generated
clock of ``clk_core`` on ``rail_clk`` (edges 1, 2 and 9), as the wrapper
of the read-back does. The other exceptions of the block, the bounds and
hold false paths between ``hclk`` and the core clocks, act inside the
block only, and no port has arcs from two clocks. The only port-to-port
arcs are ``hresetn`` to ``hreadyout`` and ``hresp``, on ``hclk`` at both
ends.

The hand-off SDCs need nothing outside themselves. The project's own
constraints (``constraints/func.sdc`` and ``constraints/shift.sdc``) set
each port delay against the mean register arrival through the sign-off
command's SDC procedures. The hand-off files are written from the routed
session with those delays resolved to plain numbers against their clock
for each corner, so there is one file a mode and corner, and every
exception keeps its reason comment. ``make views`` reads each file back
and fails if a port is timed better than by the project's constraints,
or if it or a boundary file sources anything.

``make views-readback`` reads the views back in fresh OpenROAD sessions
as chip integration would: the abstract, one timing model and the
boundary constraints of its mode a session in a wrapper netlist with the
specification's budgets and the chip's 5% derates, then the database,
the netlist with the parasitics and each hand-off SDC. On the 1.2 layout
every view reads and every budget is met at the boundary (READBACK PASS,
``runs/signoff_release_1_2.rst``; the 1.0 record is
``runs/views_readback.rst``):

======================= ========= ========= =========
Boundary slack, func    SS        TT        FF
======================= ========= ========= =========
``bb_*`` setup          46.5 ps   156.8 ps  211.7 ps
``bb_*`` hold           71.2 ps   43.7 ps   23.0 ps
``ph_*`` setup          119.7 ps  186.3 ps  223.3 ps
``ph_*`` hold           88.6 ps   55.9 ps   35.9 ps
``rail_code`` setup     1039.5 ps 1187.2 ps 1271.3 ps
``rail_code`` hold      187.0 ps  125.5 ps  87.8 ps
AHB setup               29.3 ps   87.2 ps   119.8 ps
AHB hold                32.5 ps   16.6 ps   9.1 ps
======================= ========= ========= =========

======================= ========= ========= =========
Boundary slack, shift   SS        TT        FF
======================= ========= ========= =========
``scan_in`` setup       2540.8 ps 2643.8 ps 2694.7 ps
``scan_in`` hold        35.9 ps   30.5 ps   21.1 ps
``scan_en`` setup       1651.0 ps 2009.0 ps 2204.0 ps
``scan_en`` hold        146.1 ps  92.3 ps   56.7 ps
``scan_out`` setup      2337.0 ps 2515.6 ps 2617.7 ps
``scan_out`` hold       113.9 ps  78.2 ps   52.3 ps
======================= ========= ========= =========

Without the functional boundary file ``rail_code`` setup misses by
1161.0 ps at SS, 997.0 ps at TT and 904.0 ps at FF, which
``make views-readback-bad`` requires. The worst AHB setup at SS is the
path from ``hresetn`` to ``hresp``, through the cone that release 1.1
rebuilt.

From release 1.3.1 ``make views-readback`` also traces every chain of
the scan description in the hand-off netlist (``kettledrum.v``), from
its ``scan_in`` port through SI, QN and every buffer or inverter to its
``scan_out`` port, and compares order, instances, masters, length and
each parity with the description. It also requires the ``outside`` list
to hold exactly the sequential cells in no chain, and the ``macros``
list exactly the macros of the netlist. The script
(``scripts/scan_readback.py``) prints one line a chain, ends with
SCAN READBACK PASS or FAIL, and exits 1 on any difference. It does not
check the clock, edge and domain fields, which the writer takes from
the timer. ``make scan-readback-bad``, which ``views-readback-bad``
runs, requires it to fail on a copy with the first two flops of chain 0
swapped and on one with the parity_in of flop 3 of chain 0 flipped, and
``make scan-description-bad``, which it runs too, requires the writer
(``flow/scan_description.tcl``) to stop and write nothing on a copy of
the release database in which the scan input of the second flop of
chain 0 is left open. The writer also stops on a fork, a loop, a chain
that ends on another chain's port and a chain with flops of two clocks
or gates. Those cases were tried once, on faults put into the database
in memory, and have no target.

Memory self-test
----------------

Release 2.0 tests every SRAM macro of the block at speed with a memory
built-in self-test: the four calibration banks and the look-ahead macro
of each lane, 25 macros in ``kettledrum`` and 20 in ``kettledrum4``. The
registers, the algorithm and every response are in *Kettledrum
interface*, Memory self-test; the structure is in *Kettledrum
specification*, Memory self-test.

Running it from a chip
~~~~~~~~~~~~~~~~~~~~~~

Chip test or boot software runs it over AHB, with ``clk_core`` and
``hclk`` running and ``scan_mode`` low:

#. Disable every lane (``LANE_EN`` = 0 in the shadow set, then
   ``COMMIT``), and poll ``STATUS`` (0x004) until every lane is idle and
   commit_busy and table_busy are clear.
#. Write 1 to ``MBIST_CTRL`` (0x0A0). OKAY means the run has started;
   ERROR means it was refused and nothing changed (a lane still enabled or
   not drained, a commit or table transfer pending, ``core_reset`` set or
   a run already busy).
#. Poll ``MBIST_STATUS`` (0x0A4) until busy (bit 0) is clear. done (bit 1)
   is then set and fail (bit 2) is the OR of ``MBIST_FAIL``.
#. Read ``MBIST_FAIL`` (0x0A8): bit 5l+b is calibration bank b of lane l,
   bit 5l+4 the look-ahead macro of lane l. A set bit names the macro that
   returned a wrong word.
#. Load the calibration tables again, write the shadow set and commit,
   as after power-up: the run leaves test patterns in every table.

A run takes 20,496 ``clk_core`` cycles, 14.64 us at 1.40 GHz, from the
first ``clk_core`` edge that sees the synchronized start to done in the
core; done shows on the bus 5,857 to 5,859 ``hclk`` cycles after the start
(at 2.5 ns). During the run ``ph_valid`` stays low, ``rail_code`` holds
and ``rail_clk`` stays low, and every commit, table access or new start
ends with ERROR. ``hresetn`` leaves the self-test registers alone;
``rst_core_n`` ends a run and clears them. The result stays readable until
the next start or core reset.

What it finds and what it does not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

March C- reads every word after each write of it, in both address orders,
and the run repeats it with the checkerboard background. By the
algorithm's known fault coverage it finds the classes below. The fault
bench (``make mbist-faults``) injects one fault of six of them at a time
(stuck-at 0, stuck-at 1, a transition fault, two addresses reaching one
word, an inversion coupling between neighbouring words and a bridge
between adjacent bits) into a model of one calibration bank or one
look-ahead macro; each sets exactly its macro's fail bit, at five and at
four lanes. It finds:

* stuck-at faults of every cell, and transition faults in both directions;
* address-decoder faults: no word, several words, or one word at two
  addresses;
* inversion and idempotent coupling faults between words, including
  neighbouring words, in both address orders;
* bridges between adjacent bits of a word, which only the checkerboard
  background shows, since the solid one writes equal values into both;
* on the look-ahead macros, the same over their 32 words through the
  write and the read port, with every data bit, including bits [23:20]
  and [45:40] that the data path never exercises.

It does not find:

* data retention faults: a word waits at most about 4,100 cycles
  (2.9 us) between a write and its next read, so a cell that loses its
  value only after a longer pause passes; a chip that needs this test
  writes a table over AHB, waits, and reads it back;
* faults that show only at another clock rate or voltage: the run is at
  the ``clk_core`` rate the chip gives it, so test it at the rates and
  supplies of the chip's test plan;
* read-disturb and neighbourhood pattern faults beyond neighbouring words,
  coupling faults that need more than two cells, and faults between bits
  that the two backgrounds write alike other than adjacent ones;
* the look-ahead write mask, which stays all ones during a run;
* the macro's clock and enable paths beyond what a wrong word shows: a
  read or write enable stuck so that the data still compares equal
  passes.

The self-test logic itself is covered by scan (its flops are in their
regions' chains).

Scan test
---------

Both blocks are full-scan designs. Every flop of the logic is an
``SDFH`` scan flop in one chain, except the few listed apart below. The
scan flop has only a QN output, so the inversion parity changes along a
chain. ``kettledrum`` has 24 chains and ``kettledrum4`` 20: four for
each lane, then one each for the control region on ungated ``clk_core``,
on gated ``clk_core`` and on ``clk_sm``, and last one for the bus region
on ``hclk``. No chain crosses a region, a clock or a clock gate.

``make views`` (``make views BLOCK=kettledrum4`` for the derivative)
writes the scan description of the released routed layout into
``build/<design>/views/<design>.scan``, handed off as ``<design>.scan``.
The read-back of the views (``make views-readback``) traces every chain
of the description on the routed netlist. The scan shift check
(*Kettledrum project checks*, Scan shift) loads values computed from the
description into the chains of that netlist and checks the unload
against it.

The descriptions of the released layouts (five-lane 1.2, final DEF sha256
``13d6a3b136e7...``; derivative 1.3, ``99254dd92bde...``) hold, as written
by ``make views`` and read back by ``make views-readback`` in run
``signoff_release_1_3_1``:

=============================== ======================== ========================
Figure                          ``kettledrum``           ``kettledrum4``
=============================== ======================== ========================
Chains                          24                       20
Lengths, lane chains            491, 491, 491 and 489    491, 491, 491 and 489
Lengths, control and bus chains 15, 182, 804 and 520     13, 176, 762 and 517
Flops in chains                 11,331                   9,316
Link cells, buffers/inverters   400 / 410                378 / 462
Parity changes along the chains 11,741                   9,778
Chain parity 0 (even)           chains 21, 22 and 23     chains 17 and 18
Outside, ``spare``              214                      187
Outside, ``clock_tied``         1                        0
Outside, ``not_scan_flop``      20                       18
Outside, ``unscanned``          0                        0
Macros                          25                       20
Flops loaded and read in        11,331 of 11,331 right   9,316 of 9,316 right
the scan shift check
=============================== ======================== ========================

Every lane has the same four chain lengths in both blocks. A parity
change is a flop's QN or an inverter on a link, and every chain has an
even number of link inverters, mostly pairs that repair put on long
links, so a chain's parity is that of its length.

Scan-mode hold (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``scan_mode`` is high, the enables of every macro are held off
inside ``cal_ram`` and ``lookahead_ram``: no read and no write in shift or
capture, so the calibration tables and look-ahead words survive a scan
test and the macro outputs keep their last value. The hold uses
``scan_mode``, not ``scan_en``, so capture cycles leave the macros alone
too. The scan shift check (``make scan-shift``) tests it on the routed
netlist: it seeds every word of every macro, shifts a full random load
through every chain, gives two capture edges with ``scan_en`` low, lowers
``scan_mode`` and compares every word. Its bad input is the same netlist
with each input of the hold tied to its level for ``scan_mode`` low
(``tests/cases/scan_hold_cut.py``, in ``make checks-bad``): words then
change in every macro.

What scan does not reach:

* the macro cells, which the memory self-test covers (Memory self-test);
* the paths from the macro outputs into the logic, which capture only with
  the held outputs, and the macro input pins, which scan cannot observe:
  the self-test reaches both at speed, through its compare on the read
  data and the words it writes;
* the flops outside the chains (``spare``, ``clock_tied``,
  ``not_scan_flop`` in the scan description), the clock multiplexers at
  the clock roots, which ``scan_mode`` holds on ``clk_scan``, and the
  functional enables of the clock gates, whose test enable is held open in
  shift.

Scan description
~~~~~~~~~~~~~~~~

The description is plain text with tokens separated by single spaces.
Lines that begin with ``#`` are comments, and instance names are the
database names without escapes. Without its comment lines, the
five-lane description begins like this::

   design kettledrum
   layout kettledrum.def sha256 13d6a3b136e7
   shift clock clk_scan edge rise enable scan_en 1 mode scan_mode 1
   chains 24
   chain 0 scan_in scan_in[0] scan_out scan_out[0] clock clk_scan edge rise length 491 parity 1 domain clk_core gate gen_lane[0].u_lane_gate.u_icg
   - buffer input5474 BUFx2_ASAP7_75t_L 0 1
   - inverter rebuffer5233 INVx2_ASAP7_75t_SL 1 0
   - inverter rebuffer5232 INVx4_ASAP7_75t_SL 0 1
   1 flop gen_lane[0].u_lane.u_cordic_vec.x[11][18]$_DFF_P_ SDFHx2_ASAP7_75t_R 0 1
   2 flop gen_lane[0].u_lane.u_cordic_vec.y[11][1]$_DFF_P_ SDFHx2_ASAP7_75t_SL 1 0

A ``chain`` line gives the chain's ports, clock and active edge, its
length L in flops, its parity, the functional clock of its flops
(``domain``) and their clock gate (``gate``, ``none`` on an ungated
root). Its element lines follow in shift order up to ``end``, each with
position, kind, instance, master, parity_in and parity_out. Flops are
numbered 1 to L from ``scan_in``, and a link cell has the position
``-``. The kind ``lockup`` is reserved, since neither block has a
lock-up latch.

Parity counts inversions modulo 2. ``parity_in`` runs from ``scan_in``
to the flop's stored value (what a Q output would show) or to a link
cell's output, and ``parity_out`` from there to ``scan_out``, for a
flop including its own QN. ``SDFH``, ``INV`` and ``CKINV`` cells
invert, buffers do not, and for every element parity_in XOR parity_out
is the chain's parity. With ``scan_mode`` and ``scan_en`` high:

* A bit b driven on ``scan_in[N]`` before rising edge c of ``clk_scan``
  (c = 0 to L - 1) is stored in flop L - c as b XOR parity_in after L
  edges, so the first bit of a load ends nearest ``scan_out``.
* Flop p with stored value s shows s XOR parity_out on ``scan_out[N]``
  after L - p further edges. Flop L shows before the first edge.
* When all chains shift together for the length of the longest, a
  shorter chain takes its bits in the last L edges of a load, and only
  the first L bits of its unload come from its flops.

The ``outside`` block gives instance, master and reason of every flop
in no chain: free spare flops (``spare``), flops whose clock is tied or
open (``clock_tied``, such as ``u_regfile.table_addr_valid$_SDFFE_PP0P_``,
retired in release 1.2 on the five-lane block) and the flops that scan
leaves out (``not_scan_flop``), the first stage of every synchronizer
and both flops of the reset synchronizer, whose asynchronous set has no
scan twin. Any other flop in no chain would be ``unscanned``. The
``macros`` block lists the 25 macros of ``kettledrum`` or the 20 of
``kettledrum4``.

Test protocol
~~~~~~~~~~~~~

Both blocks take the same protocol:

================================ ========================= ===============================
Port                             Shift                     Capture cycle
================================ ========================= ===============================
``scan_mode``                    high                      high
``scan_en``                      high                      low
``clk_scan``                     running, 200 MHz at most  one rising edge
``clk_core``, ``hclk``           held low                  held low
``rst_core_n``                   high                      high
``hresetn``, AHB inputs          held                      pattern values
``bb_i``, ``bb_q``, ``bb_valid`` held                      pattern values
``scan_in``                      load data                 any
``scan_out``                     unload data               flop L of each chain
``rail_clk``                     follows ``clk_scan``      one pulse or none
Other outputs                    not strobed               strobed before the capture edge
================================ ========================= ===============================

The shift constraints set ``clk_scan`` at 5 ns, which makes 200 MHz the
highest rate for shift and capture. Every tester input, ``scan_en``
included, may change up to 2.0 ns after a rising edge of ``clk_scan``,
and every output is valid 2.0 ns before the next one. ``scan_en`` is
timed on its shift and capture arcs alike, so no dead cycle is needed.

With ``scan_mode`` high both root muxes (``clock_mux``) pass
``clk_scan``, and every flop shifts and captures on its rising edge.
Paths between the ``hclk`` and ``clk_core`` regions become ordinary
paths timed at 5 ns. The muxes are AO22 gates and not glitch-free, and
the tester changes ``scan_mode`` only while all three clocks are low.

The regional gates (``clock_gate``) are ICG cells with ``scan_en`` on
their test enable and are open in shift. In a capture cycle a gate
passes the edge only if its functional enable, as loaded by the last
shift edge, is high, because its latch takes the enable while the clock
is low. The enables are chain flops of ``u_core_ctrl``. A lane captures
only if its bit of ``lane_gate_enable`` is high, the control region on
gated ``clk_core`` only if ``ctrl_gate_enable`` is, and the ``clk_sm``
chain and ``rail_clk`` only if ``sm_tick`` is high as well. A flop
behind a closed gate keeps its loaded value.

Scan does not bypass the reset synchronizer. ``rst_core_n`` drives the
asynchronous set of both its flops, which ``clk_scan`` clocks in scan
mode. The tester holds ``rst_core_n`` high from before the first load,
and ``core_reset`` is then low from the second ``clk_scan`` edge on.
``rst_core_n`` is not timed as a tester input and must not change within
a pattern set. ``hresetn`` is a synchronous reset that reaches the bus
flops through their data logic, and it is an ordinary pattern input.

In shift ``rail_clk`` runs with ``clk_scan`` and ``rail_code`` follows
the chain contents, and the chip must keep the amplifiers' rail switches
from acting on them. The macros are clocked through the lane gates and
take their enables from chain flops, so they read and write at random
while the chains shift. Software loads the tables again after a scan
test, as after power-up.

What scan does not reach
~~~~~~~~~~~~~~~~~~~~~~~~

The 25 SRAM macros of ``kettledrum`` and the 20 of ``kettledrum4`` are
not scanned, and neither block has a memory built-in self-test. A
synchronizer's first stage is clocked in shift and capture alike and
holds at the capture edge what its source held before the last shift
edge, which a pattern generator either models or treats as unknown. The
reset synchronizer keeps ``core_reset`` low in every capture, so the
gate enables, the status register and the region reset pipelines are
tested with that input at 0 only.

Every macro input comes from registers (the address, data, bank enable
and write enable registers of ``cal_read``, and the pointers, the CORDIC
output registers and the valid ring of ``lookahead``). The logic ahead
of them is observed there, but no flop observes the wiring from them to
the macro pins. The macro outputs are unknown after shift, and the
registers that take them (``out_word`` and ``tbl_rdata`` behind the bank
mux of ``cal_read``, the first decision-wait registers of ``lookahead``)
capture values that must be masked. Scan therefore does not test the
bank mux, and the look-ahead write mask is tied high.

The calibration macros can be tested in a chip over the AHB table port,
with both resets released, ``clk_core`` at 1.40 GHz and every lane
disabled (*Kettledrum interface*, Table access). A write goes to every
lane's copy at once, and a read fetches one lane's copy:

* To write a word, the master writes ``TBL_ADDR``, ``TBL_WDATA_LO`` and
  ``TBL_WDATA_HI`` and then reads ``STATUS`` until table_busy clears.
* To read a word, it writes ``TBL_ADDR`` with the lane in bits [18:16],
  reads ``TBL_RDATA_LO``, which waits for the word, and ``TBL_RDATA_HI``,
  and then reads ``STATUS`` until table_busy clears.

We estimate from the RTL that ``TBL_RDATA_LO`` waits about six cycles
for the crossings into ``clk_core`` and back, and table_busy clears within
the bound of *Kettledrum interface*, Table access. A word then takes
about 14 ``hclk``
cycles to write or to read with a master that leaves an idle cycle after
each transfer. A test that writes a pattern to all 1024 addresses, reads
back every lane's copy and repeats this with the inverted pattern makes
12,288 word accesses on ``kettledrum``, about 172,000 cycles or 0.43 ms
at 400 MHz, and 10,240 on ``kettledrum4``, about 0.36 ms. This is an
estimate from the protocol, and no such test has been run.

The look-ahead macros are reached only through the data path. With a
lane enabled and ``bb_valid`` high in every cycle, the lane writes one
word per ``clk_core`` cycle in the order of its write pointer and reads
it 31 cycles later, and the sample leaves on ``ph_a`` and ``ph_b`` 62
cycles after its capture edge. A faulty bit of the magnitude (word bits
[19:0]) or of theta (bits [39:24]) shows as wrong phases. A magnitude
bit shows only where it moves the table point or fraction, and the test
needs tables whose entries all differ and several reciprocals. It cannot
see bits [23:20] and [45:40], the write mask, any address pair but a
read one word ahead of the write, or a word kept longer than 31 cycles.

This leaves untested:

* Faults of the calibration macros that two passes miss, such as
  coupling and retention, and the look-ahead bits, mask, addresses and
  retention named above.
* The wiring to the macro pins, the bank mux and the registers behind
  the macros, where the functional tests do not reach them.
* The reset synchronizer and the first stages of the synchronizers.
* Timing at functional speed, because every capture runs on
  ``clk_scan``.

Not done in this release:

* No stuck-at patterns were generated, and there is no fault coverage
  figure. Pattern generation is not part of this release.
* There are no test patterns for the chips. The chip's test team
  generates them from the description.
* Neither block has a memory built-in self-test.

Changes after release
---------------------

The block keeps spare cells for later fixes in every region: each lane's
part of the west region, the control spine, both channels of the
calibration band and the east strip (*Kettledrum specification*, Spare
cells). They are two-input NAND and NOR gates, inverters, AO22 and OA22
gates, buffers and scan flops (``SDFHx1``), named
``spare_REGION_FUNCTION_N``, with every input tied low and the outputs
open, and 160 tie cells. A multiplexer is made from an AO22 and an
inverter. After release 1.2, 591 of the 592 spares of 1.1 are free, and
the flag flop that 1.2 retired is a spare too. The free spare flops are
in no scan chain, and the project's scan checks count them apart.

A fix that needs no new cell is made as a metal-only change:

* Write the rewiring as ``eco_connect`` and ``eco_disconnect`` commands
  on cells and nets of the released layout, finding the spares by query
  from the ECO stage's spare report (``spares.rpt``). The fix of release
  1.2 is ``eco/flag_scan.tcl``, and a change that rewires a spare
  inverter without changing the function is kept as an example
  (``tests/cases/eco_metal_spare.tcl``).
* ``make eco-metal`` runs the ECO stage in its metal mode on the released
  database, after checking its DEF hash (``eco/base_1_1.sha256``). It
  adds, moves and removes no cell, keeps the fill, lifts a spare's
  dont_touch only for its rewiring and reroutes only the touched nets.
  A command file that writes ``paths/pins.txt`` gets the setup and hold
  paths through those pins in both modes at SS and FF.
* Sign-off's frozen check runs against the released DEF with
  ``base_layers`` kept, which fails on any change below the metal and
  via layers (``make eco-metal-example`` runs it on the example, which
  gives 2 rerouted nets and passes).
* The fix then gets its own sign-off configuration and a whole run with
  the metal layout as its DEF, as 1.2 has (``signoff/kettledrum_1_2.toml``).

The fix of release 1.2 moved ``u_regfile.table_addr_valid`` onto
``spare_spine_flop_92`` in the spine, 30 um from the flag's driver and
loads, and linked it into chain 23 ahead of
``u_ahb_slave.access_addr[3]``, 0.5 um away (run ``eco_1_2``). The flop
is clocked from that neighbour's ``hclk`` leaf, because on the flag's own
leaf, 73 um away, it arrived 27 ps late and took the ``clk_scan`` skew to
56.9 ps. It rerouted 8 nets, added, moved, removed and resized no cell,
and left every clock figure and the sign-off slacks as on 1.1. The new
chain links hold by +45.5 and +53.6 ps at FF in ``shift``, so no spare
buffer was needed.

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
* The models time ``rail_code`` from every ``clk_core`` edge, and the
  functional boundary file puts the launch back on the ``clk_sm`` edge.
  A chip that does not read it misses ``rail_code`` setup by about
  1.16 ns at SS.
* The models read the AHB input hold 4 to 6 ps worse than the block
  itself at every corner, for a reason not found.
* The block has not been instantiated in a chip. The read-back places it
  in a wrapper only.

Releases
--------

The five-lane block had three 1.x releases, the later two each made from
the layout of the one before, and release 1.3 added the four-lane
derivative beside it. Release 2.0 lays out both blocks anew from the RTL
with the memory self-test. The commit, runs and DEF hash of each release
are in the release table of the README, and the sections Release 2.0,
Release 1.3, Release 1.2 and Release 1.1 above describe what a chip sees
of each change.

======= =============== ================================================================
Release Block           Change
======= =============== ================================================================
1.0     ``kettledrum``  first layout, full flow from the 1.0 sources
1.1     ``kettledrum``  ECO of the 1.0 layout, after which a ``TBL_RDATA_LO`` read before
                        any ``TBL_ADDR`` write ends with ERROR (*Kettledrum design
                        review*, row 24)
1.2     ``kettledrum``  metal-only change of the 1.1 layout, which puts the table-address
                        flag that 1.1 added on a spare scan flop in the bus scan chain
                        (run ``eco_1_2``)
1.3     ``kettledrum4`` the 1.2 RTL at ``LANES`` = 4, laid out from scratch in its own
                        outline by the same flow and scripts
1.3.1   both            no layout change; the scan description joins the hand-off views,
                        with its read-back and the load check of the scan shift (Scan test)
2.0     both            memory self-test, macros held in scan mode, the 1.1 flag in the
                        RTL; both blocks laid out anew, trunk pads set on the routed layout
2.1     both            in work, not released: power recovery (CORDIC registers trimmed,
                        local clock gates in the lanes, chains band by band), the same
                        ports and registers as 2.0 and its cycle behaviour but for two
                        repairs: a table write posted before ``hresetn`` is completed over
                        a later core reset, and a core reset ends the self-test hold of
                        ``clk_sm`` at a clock edge; the five-lane local gates are hung
                        again on the routed layout, held to the clock slew at TT
                        (*Kettledrum specification*, Power at full load; *Kettledrum
                        interface*, Resets; runs ``repairs_2_1``, ``local_gate_eco_2_1``
                        and ``local_gate_slew_2_1``)
======= =============== ================================================================

======= ======= ==================================================================================
Release Commit  Runs
======= ======= ==================================================================================
1.0     a2f025c ``lanes5_m2``, ``signoff_lanes5``, ``signoff_release``
1.1     035efe2 ``eco_1_1``, ``signoff_1_1``, ``signoff_release_1_1``
1.2     20f0134 ``eco_1_2``, ``signoff_1_2``, ``signoff_release_1_2``
1.3     02c70ca ``kettledrum4_floorplan``, ``kettledrum4_trunk``, ``kettledrum4_first_route``,
                ``signoff_kettledrum4``, ``signoff_release_1_3``
1.3.1   87dcfa9 ``signoff_release_1_3_1``
2.0     aba3fb2 ``mbist5_first_route``, ``mbist4_first_route``, ``mbist_scan_mode_tree``,
                ``signoff_2_0``, ``trunk_eco_2_0``, ``signoff_release_2_0``
======= ======= ==================================================================================

Release 2.0 of both blocks, from the release run ``signoff_release_2_0``
and the clock reports of run ``trunk_eco_2_0``:

=================================== ====================== ======================
Figure                              ``kettledrum``         ``kettledrum4``
=================================== ====================== ======================
Final DEF sha256                    ``b54c56145a8f``       ``296c1003e599``
Die                                 38,998 um2             31,122 um2
Setup at SS / hold                  +23.4 / +12.0 ps       +23.0 / +10.6 ps
``clk_core`` insertion / skew, SS   375.3 / 41.2 ps        349.5 / 41.8 ps
``clk_sm`` insertion, SS              447.0 ps               416.9 ps
Port registers from their mean, SS  13.9 ps                11.4 ps
Idle power, share of full load      2.05%                  2.30%
IR drop, worst rail                 1.59%                  1.45%
Scan chains, flops                  24, 11,739             20, 9,650
Self-test run                       20,496 cycles          20,496 cycles
=================================== ====================== ======================

The 1.0 sources are kept as they were released, so that ``make``
rebuilds the 1.0 layout bit for bit, and each five-lane change starts
only from a layout with its release's DEF hash. The 1.1 sources are a
copy with the patches of ``eco/`` applied (``make eco-src``), and ``make
eco`` takes the routed 1.0 database to the 1.1 layout. ``make eco-metal``
takes the 1.1 database to the 1.2 layout with the command file
``eco/flag_scan.tcl``, and the RTL of 1.2 is that of 1.1. The
derivative's sources are a copy of the 1.2 sources with one patch in
``kettledrum4/`` that renames the top and sets its lane count (``make
derivative-src``). The RTL of releases 1.1 to 1.3 is therefore the 1.0
RTL, frozen at 3f58d42, with ``eco/rtl.patch``, frozen again at 230da96,
and the derivative adds only the top's name and lane count.

Release 1.2 passes sign-off's frozen check against the 1.1 database with
two listed exceptions in ``signoff/kettledrum_1_2.toml``, the spare flop
that takes the flag and the flag's old flop, whose clock pins change
leaves. The whole sign-off run on the derivative's layout (run
``signoff_kettledrum4``) gives SIGNOFF PASS in both modes at SS, TT and
FF, and every project check passes on it.

Trial synthesis gave 44,381 cells at four lanes and 53,329 at five, and
``LANES`` was set within 2 to 5 to the count nearest the plan's estimate
of 80,000, which is five (*Kettledrum specification*, Size). The flow's
synthesis gives:

============================ ======= ========= ======
Netlist                      Cells   Registers Macros
============================ ======= ========= ======
1.0 RTL                      52,969  11,350    25
1.1 and 1.2 RTL              53,165  11,351    25
1.3 RTL, four lanes          42,194  9,334     20
2.0 RTL                      55,795  11,761    25
2.0 RTL, four lanes          44,508  9,670     20
============================ ======= ========= ======

The self-test and the scan-mode hold add 2,630 cells at five lanes and
2,334 at four against the 1.1 and 1.3 netlists, within the plan's budget
of 4,300.

The calibration band is four full-height columns of one macro per lane,
with the core height left over shared over the gaps (runs
``lanes5_floorplan`` and ``kettledrum4_floorplan``). The column slack
that this leaves is in the README's targets table, and the die sizes are
given under Outline and pins and Release 1.3 above. The README shows the
routed five-lane 2.0 block (``doc/images/routed_kettledrum_2_0.png``)
with the calibration macros in four columns, the look-ahead macros west
of them and the ``clk_core`` trunk in light blue.
``doc/images/routed_kettledrum4_2_0.png`` is the routed 2.0 derivative,
and ``routed.png`` and ``routed_kettledrum4.png`` are the 1.2 and 1.3
layouts.

Release 2.0 closes three open items of the 1.x layouts, on its own
layouts only:

* The derivative's ``clk_core`` port registers spread 20.9 ps from their
  mean at SS in 1.3, close to the 25 ps limit. On the 2.0 derivative,
  with the pads set on the routed layout, they spread 11.4 ps (run
  ``trunk_eco_2_0``), and its control gate lies within 3.0 ps of the lane
  gates.
* The 1.2 table-address flag sits on a spare flop with a spare's name and
  its chain neighbour's clock leaf. In 2.0 the flag is a register of the
  RTL, laid out with the rest (run ``signoff_release_2_0``).
* The loads that the 1.1 ECO put on the ``hresetn`` input buffer cut the
  flow's ``hclk`` setup to +22.3 ps. The 2.0 five-lane layout, laid out
  from the RTL, has +37.7 ps in the flow and +83.8 ps at sign-off from
  ``hresetn`` to ``hreadyout`` (runs ``trunk_eco_2_0``,
  ``signoff_release_2_0``).

We measured both blocks on their signed-off layouts, run ``signoff_1_2``
for the five-lane block and ``signoff_kettledrum4`` for the derivative,
with the idle power script on each (``make idle-power``). The die area
and power of each block are in the README's targets table and the
macros' share under Release 1.3 above. The standard-cell area is
9,447 um2 at five lanes and 7,706 um2 at four. Against the five-lane
block the derivative saves, per instance and over the four instances of
a four-chain chip:

=================================== =================== =========================
Figure                              Saved per instance  Saved over four instances
=================================== =================== =========================
Die area                            7,292 um2 (19.2%)   29,169 um2
Standard-cell area                  1,741 um2 (18.4%)   6,965 um2
Power at full load, TT, workload    49.8 mW (20.3%)     199.3 mW
of which macros                     36.7 mW             146.8 mW
Standard cells at full load, TT     13.0 mW (21.1%)     52.0 mW
=================================== =================== =========================

The macro power rests on the SRAMs' typical views, so the power figures
are estimates (Estimates and limits).

Known weaknesses
----------------

The estimates and the limits of the hand-off views are listed under
Estimates and limits, and the open points of scan test under Scan test.
The other open items of both blocks follow by class, with the figures
and runs behind them.

Weaknesses of release 2.1, which is in work:

* Flops that a local gate drives directly see up to 70.8 ps (five lanes)
  and 75.6 ps (four lanes) of clock slew at TT, against the 60 ps limit,
  at the far end of the gate's net, so sign-off fails its clock check
  there on 38 pins of each block (runs ``local_gate_slew_2_1`` and
  ``repairs_2_1``, ``signoff/pending``).
* The gated flops lie up to 6.2 ps (five lanes) and 7.0 ps (four lanes)
  outside the arrival range of their lane's other registers, against the
  clock report's own 5 ps bound, though every clock target of the
  specification passes.
* The local gate ECO of the five-lane block judges arrivals on the
  layout tool's extraction, whose FF arrivals run about 10 ps later than
  the clock report's, so it can misjudge the FF port-register spread
  (run ``local_gate_eco_2_1``).
* The local gate ECO holds the clock slew at TT at the flops of the
  gates that it moves, and the block's worst pin and count over the limit.
  The flops of a gate that it does not move can see their slew change
  with the new routes of nearby nets (0.06 ps was seen), and no check
  bounds that below the block's worst (run ``local_gate_slew_2_1``).
* One mutant of the self-test's look-ahead read enable
  (``(stage_operation == READ) & stage_lookahead`` stuck at 0) survives
  the sign-off runs of both blocks. With the read enable stuck, no
  look-ahead word is compared, so a fault-free run still ends with every
  fail bit clear, and the locked testbench has no faulty macro. The testbench is
  locked for 2.1, so no bench case can be added.
* In capture, a flop behind a local gate loads only where its gate's
  enable is high, which pattern generation must model.
* Hold fixing with fewer cells, leaf sizing and a power ECO are not in the
  2.1 flow. The hold buffers are 3,801 at five lanes (2.0: 3,419) and
  1,980 at four (2.0: 2,823). The short scan links of the band-by-band
  chains need hold buffers of their own in shift.
* The four-lane hold slack at sign-off is +8.5 ps, 0.5 ps above the 2.1
  floor.
* Every clock gate enable, the ``clk_sm`` gate's included, takes the
  asynchronously asserted core reset through one register. A reset
  asserted close to a ``clk_core`` edge can leave that register
  unresolved for a short time, which no simulation or timing check
  models.
* The repaired table write and gate enable are covered by directed
  testbenches and a netlist query outside the locked bench (*Kettledrum
  project checks*, Table writes over resets and Clock gate enables), not
  by the sign-off bench, which cannot take a new case in 2.1.

Weaknesses of both blocks:

* The timing models leave out the exceptions with ``-through`` or
  ``-to``, which act inside the block only, and time ``rail_code`` from
  every ``clk_core`` edge, which the functional boundary constraints
  correct (Hand-off views, Estimates and limits).
* The false path on ``rst_core_n`` and the derate rule of the boundary
  files are our judgements for this block. A chip team may replace them
  with its own reset and derate methods.
* The free spare flops (214 at five lanes, 187 at four) and the flag flop
  that 1.2 retired are outside the scan chains by design.
* The bench's check of the ninth ``hclk`` edge of ``hresetn`` relies on
  the table engine sampling the request at R+2, which *Kettledrum
  interface* does not state.
* The scripted trunk costs more insertion delay and about twice the hold
  buffers of the tree builder's own tree, as measured on the first
  four-lane layout (run ``lanes4_trunk_main``).
* The trunk ECO of 2.0 brings the lanes and the bus up to the divided
  region, which it cannot pad down. That costs 10 and 8 pad buffers and
  7 and 18 ps of setup slack at five and four lanes, and the five-lane
  ``hclk`` tree now arrives 43 ps later (run ``trunk_eco_2_0``).
* The trunk ECO judges on the layout tool's arrivals, which run 8 to
  13 ps above the clock report's depending on the region, so its targets
  keep 15 ps below the skew limit and 7 ps below the port-register limit.
  The clock report remains the check.
* The bench's scan-hold case writes and reads back the calibration
  banks. The look-ahead macros' hold in scan mode is shown only by the
  gate-level scan shift check, which compares every word of every macro.
* Extra mutant draws in the self-test logic left three survivors (the
  done edge taken as a level, the select dropped one cycle early, the
  test write enable stuck), which we argue cannot be seen at the ports
  because the status reads after the run give the same values. No test
  catches them.

Weaknesses of the five-lane block:

* Global routing leaves overflow in the band's channels, which detailed
  routing clears with no violation: 13 tracks at lane 3 on the 1.0
  layout (a 13 um channel left 8, run ``lanes5_m2``), and 37 tracks on
  the 2.0 layout. The 2.0 derivative's global route ends with 13.
* The ECO stage's cone comparison takes as candidates the registers whose
  cone reaches a new register or whose cone inputs changed, and every
  output. A change that alters a cone's function without either would be
  missed by the stage and caught only by the equivalence checks of
  sign-off and ``make equiv-final``.
* In release 1.1 and 1.2, in the flow's own timing, the loads that the ECO of 1.1 added on the
  ``hresetn`` input buffer take ``hclk`` setup from +37.1 to +22.3 ps on
  the path from ``hresetn`` to ``hreadyout`` (run ``eco_1_1``). Sign-off
  reads the bus outputs at +67.6 ps or better.
* In release 1.2 the flag sits on a spare flop that keeps its spare name.
  Sign-off's rtl check pairs registers by name, so the flag is listed
  under ``[[retimed]]`` for it, and the routed-netlist check swaps the two
  instance names in its copy (run ``eco_1_2``). Sign-off's equiv pairs
  them by function without help.
* In release 1.2 the command file clocks that flop from its chain neighbour's
  ``hclk`` leaf, not from the flag's old leaf, whose buffer stands in the
  band's east channel and made the flop late (Changes after release).

Weaknesses of the four-lane derivative:

* In release 1.3 its ``clk_core`` port registers spread close to the
  25 ps limit at SS (Release 1.3); 2.0 closes this (Releases). The control region's registers, among them the chain
  ends that drive ``scan_out``, arrive about 15 ps after the lanes' mean
  on the routed layout, because the regional pads are set on placement
  estimates. Sign-off reads the port skew at 18.3 ps against its
  35.7 ps.
* In release 1.3 the trunk moves the control gate's branch on the
  arrivals of the clock tree stage. On the routed layout the control gate
  is the latest of the five gates, still inside the 25 ps (regional gate arrivals in the
  README's targets table).
* The flow's spare placement rounds each function up to one per region,
  so the derivative has 450 spares where 1% of its logic cells is 443.

Not done:

* The views were read back in a wrapper but not in a chip.
* A commit posted in the first cycle of ``hresetn`` raises its request
  for one ``hclk`` cycle only (*Kettledrum interface*, Resets). The core
  takes it because ``clk_core`` runs 3.5 times faster than ``hclk``, and
  the bench shows it applied, but the margin was not analysed further.
* Chip test patterns must be generated from the scan descriptions of the
  released views (24 chains at five lanes, 20 at four), and no stuck-at
  patterns or fault coverage exist yet (Scan test).

Limits of the tools:

* The sign-off DRC deck runs on sampled windows of the die (83 of 414
  windows on the five-lane 2.0 layout, tried again in run
  ``trunk_eco_2_0``).
* The concurrent assertion in the top module needs a SystemVerilog front
  end that reads assertions, and a plain Verilog reader refuses it.
* The models read the AHB input hold worse than the block itself
  (Estimates and limits), by 5.0 ps at four lanes, for a reason not
  found.
* OpenROAD's own DRC checker (``make openroad-drc``) reports 486 markers
  at 193 places on the 1.2 layout where the router's checker and the
  sign-off DRC deck report none. KLayout finds no width, space or corner
  fault at any of them, they all lie on the checker's own tile lines, and
  their verdict follows the checked window. On the derivative it reports
  432 markers at 150 places of the same classes, with no KLayout fault
  near any and all on the tile lines, but the window and seeded-fault
  steps were not run there. The cause inside the checker is not known,
  and the end-of-line rules have no second tool (*Kettledrum project
  checks*, OpenROAD's DRC checker).
* One mutant of the five-lane block survives, bit 4 of an exclusive-or in
  the last carry-save stage of lane 4's offset sum stuck at 1. A model of
  that carry-save tree over all 2^24 slope and fraction values gave the
  same sum, so no test can catch it, but the sign-off command's own proof
  did not finish and counts it as a survivor. The derivative has no
  lane 4, and all 30 of its sampled mutants are caught.
