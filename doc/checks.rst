Kettledrum project checks
=========================

Beside the sign-off we run checks of our own on what it does not judge.
The scan chains are flushed on the placed netlist, and both resets are
run from an unknown state in a four-state simulation. On the routed
layout the clock tree and the idle power are measured, the flow gate
looks for layout and constraint faults before the sign-off run, and the
routed netlist is proved equal to the RTL. Each check exits 0 on a pass,
1 on a miss and 2 when it cannot run. All but the equivalence check
print their figures as ``FIGURE <key> <value>`` lines. The reset check
is judged on the settled count, the output bits still unknown once the
reset has ended, because the interface leaves the ``clk_sm`` phase
undefined during the first core reset after power-up.

Every check has a target that runs it on a bad input and passes only if
the check exits 1 and reports the fault. ``make signoff`` runs every
check in the table beside the sign-off runs, the layout hash on the
released levels and the others on the 2.1 blocks, except the power
breakdown, which reads a finished sign-off run, and the synthesized
netlist's wait-word count. CI runs those marked yes.

========================= ======================== =========================== ===
Target                    Input                    Bad-input target            CI
========================= ======================== =========================== ===
``check``                 start and placed layout  ``check-bad``,              yes
                                                   ``scan-order-bad``
``scan-shift``            placed or routed netlist ``checks-bad``              yes
                          and scan description
``reset-x``               RTL                      ``checks-bad``,             yes
                                                   ``first-read-bad``
``reset-x-synth``         synthesized netlist      none of its own             no
``clock-report``          routed layout, SS and FF ``clock-report-bad``        no
``local-gates``           routed layout, 2.1       ``local-gates-bad``         yes
``local-gate-slew``       routed layout before and ``local-gate-slew-bad``     yes
                          after the local gate ECO
``idle-power``            routed netlist, TT       ``idle-power-bad``          no
``power-breakdown``       sign-off power run       ``power-breakdown-bad``     no
``flow-gate``             routed layout            ``flow-gate-bad``           yes
``equiv-final``           routed netlist           ``equiv-final-bad``         yes
``views-readback``        hand-off views and scan  ``views-readback-bad``,     no
                          description              ``scan-readback-bad``
``mbist-routed``          routed netlist, 2.x      ``mbist-routed-bad``        yes
``wait-word``             synthesized or routed    ``wait-word-bad``           yes
                          netlist
``gates``                 RTL, five and four lanes ``gates-bad``               yes
``table-resets``          RTL, five, four and two  ``table-resets-bad``        yes
                          lanes
``gate-enables``          RTL, five and four lanes ``gate-enables-bad``        yes
``gate-enable-sources``   synthesized or routed    ``gate-enable-sources-bad`` yes
                          netlist
``layout-hash``           rebuilt 2.0 or 1.x       ``layout-hash-bad``         yes
                          layout
``cordic-proof``          CORDIC RTL, all 2^32     ``cordic-proof-bad``        yes
                          inputs
========================= ======================== =========================== ===

The synthesized-netlist reset run uses the bench and script of
``reset-x``, whose bad input is run on the RTL.

The CORDIC proof runs the current ``cordic_vec`` beside the 2.0 one on
every input, compares the outputs and every stage register with 2.0's,
holds each stage to the range of its 2.0 values and its unchanging bits
to the constants that the RTL wires (*Kettledrum specification*, CORDIC
register widths). It reads the 2.0 module from the frozen 2.0 sources,
or from the file that ``REFERENCE_CORDIC`` names. A run takes about
4.5 minutes on eight threads, ``cordic-proof-bad`` three such runs, and
CI runs neither.

On release 1.2 these bad-input targets were run on the 1.2 layout and
each refused its bad input: ``checks-bad`` (with the cut of the new chain
link), ``first-read-bad``, ``clock-report-bad``, ``idle-power-bad`` (idle
at 45.63% with the lane gates held open), ``equiv-final-bad``,
``views-bad`` and ``views-readback-bad``. ``check-bad`` and
``flow-gate-bad`` read the placed and routed 1.0 layouts, which 1.2 does
not change, and were not run again.

The checks follow release 1.2 by default: the layout checks read the
routed 1.2 layout, the scan checks its netlist as well as the placed 1.0
design, and the reset runs the 1.1 sources and the resynthesized netlist,
since 1.2 changed no RTL (``RELEASE=1.1`` and ``RELEASE=1.0`` give the
earlier inputs). The 1.1 layout has 215 spare scan flops that are in no
chain, and the floorplan check and the scan shift take the spares' name
pattern (``--spares 'spare_*'``), count those flops apart and require
that none is chained. Given a pattern that names 498 chained bus flops,
the floorplan check fails on both chain items (``runs/eco_1_1.rst``).

On 1.2 both checks read the spare list of the metal-only change
(``--spare-list``, ``build/kettledrum/eco/metal/spare_cells.rpt``) in
place of the pattern. It names every spare, the one in use and the
register whose function it holds. The 214 free spare flops are counted
apart and must be in no chain, the used one must be in a chain, and the
floorplan check places it in the region of its register, so the bus
chain keeps one region. The chain report is the one that the change
writes, with the bus chain one flop longer.

With ``BLOCK=kettledrum4`` every check runs on the four-lane derivative:
the layout checks on its routed layout, the scan shift on its routed
netlist through all 20 chains, the reset runs on its copy of the sources
and its synthesized netlist. Its place stage already holds the spares, so
the floorplan check of the placed design takes the spares' name pattern
too. The short core of ``check-bad`` needs 90% utilization at four lanes,
where 75% still leaves room for a column of four macros, and the bad-band
case moves the macros of the highest lane, whichever ``LANES`` gives.
On the derivative ``check-bad``, ``checks-bad`` (a chain cut, two
swapped scan inputs, the lane-enable reset fault), ``clock-report-bad``,
``idle-power-bad``, ``equiv-final-bad``, ``views-bad``,
``views-readback-bad`` and ``flow-gate-bad`` each refused its bad input
(``runs/signoff_release_1_3.rst``). On the released five-lane 2.0 layout
``clock-report-bad``, ``checks-bad``, ``idle-power-bad``,
``equiv-final-bad``, ``flow-gate-bad``, ``mbist-routed-bad`` and
``views-readback-bad`` each refused its bad input
(``runs/signoff_release_2_0.rst``).

Floorplan and utilization
-------------------------

``make check`` holds the floorplan to the plan of *Kettledrum
specification*, Floorplan. ``scripts/utilization.py`` reads the layout
after scan replacement, before placement, and
``scripts/check_floorplan.py`` reads that layout, the placed layout and
the chain report. Both take the lane count from ``--lanes``, so the
stripe, the column height, the macro count (five a lane) and the chain
count follow the build. Each rule prints one PASS or FAIL line, with up
to ten offending objects under a failed one. The floorplan scripts give
these lines instead of ``FIGURE`` lines, and they exit 1 on any FAIL and
2 when an input cannot be read.

The band is found from the calibration macros in the placed DEF, not
from the settings. Macros whose x ranges overlap form one column, so a
macro shifted off its column fails that column and a macro moved away
forms a column of its own. A column's blockage area is the column with a
``MACRO_HALO`` on each side over the full core height. The band's west
edge is the west edge of the first blockage area, and the control spine
is the ``SPINE_WIDTH`` strip that ends there.

=============== ==============================================================================
Rule            Passes when
=============== ==============================================================================
Settings        ``CORE_UTILIZATION`` 0.62, ``CORE_ASPECT`` 1.3, signals on M2 to M7, four chains
                a lane
Outline         the core aspect is within 1% of 1.3 and the starting utilization within 0.01
                of 62%
Column          the core height H holds ``LANES`` calibration macros (42.0 um each), so the
                column slack H - ``LANES`` x 42.0 um is zero or more
Columns         the columns run FN N FN N west to east (MY R0 MY R0), and each holds one macro
                of every lane, all at one x and one orientation, each inside its lane's stripe
Look-ahead      each lane has one look-ahead macro at N, its keep-out inside the stripe and
                west of the band
Halos           calibration macros have a hard halo of ``MACRO_HALO`` on the west and east and
                none on the north and south, look-ahead macros at least ``MACRO_HALO`` on every
                side
Overlaps        no macro overlaps another macro or its keep-out
Cells           no standard cell overlaps a macro keep-out or a column's blockage area
Blockages       each column's blockage area lies inside one placement blockage that is neither
                soft nor partial
Rows            no placement row overlaps a column's blockage area
Pins            ``bb_*`` on the west and ``ph_*`` on the east edge inside their lane's stripe,
                bus and scan pins on the north edge west of the band, ``rail_code`` and
                ``rail_clk`` on the south edge under the control spine, ``clk_core`` within
                5 um of the southwest corner and ``rst_core_n`` and ``clk_scan`` within 20 um,
                every pin on M7 or below
Chains          4 x ``LANES`` + 4 chains, each traced from ``scan_in`` to ``scan_out`` with one
                region, clock and gate, and every scan flop in a chain (a flop behind a local
                gate counts under its lane gate)
=============== ==============================================================================

The macro script makes the same column test before it places a macro.
It prints the core height, the stripe and the column slack, and stops
with an error when the slack is below zero.

The five-lane layout passes every rule. The figures below are from
``make check`` on run ``lanes5_m2`` (final DEF sha256
``636b0f4b5480...``), with its start layout (DEF sha256
``97b5add9e8e1...``) and its placed layout (DEF sha256
``34d9a0225ada...``). The check took 16 s.

=========================== =======================================================
Figure                      Value
=========================== =======================================================
Core height, stripe         220.050 um, 44.010 um
Column slack                10.050 um (210.00 um needed)
Starting utilization        0.6228, aspect 1.2998
Columns (west edge)         60.554, 89.274, 109.994 and 138.714 um
Blockage areas              58.554 to 79.274, 87.274 to 107.994, 107.994 to 128.714
                            and 136.714 to 157.434 um
Control spine               42.554 to 58.554 um
Rows in a column            0 of 3,650
Cells in a keep-out         0, and 0 in a column
Signal pins misplaced       0 of 479
Chains                      24, of 15 to 804 flops, holding all 11,330 scan flops
=========================== =======================================================

On the 1.2 layout (final DEF sha256 ``13d6a3b136e7...``) the release part
of ``make check`` passes every rule as well. Its chains hold 11,331 scan
flops, with chain 23 at 520, and the 214 free spare flops are in no
chain.

``make check-bad`` runs every case below and passes only if each check
exits 1 and prints the miss named in the table. The edited DEFs and the
reports are written to ``build/kettledrum/checks/floorplan``. The layout tool run
must exit with an error, write no database and log the column message.
The target has not been repeated on ``lanes5_m2``. The results below are
from the same start layout and the earlier five-lane placed layout of
the floorplan committed in ``58ae6a3`` (DEF sha256 ``0d24d12ed209...``),
on which it took 42 s with the layout tool on two threads.

======================================= ==================================================== ==========================================================
Bad input                               Fault                                                Result
======================================= ==================================================== ==========================================================
``tests/cases/flow_bad_config.mk``      utilization 0.70, aspect 1.0, M9, 30 um halo,        both scripts fail ``CORE_UTILIZATION``, and the floorplan
                                        two chains a lane                                    check fails every setting and most macro rules
one lane more (``--lanes 6``)           the five-lane layouts judged for six lanes           column slack -31.950 um (252.00 um needed), in both
                                                                                             scripts
``floorplan_row_in_column.awk``         the first two pieces of the lowest row joined        only the row rule fails (1 of 3,649 rows)
                                        across column 0
``floorplan_bad_band.awk``              lane 0's column-1 macro moved up onto lane 1's,      every rule from Columns to Pins fails except Rows, and
                                        lane 2's column-1 macro moved onto its column-0      the pins name ``hclk`` over the band and ``rail_clk``
                                        one, a macro of column 2 turned, one of column 3     off the spine
                                        shifted by 8 nm, a calibration halo cut to 1 um on
                                        the east, a look-ahead halo made soft, a look-ahead
                                        macro turned, a cell in a column gap and one in a
                                        look-ahead halo, column 0's blockage made soft,
                                        ``hclk`` and ``rail_clk`` moved
short core                              the floorplan run with ``CORE_UTILIZATION`` 0.75     H 201.150 um, column slack -8.850 um, and the macro
                                                                                             script stops: cannot hold a column of 5 macros
======================================= ==================================================== ==========================================================

The SLVT share check in the same target still refuses
``tests/cases/slvt_heavy.v`` (share 0.75 against 0.32).

On the 2.1 levels ``make check`` also follows every chain through the
stitched layout (``scripts/scan_order.py``) and holds it to the stitch's
order: band by band from the south, east in even bands and west in odd
ones, in bands of ``SCAN_BAND`` (2.16 um). A chain fails when a link goes
back to an earlier band or turns within a band. The script also counts
the links that change band and sums the Manhattan length of the links.
On the layouts of run ``repairs_2_1`` every chain passes, with 702 of
10,590 links changing band at five lanes and 596 of 8,730 at four. ``make
scan-order-bad`` gives it ten flops in the order that sorting by signed x
alone gives (``tests/cases/scan_order_x.tsv``), which fails at the first
link with exit 1, and the same flops in serpentine order, which pass.
The script follows a chain from each flop's QN net straight to the next
scan input, so it reads the stitched layout only, before port and hold
buffers join the links.

Open points
^^^^^^^^^^^

* A column must lie inside a single blockage. A column covered by
  several abutting blockages would be reported as a miss.
* The stripe test allows 1 nm at each stripe edge for rounding.
* ``floorplan_bad_band.awk`` puts ``hclk`` at x 95 um and ``rail_clk``
  at x 30 um, which suits this floorplan only. On another floorplan the
  case can stop showing its pin misses, and the target then fails.

Scan shift
----------

``make scan-shift`` writes the scan-stitched netlist from the placed DEF with
OpenROAD and simulates it in Verilator with ``scan_mode`` and ``scan_en``
high and ``clk_scan`` at 5 ns. The cell models are generated from the
functions in the ASAP7 Liberty files (the clock gate from its latch table),
and the macros use the models in ``models/``.

Every ``scan_in`` bit gets its own pseudo-random sequence, 128 cycles longer
than the longest chain. A chain passes when its ``scan_out`` repeats its
input exactly L cycles later, where L is the length in the stitch report,
inverted when L is odd because SDFH flops have only a QN output. Inverter
pairs that repair puts on scan links cancel, so only the flop count sets
the parity. For a failing chain the check searches for the lag and polarity
that do match, which tells a cut from a re-routed link. The chain lengths
must also add up to the number of scan flops in the netlist.

The script also traces each chain in the netlist from its ``scan_in`` port
through SI pins, buffers and inverters. A chain fails when the trace does
not end at its own ``scan_out``, when its length or its first or last flop
differs from the stitch report, or when the inverters on its links would
change the parity. The traced order is written to
``build/kettledrum/checks/scan/chains.txt``. On ``lanes5_m2`` the links of a chain
carry 0 to 80 inverters in all, always an even number.

From release 1.3.1 the run also loads known values through the scan
description of the released layout (``build/<design>/views/<design>.scan``,
*Kettledrum integration notes*, Scan test). A chain whose description
differs from the stitch report or the netlist trace in order, length,
masters or parity fails. Every flop of every chain is given a seeded
random value, and the ``scan_in`` bits of the first N cycles, N being the
longest chain, are computed from these values with each flop's
parity_in. After the N-th edge the testbench reads the state register of
every flop in its cell model, and as the shift goes on each value must
reach ``scan_out`` inverted by the flop's parity_out.
``scan_loaded_flops_checked`` counts the loaded flops (every chained
flop) and ``scan_loaded_flops_wrong``, which must be 0, those read or
unloaded wrong. The parities of the link cells are checked only through
the trace and the rule that parity_in XOR parity_out is the chain's
parity. The run holds every chain to the description's shift line
(``clk_scan``, rising edge), but neither it nor the read-back of the
views checks the functional clock of a chain (``domain``).

``checks-bad`` also runs the check on a copy of the description in which
both parities of the first flop of chain 0 are flipped. That leaves the
unload unchanged, so only the read of the loaded flop can find it.

From release 2.0 the run also checks the scan-mode hold of the macros
(``--hold``). Before the first edge the testbench writes a seeded word
into every word of every macro model. After the shift it gives two
``clk_scan`` edges with ``scan_en`` low, lowers ``scan_mode`` with the
clocks low and dumps every word, which must equal what was written.
``scan_hold_words_checked`` counts the words (5,280 at five lanes, 4,224
at four) and ``scan_hold_words_changed`` must be 0. The words are seeded
apart from the chain pattern, so the load is the same with and without the
hold check. Its bad input in ``checks-bad`` is a copy of the netlist made
by ``tests/cases/scan_hold_cut.py``: every gate that ``scan_mode`` reaches
through buffers and inverters and whose output reaches only macro pins
takes that input from its level for ``scan_mode`` low. On the five-lane
2.0 layouts (``a8fa4a4dc869`` and the released ``b54c56145a8f``) that
ties 21 inputs, and 3,964 words change in all 25 macros. The
clock multiplexers reach clock pins and stay as they are. The 1.x levels
have no hold and run without it.

Memory self-test on the routed netlist
--------------------------------------

``make mbist-routed`` runs the self-test fault bench of ``make
mbist-faults`` on the netlist of the release's routed DEF, with cell
models written from the Liberty functions as for the scan shift. Four
cases run side by side: a clean run, a stuck-at-0 bit in a calibration
bank (lane 2, bank 2), a coupling fault in a look-ahead macro (lane 3)
and bit 42 of look-ahead word 9 stuck at 1 (lane 3). The bench starts the test over the bus and reads ``MBIST_STATUS`` and
``MBIST_FAIL`` only, so it needs none of the RTL's hierarchy. A case
passes when done is set and the fail bits equal those of the reference
model, exactly the faulty macro's bit or none. The other fault cases of
``make mbist-faults`` run on the RTL only. The table below is that of the
2.0 layouts. The stuck top bit was added with release 2.1 and passed on
the routed five-lane 2.0 netlist (fail bits 00080000, 25 s).

======== ============ ============ ======== ================= ======
Block    Case         Fail bits    Done     ``clk_core``      Wall
======== ============ ============ ======== ================= ======
five     clean        00000000     1        20,508            21 s
five     bank         00001000     1        20,508            20 s
five     look-ahead   00080000     1        20,508            19 s
four     clean        00000000     1        20,508            12 s
four     bank         00001000     1        20,508            12 s
four     look-ahead   00080000     1        20,508            15 s
======== ============ ============ ======== ================= ======

The cycle count runs from the accepted start to the first bus read that
shows done. ``make mbist-routed-bad`` swaps in a look-ahead model with
its seven fault hooks switched off; the look-ahead case then reads no
fail bit where the reference expects 0x00080000, and the check exits 1
on both blocks. The cell models carry no delays, so the check covers the
logic and its connections, not timing.

First decision-wait register
----------------------------

The data path never sets look-ahead bits [23:20] and [45:40], so only the
self-test reads them, in ``wait_word``. The stuck top bit of the fault
bench (lane 3, word 9, bit 42 at 1) is found only while the register and
the compare keep all 46 bits. ``make mbist-trim-bad`` runs that case on a
copy of the RTL that drops bits [45:40] from the register and the compare,
and the run ends with no fail bit, as a trim proved on function alone
would leave it.

``make wait-word`` counts the flops of ``wait_word`` in every lane of the
synthesized netlist (``scripts/wait_word_flops.py``), and ``make
wait-word-routed`` does the same on the routed netlist. A lane passes with
exactly the bits 0 to 45, one flop each. ``make wait-word-bad`` renames
the flop of bit 42 of the last lane in a copy of the netlist, and the
count fails on that lane alone.

============================ ============ ==========================
Netlist                      Flops        ``wait_word``, each lane
============================ ============ ==========================
2.1 RTL, synthesized, five   10,636       46
2.0 layout, routed, five     11,994       46
============================ ============ ==========================

Local clock gates
-----------------

``make gates`` runs ``tests/gates/gates_tb.sv`` at five and four lanes.
The testbench drives the block at its ports and watches every lane's six
local gates through their hierarchical names. Each lane clock edge is
classed by the values just before it, and a gate has passed the edge when
its output is high just after the lane clock rose.

============= ==========================================================================
Check         Passes when
============= ==========================================================================
run           both self-test gates pass every edge from S+2 to S+20,497 and the stage
              holds the controller's command from before each edge
write         both write-data gates pass the edge that raises ``write_enable`` and
              ``write_data`` then holds the posted word
read          both read-data gates pass the edge at which ``read_table`` is high, and
              ``tbl_rdata`` then equals ``out_word``, which takes the same word at
              that edge. Outside a reset and shift both gates are shut at the edge before
reset         every gate passes every edge in the lane's reset pipeline and every edge
              after the first of a core reset
flush         just before each release of ``rst_core_n``, every self-test register but
              the fail bits is zero, ``write_data`` holds the engine's word and
              ``tbl_rdata`` equals ``out_word``
shift         every gate passes every ``clk_scan`` edge while ``scan_en`` is high
traffic       no gate passes an edge while every lane streams and a table word waits
fail          the lanes' fail bits do not change from done until the next start
lockstep      every output, ``rail_clk`` and the lanes' fail bits equal those of the
              2.0 RTL in every cycle, unknown bits included
============= ==========================================================================

The sequence posts a word into quiet lanes, lets every lane stream with a
second word pending, resets the core under traffic, posts a third word,
reads it back from every lane, runs the self-test with bit 5 of word 10 of lane 3's bank 2
stuck at 1, resets the core again and ends with 40 shift cycles. The
self-test fault models stand in for the macros, so the run leaves a fail
bit to hold. The 2.0 RTL runs beside the block on the same inputs. It is
copied from the frozen 2.0 sources once they match their sha256 list, with
every module renamed, so the check needs no history and runs on a clean
clone. ``make gates-verilator`` runs the same testbench in Verilator.

============ ============== ============ ============ =========== ============= ==============
Lanes        Run edges      Reset edges  Write edges  Read edges  Traffic edges Lockstep points
============ ============== ============ ============ =========== ============= ==============
five         102,480        640          15           5           2,115         50,239
four         81,984         512          12           4           1,692         50,143
============ ============== ============ ============ =========== ============= ==============

Each run takes about 2 s in the simulator and 25 s in Verilator at five
lanes. ``make gates-bad`` runs six copies of the RTL, each of which must
end in exit 1 with misses of its own kind.

============= =================================================== ===================================
Copy          Fault                                               Result
============= =================================================== ===================================
write_late    the write enable register takes ``lane_we``, so the 25 write misses, wrong words read
              write-data gates open one cycle late                back in every lane, 14 lockstep
                                                                  misses
read_late     the read enable register takes ``read_table``, so   10 read misses, unknown words read
              the read-data gates open one cycle late             back in every lane, 14 lockstep
                                                                  misses
test_late     one more register before the self-test gates, so    5 run misses at S+2, 10 reset and
              they open at S+3                                    1 lockstep miss
no_reset      the self-test enable without its reset terms        625 reset and 15 flush misses
read_no_reset the read enable without its reset terms             625 reset misses, 5 flush misses
                                                                  after the run, where ``tbl_rdata``
                                                                  still holds the word read back
no_shift      one write-data gate with its test enable tied low   200 shift misses
============= =================================================== ===================================

Table writes over resets
------------------------

``make table-resets`` runs ``tests/table/table_resets_tb.sv`` at five,
four and two lanes. The testbench drives the block at its ports and also
reads the test word of every lane's copy through the macro model. One
lane, ``LANES/2``, is enabled and streams a sample in every cycle, each
at table address 0x16E (pair 2, point 110) under the reset thresholds,
so that lane never has a transmit-off slot. Every case starts from both
resets and loads an old word at 0x16E and known words at its two
neighbours. Then a new word is posted to 0x16E. It reaches every lane
but the streaming one, and table_busy stays set.

==================== ================================================== ================================================
Case                 Resets after the post                              Passes when
==================== ================================================== ================================================
hresetn, then        ``hresetn`` for 16 ``hclk`` cycles about 100       ``STATUS`` shows table_busy after ``hresetn``.
``rst_core_n``       ``clk_core`` cycles after the post, and            After the core release every ``STATUS`` read
                     ``rst_core_n`` for 40 ``clk_core`` cycles about    that shows table_busy clear finds every copy
                     300 cycles later                                   holding the new word, every lane reads it back,
                                                                        and the streaming lane's branch phases use it
both resets          ``rst_core_n`` asserted, ``hresetn`` for 16        table_busy clears within 40 ``hclk`` cycles of
                     cycles once ``STATUS`` shows core_reset, and       the later release and stays clear, no lane
                     ``rst_core_n`` released 8 ``hclk`` cycles after    takes a table write after that, and every copy
                     ``hresetn``                                        reads the old or the new word
``hresetn`` alone    the word posted into idle lanes and ``hresetn``    every lane reads the new word back
                     asserted at the next ``hclk`` edge
==================== ================================================== ================================================

For the branch phases the streaming lane is enabled again after the
read-back and takes 160 samples at random phases. Each phase pair it
delivers is compared with the reference model's CORDIC, scaling and
interpolation of the sample it took, with the pair that ``rail_code``
showed 8 cycles before and the word its copy must hold. The run exits 2
when it never reaches its case: a copy that misses the loaded word, a
post that is not pending as described, a core in reset after
``hresetn`` alone, or fewer than 80 phase pairs at 0x16E.

On the current RTL every lane count passes. table_busy reads set in the
first three ``STATUS`` reads after the core release and clear from the
fourth, with every copy holding the new word. With both resets it clears
2.9 ``hclk`` cycles after the later release, the streaming lane keeps the
old word and the others hold the new one.

===== ====== ================================== =========================================
Lanes Checks Register file of the current RTL   Register file of commit 37f473f
===== ====== ================================== =========================================
five  1,172  0 misses                           162 misses: 2 busy, 1 readback, 159 phases
four  1,118  0 misses                           162 misses: 2 busy, 1 readback, 159 phases
two   1,010  0 misses                           162 misses: 2 busy, 1 readback, 159 phases
===== ====== ================================== =========================================

``make table-resets-bad`` applies
``tests/cases/table_bus_then_core_reset.patch`` to a copy of the RTL,
which restores the register file of before the repair. There the request
is withdrawn at B9 of ``hresetn`` although the core has engaged the
write, so the core reset clears the engine's only record of it.
table_busy reads clear from the first read after the release while the
streaming lane holds the old word, which it returns in the read-back and
uses in every phase pair. The target passes only when the run exits 1
with busy, readback and phases misses at every lane count and no miss
in the two other cases. Either target takes about 3 s, of which the
three simulations take 1 s.

Clock gate enables
------------------

``make gate-enables`` runs ``tests/gate_enables/gate_enables_tb.sv`` at
five and four lanes. A watch is bound to every ``clock_gate`` instance,
so the list of gates comes from the elaborated design. The run exits 2
unless that list holds exactly the 7*LANES+2 gates by name
(``u_ctrl_gate``, ``u_sm_gate``, the lane gates and each lane's six
local gates).

A change of a gate's enable passes when it falls in the time step of a
rising edge of the gate's clock input. A change in the time step of a
rising edge of the ungated core clock also passes while the gate's clock
input is low. This happens where a lane gate or the control gate is shut
and the gate below it takes its enable from a register on the ungated
clock: the self-test gates at the start of a run, the write-data gates at
a write into an idle lane and ``u_sm_gate`` when a run starts with the
control gate shut on a high tick. The clock input stays low for that
whole cycle, and the enable has the timing of one that changes at the
gate's own edge. Every other change is a miss. The watch waits 1 ps
before it judges, so an edge and a change in one time step count in
either order.

The sequence streams every lane with a table write pending, asserts
``hresetn`` and then ``rst_core_n`` at arbitrary times, and reads the
word back from every lane. Then 64 self-test runs are started, and each
is stopped by ``rst_core_n`` at one of 16 offsets within the ``clk_core``
period, each at least 10 ps from a clock edge and released at another
offset. Each run goes one ``clk_core`` cycle further than the one before,
so every offset meets every phase of the ``clk_sm`` divider. Every other
run also takes an ``hresetn`` of 16 to 20 ``hclk`` cycles at an arbitrary
offset before its core reset. A whole self-test run ends the sequence.
The run also exits 2 when a gate's enable never changed, when no core
reset fell in a run or in a cycle with a high tick, when no ``hresetn``
was applied or when a bus transfer was refused.

===== ===== ============== ============ ===================== ======= ======================
Lanes Gates Enable changes Clock held   ``rst_core_n`` (in a  hresetn Misses, core_ctrl of
                                        run, high tick)               commit 37f473f
===== ===== ============== ============ ===================== ======= ======================
five  37    6,725          671          65 (64, 10)           33      10, all ``u_sm_gate``
four  30    5,775          536          65 (64, 12)           33      12, all ``u_sm_gate``
===== ===== ============== ============ ===================== ======= ======================

On the current RTL no change is missed. ``make gate-enables-bad``
applies ``tests/cases/sm_hold_core_reset.patch`` to a copy of the RTL,
which restores the self-test hold of before the repair, lifted by
``core_reset`` itself. Each core reset that falls in a cycle with a high
tick then raises the enable of ``u_sm_gate`` at the reset time itself,
between 22 and 602 ps after the last ``clk_core`` edge in the misses
listed. The target passes only when the run exits 1 at both lane counts
with misses on ``u_sm_gate`` alone. Either target takes about 3 s.

Clock gate enable sources
-------------------------

``make gate-enable-sources`` reads a gate-level netlist with the Liberty
files of ``LIB_FILES`` (``scripts/gate_enable_sources.py``). For every
clock gate cell it follows the functional enable (ENA) back through
combinational cells to its startpoints. A startpoint passes when it is a
constant, or the output of a flop whose asynchronous set and reset are
tied inactive or absent and whose clock pin traces to the same clock
ports, with the same polarity, as the gate's clock pin. Clocks are
traced back through buffers, inverters, clock gates and the root muxes to
``clk_core``, ``hclk`` and ``clk_scan``. Every gate of the block and every
flop that feeds an enable shows ``clk_core`` and ``clk_scan``, since the
scan clock reaches the same root mux. A port, a latch, a macro output, an
unresolved net, a flop with a live set or reset and a flop on another
clock are misses. The test enable (SE) is listed apart, because the scan
protocol drives it from ``scan_en``.

The query exits 2 when a file is missing, a netlist line cannot be
parsed, a cell is in no Liberty file, no clock gate is found or their
number differs from 7*LANES+2. It reads the synthesized netlist by
default, the netlist written from the release DEF with
``GATE_SOURCES_STAGE=routed`` (the one that ``make equiv-final`` writes)
and any other that ``GATE_SOURCES_NETLIST`` names. The routed netlists
below were written by ``scripts/final_netlist.tcl``, those of commit
37f473f from the 2.1 layouts ``f810def8df53`` and ``d2c1ea51f3fa`` and
those of commit 32a2fc9 from layouts ``755fdff5e604`` and
``412879f85147``.

================================ ============ ===== =========== ======================= =====
Netlist                          sha256       Gates Startpoints Result                  Wall
================================ ============ ===== =========== ======================= =====
five lanes, 37f473f, synthesized f4b9a3acdcfe 37    41          exit 1 on ``u_sm_gate`` 11 s
four lanes, 37f473f, synthesized ed4daac409d3 30    34          exit 1 on ``u_sm_gate`` 9 s
five lanes, 37f473f, routed      12235f4fa926 37    41          exit 1 on ``u_sm_gate`` 11 s
four lanes, 37f473f, routed      d0126561fe50 30    34          exit 1 on ``u_sm_gate`` 11 s
five lanes, 32a2fc9, synthesized bfd7550ec7ba 37    41          exit 0                  10 s
four lanes, 32a2fc9, synthesized 908861da7a93 30    34          exit 0                  7 s
five lanes, 32a2fc9, routed      cec045743281 37    41          exit 0                  13 s
four lanes, 32a2fc9, routed      0287f4a57f89 30    34          exit 0                  10 s
================================ ============ ===== =========== ======================= =====

On the netlists of commit 37f473f the enable of ``u_sm_gate`` reaches
``u_core_ctrl.u_reset_sync.stable``, whose SETN pin is ``rst_core_n``.
On those of commit 32a2fc9 the same place is taken by
``u_core_ctrl.u_ctrl_reset.first``, a flop on the control clock, and
the other four startpoints (``tick``, the self-test request synchronizer,
``running`` and ``done``) are unchanged. Every other gate has one
startpoint, its enable register.

``make gate-enable-sources-bad`` applies
``tests/cases/gate_enable_sm_hold.sed`` to a copy of the synthesized
netlist. It turns ``u_core_ctrl.u_ctrl_reset.first`` into an inverter of
its D input, which is ``core_reset``, so the ``sm_hold`` logic takes the
reset synchronizer's output again. The target passes only when exactly
that instance changed and the query exits 1 with one miss, on
``u_sm_gate``, naming the synchronizer's flop. It did on both current
synthesized netlists in 9 s. The script matches the synthesized
netlist's layout of lines, so the target is meant for that netlist.

Open points
^^^^^^^^^^^

* Both testbenches run zero-delay RTL. They see when an enable changes,
  not the gate's setup and hold in the layout, which the clock report
  times.
* The simulation accepts an enable change at a core clock edge while the
  gate's own clock is held low. An asynchronous change that fell exactly
  on such an edge would pass too. The reset offsets keep 10 ps from every
  edge, and the netlist query refuses the path whatever the timing.
* Scan shift is not run, so the test enable of the gates is seen only in
  the query, which lists it.
* The query follows structure, not function. A startpoint on the right
  clock passes whatever logic joins it to the enable.
* The table testbench checks the branch phases of the streaming lane
  only, at the test word and its two neighbours.

Reset from an unknown state
---------------------------

``make reset-x`` runs the RTL of ``design.json`` with the macro models and
the three kit cells that the RTL instantiates, in four-state mode, so every
flop and memory word starts as X. Both resets are asserted at time zero.
``rst_core_n`` is held for 32 ``clk_core`` cycles and ``hresetn`` for 16
``hclk`` cycles, every lane stays off and the bus stays idle. The run goes
on for 400 ``clk_core`` cycles after the later release.

From the eighth ``clk_core`` edge after assertion, every output bit is
sampled every 50 ps. The bench counts the bits ever seen as X or Z, and
separately those seen from 16 ``clk_core`` edges after the release, once
the synchronizer, the region pipelines and one ``clk_sm`` period have passed.
It also checks the reset values of the interface:

* ``ph_a`` and ``ph_b`` are zero in a lane whose ``ph_valid`` is low;
* ``ph_valid`` stays low with every lane off;
* ``rail_code`` is 7 during the core reset and ``rail_clk`` keeps toggling;
* ``hreadyout`` is high and ``hresp`` OKAY while ``hresetn`` is low.

The bench also checks that ``rail_code`` was X before the first clock edge,
to show that the run started from an unknown state.

``make reset-x-synth`` runs the same bench on the synthesized netlist with
the generated cell models. Both targets take the simulator command from the
make variable ``SIMULATOR``, which belongs with the other tool settings. The
check exits 2 while it is unset.

First table read after each reset
---------------------------------

From release 1.1 ``make reset-x`` also runs a second four-state
testbench (``tests/reset/first_read_tb.sv``, with ``--first-read``). From
an unknown state it releases both resets at their minimum lengths, waits
until the bus sees the core out of reset, and makes a ``TBL_RDATA_LO``
read the first bus access. That read must end with ERROR in two cycles,
and after a ``TBL_ADDR`` write naming lane 0 a second read must end with
OKAY within 12 cycles. The same three transfers follow an ``hresetn``
alone with the core running. ``hreadyout`` and ``hresp`` are sampled
before every ``hclk`` rise from the first release on and must never be
unknown. The run prints ``bus_first_read_misses``,
``bus_table_read_misses`` and ``bus_unknown_response_cycles``, and exits
2 if the run did not start unknown or sampled no cycle.

``make first-read-bad`` runs the same testbench on the 1.0 RTL and
passes only if it fails there. It does: after power-up ``hreadyout`` and
``hresp`` are unknown in the first data cycle and the read ends with
OKAY, and after ``hresetn`` alone the read fetches from the stale staged
lane with OKAY (first-read misses 2, one unknown cycle). On the 1.1 RTL
and on the resynthesized netlist all three figures are 0 over 73 cycles.

Scan and reset results
----------------------

Bad inputs
^^^^^^^^^^

``make checks-bad`` ran on the five-lane layout of ``lanes5_m2`` (placed
DEF sha256 ``34d9a0225ada...``, RTL as of commit ``3f58d42``) and took
324 s.

==================== ====================================================== ===============================
Check                Bad input                                              Result
==================== ====================================================== ===============================
scan-shift           SI of one flop in the middle of the netlist tied low   chain 11 fails, trace breaks
                                                                            after 338 flops
scan-shift           SI nets of a lane 0 flop and a lane 1 flop exchanged   chains 2 and 6 fail, traced to
                                                                            each other's scan_out
reset-x              ``tests/cases/reset_lane_enable.patch``: the active    ``rail_clk`` unknown to the
                     set's ``lane_enable`` loses its reset                  end, settled figure 1
==================== ====================================================== ===============================

The scan faults are made by the script from the good netlist (``--fault cut``
or ``--fault swap``). The patch is applied to a copy of the RTL under
``build/kettledrum/checks``.

On release 1.2 ``make checks-bad`` also cuts the link that leaves the
spare flop of the metal-only change (``--fault cut --cut-after
spare_spine_flop_92``, the used spare of the spare list). It passes only
if the scan shift fails, and on the 1.2 netlist chain 23 fails with its
trace broken after 413 of 520 flops (``FIGURE scan_chains_failing 1``).
The two older cases fail as before, and the whole target took 6 minutes.

Figures
^^^^^^^

The figures are from run ``lanes5_m2`` (final DEF sha256
``636b0f4b5480...``). The scan run used its placed layout (DEF sha256
``34d9a0225ada...``), and the reset runs the RTL as of commit ``3f58d42``
and its synthesized netlist (sha256 ``54e3f9eb9ec4...``).

================================= ===== ===============================
Figure                            Value Note
================================= ===== ===============================
scan_chains_failing               0     24 chains, 15 to 804 flops
scan_flops_shifted                11330 every SDFH flop in the netlist
reset_x_outputs (RTL)             1     ``rail_clk``, 5.4 ns to 25.7 ns
reset_x_outputs_settled (RTL)     0
reset_value_misses (RTL)          0
reset_x_outputs (netlist)         1     ``rail_clk``, 5.4 ns to 25.7 ns
reset_x_outputs_settled (netlist) 0
reset_value_misses (netlist)      0
================================= ===== ===============================

On the 1.2 layout (final DEF sha256 ``13d6a3b136e7...``) the scan shift
runs on the routed netlist. ``scan_chains_failing`` is 0 and
``scan_flops_shifted`` 11,331, with chain 23 at 520 flops and the 214 free
spare flops counted apart. The reset runs of the 1.1 sources and netlist
give the figures above, and the first-read figures are 0.

The scan model took 177 s to build and the shift itself 0.4 s, and the
whole of ``make scan-shift``, with the netlist written from the placed
DEF, took 183 s. The RTL reset run took 6 s and the netlist run 12 s.
``make checks-bad`` builds two scan models and took 324 s.

Before commit ``e24d0f5`` the netlist run left the control clock and
``rail_clk`` unknown to the end. The bus-side table write request had no
power-up value and was held through ``hresetn`` while the core was in
reset, so the engine's ``engaged`` flag turned X after the release. The
request is now withdrawn at the ninth ``hclk`` edge of ``hresetn`` while
the core is in reset (*Kettledrum interface*, Resets, Both resets), and
the netlist run settles like the RTL run.

Open points
^^^^^^^^^^^

* ``reset_x_outputs`` counts ``rail_clk`` in both runs. The ``clk_sm`` phase
  counter has no reset and is realigned only on the reset pipeline's
  transitions. From an unknown start the pipeline shows no clean assertion
  edge, so ``sm_tick`` and with it ``rail_clk`` stay unknown until the
  release realigns the counter at 25.7 ns. A chip starting in any state
  keeps ``rail_clk`` running with an undefined phase, which the interface
  now states, so the check passes on the settled count.
* The stitch report names only the first and last flop of a chain, so an
  exchange of two flops inside one chain is not caught.

Clock report
------------

``make clock-report`` measures the clock tree of the routed layout in
``func`` and ``shift`` at SS and FF. It reads the final DEF, or the one
named by ``CLOCK_DEF``, in a separate OpenROAD run per mode and corner,
because several corners loaded together mix up the latency of a
generated clock. Each run extracts the wires with the platform's RC
rules, reads the SPEF back and only then reads the mode's SDC with
``::clock_tree_built`` set, so the port budgets follow the extracted
tree. Each corner's report, ``build/kettledrum/clock/ss.rpt`` and ``ff.rpt``, holds
both modes.

Every figure uses the late rise arrival with the 5% derate, and its key
carries the corner and unit (``clock_skew_clk_core_ff_ps``). The limits
are the targets of *Kettledrum specification*, Targets.

================================= ======================================================== ======
Figure                            Measured over                                            Limit
================================= ======================================================== ======
``clock_insertion_clk_core``      latest ``clk_core`` register or macro clock pin          380 ps
``clock_insertion_clk_sm``        latest ``clk_sm`` clock pin and the ``rail_clk`` port    450 ps
``clock_insertion_hclk``          latest ``hclk`` clock pin                                none
``clock_insertion_clk_scan``      latest ``clk_scan`` clock pin in ``shift``                none
``clock_skew_<clock>``            latest less earliest sink of the clock                   60 ps
``gate_arrival_spread``           clock pins of the five lane gates and the control gate   25 ps
``gate_enable_setup_slack``       worst setup path into the enable of every regional gate  0 ps
``gate_enable_hold_slack``        worst hold path into the enable of every regional gate   0 ps
``port_register_spread``          largest distance of a port register from the mean of     25 ps
                                  its own clock's port registers
``local_gate_outside_lane``       largest distance by which the registers of a local gate  5 ps
                                  lie outside the range of their lane's other registers
                                  (``local_gate_outside_lane_clk_scan`` in ``shift``)
``local_gate_enable_setup_slack`` worst setup path into the enable of every local gate     0 ps
``local_gate_enable_hold_slack``  worst hold path into the enable of every local gate      0 ps
================================= ======================================================== ======

The gates are found as ``ICG*`` cells, and the report must find exactly
one per lane, the control gate and the divide gate ``u_sm_gate``. The
divide gate is clocked through the control gate, so it is reported but
left out of the spread. For each gate the report also traces the clock
back to the ``clk_core`` pin and lists every cell on the way with its
location and arrival.

Every other ``ICG*`` cell is a local gate (release 2.1). For each one the
report lists, in both modes, its clock arrival, the pin that drives it
and the earliest, mean and latest arrival of the registers below it,
against the other registers of its lane, and it flags a gate whose
registers reach more than 5 ps outside that range. A lane's own range
already holds its skew, so within the bound a local gate adds almost
nothing to the lane's skew or insertion, and 5 ps leaves room for the
wire of a gate whose flops are a little spread. The local-gate figures
appear only on a layout that has local gates.

In ``shift`` every register and macro runs on ``clk_scan``, and the
report gives its insertion and skew over all sinks and per region (each
lane, the bus and the control region). The bus region is told there by
the instance patterns of ``BUS_REGION_PATTERN``, since no register is on
``hclk``. Gates, trunk, enables and port registers are measured in
``func`` only.

Port registers are those in the fan-out of the data inputs and the
fan-in of the outputs. The clock ports, ``scan_mode``, ``scan_en``,
``rst_core_n`` and the scan inputs are left out, because with ``scan_en``
low the scan inputs reach only disabled SI pins. The scan outputs are
kept. Macros are left out, as in the port budgets.

The report exits 2 when a file is missing, an OpenROAD run fails or lasts
over 30 minutes, a line of its data cannot be parsed, a section is empty
or a clock driver has no extracted wires.

``make clock-report-bad`` sources ``tests/cases/clock_slow_lane_gate.tcl``
once the SPEF is read. It puts four ``HB1xp67_ASAP7_75t_R`` buffers in
front of the clock pin of the lane 1 gate, and the target passes only if
the report exits 1 with a failed gate spread at SS in ``func`` and a
failed ``clk_scan`` skew at SS in ``shift``.

The figures below are from the five-lane layout of run ``lanes5_m2``
(final DEF sha256 ``636b0f4b5480...``), whose ``clk_core`` trunk is built
by script. The run took 282 s with four OpenROAD runs of two threads
each. Its reports, ``ss.rpt`` and ``ff.rpt`` in ``build/kettledrum/clock``, hold the
trunk plan, the arrival at each regional gate, insertion and skew per
clock and region, and the enable slacks, and are committed as
``runs/clock_report_ss.txt`` and ``runs/clock_report_ff.txt``, the reports
of the signed-off layout (run ``signoff_lanes5``).

=============================== ======== ========
Figure                          SS       FF
=============================== ======== ========
clk_core insertion              358.4 ps 238.5 ps
clk_core skew                   46.2 ps  35.7 ps
clk_sm insertion (``rail_clk``) 398.1 ps 246.3 ps
clk_sm skew                     8.2 ps   4.4 ps
hclk insertion                  341.9 ps 198.0 ps
hclk skew                       11.7 ps  8.3 ps
Gate arrival spread             5.6 ps   4.9 ps
Gate-enable setup slack         298.8 ps 488.1 ps
Gate-enable hold slack          238.8 ps 132.6 ps
Port-register spread            10.5 ps  6.7 ps
clk_scan insertion (``shift``)  382.6 ps 252.4 ps
clk_scan skew (``shift``)       46.2 ps  35.7 ps
=============================== ======== ========

The layout meets every limit at both corners. The six regional gates
are the ends of the trunk, one branch buffer below its split, and arrive
between 166.8 ps (control) and 172.4 ps (lane 1) at SS. The five lane
gates lie within 0.8 ps of each other. The ``clk_core`` skew of 46.2 ps
comes from lane 1, whose latest sink arrives at 358.4 ps, against
312.2 ps for the earliest sink of the control region. At four lanes the
tree builder's tree (final DEF sha256 ``b37dbbfd631e...``) left the gate
spread at 24.3 ps, 0.7 ps inside the limit, and the scripted trunk gave
15.6 ps (run ``lanes4_trunk_main``).

In ``shift`` the ``clk_scan`` sinks arrive about 25 ps later than the
``clk_core`` sinks at SS, and the bus region about 34 ps later than on
``hclk``, because the clock enters through its port buffer and the scan
inputs of the root muxes. The skew of each region is the same as in
``func`` to 0.1 ps. The sign-off command gave 27.7 ps of ``clk_scan`` skew
at SS by its own measure on the signed-off four-lane layout, and that
figure has not been taken on ``lanes5_m2``.

The bad input was run on the same layout of ``lanes5_m2`` and took
303 s, with the four OpenROAD runs held to two processor cores. The
report exited 1 and the target passed. The report failed the
``clk_core`` insertion, the ``clk_core`` skew, the gate spread, the
port-register spread and the ``clk_scan`` skew at SS, and the same
figures except the insertion at FF. The four buffers put the lane 1
gate at 295.6 ps at SS, against 171.5 ps to 171.8 ps for the other lane
gates.

============================= ========== ============
Figure at SS                  Good       Bad input
============================= ========== ============
clk_core insertion            358.4 ps   486.5 ps
clk_core skew                 46.2 ps    174.2 ps
Gate arrival spread           5.6 ps     128.8 ps
Gate-enable hold slack        238.8 ps   117.4 ps
Port-register spread          10.5 ps    113.3 ps
clk_scan skew (``shift``)     46.2 ps    174.2 ps
============================= ========== ============

Open points
^^^^^^^^^^^

* On the router's own extraction of the same DEF the in-flow clock
  report gives later arrivals (``clk_core`` sinks up to 393.7 ps, the
  lane and control gates from 195.2 ps to 200.5 ps, a spread of 5.3 ps).
  The latest ``clk_core`` arrival differs by 35.3 ps (10%) between the
  two extractions, and we have not found out which is closer.
* The report and the sign-off command measure the ``clk_scan`` skew in
  different ways and agreed within 1 ps at SS on the signed-off
  four-lane layout. Before two delay buffers
  were put ahead of the bus root mux's scan input the sign-off figure
  was 61.8 ps (run ``lanes4_trunk_main``), which the report has not
  measured.
* The macros have typical views only, so their clock pin loads and
  arrivals are estimates.

Local gates
-----------

``make local-gates`` checks where every local clock gate of the routed
layout hangs. It reads the final DEF, or the one named by ``CLOCK_DEF``,
in OpenROAD and follows the clock nets from the clock ports. The
regional gates are found by their instance names (``u_lane_gate`` of
each lane, ``u_ctrl_gate`` and ``u_sm_gate``), and every other ``ICG*``
cell is a local gate. A local gate fails when

* its name places it in no lane,
* its output drives anything but register clock pins, or nothing,
* its clock net is a trunk or branch net, the output of its lane gate or
  of a trunk pad, a net of another lane, of the control region or of
  ``clk_sm``, another clock net outside the gated regions, or no clock
  net at all,
* its clock net in its own lane drives registers itself, or lies above a
  buffer that is no leaf buffer.

A local gate passes only on a net above the leaf buffers of its own lane.
Built with ``LOCAL_GATES``, a layout without any local gate fails too.
The check lists every local gate with its flops, the farthest flop from
it and its clock net, and exits 2 when a file is missing, the OpenROAD
run fails or its data is cut short, or a regional gate is missing.

``make local-gates-bad`` writes a copy of the layout in which
``tests/cases/local_gate_on_branch.tcl`` has moved the first local gate
onto the branch net of its lane gate, and passes only if the check exits
1 on that gate. On the layout of run ``local_gates_2_1`` the check
passed all 20 local gates in 15 s, and on the bad copy it found
``gen_lane[0].u_lane.u_cal_read.u_write_gate_high.u_icg`` on
``branch_0_out`` and exited 1.

Clock slew under the local gate ECO
-----------------------------------

``make local-gate-slew`` holds the five-lane local gate ECO to the
clock slew at TT. It measures the layout that the ECO starts from (the
trunk ECO's DEF) and the released layout, or the one named by
``CLOCK_DEF``, with ``flow/clock_slew.tcl``, one OpenROAD session each,
and compares them with ``flow/clock_slew.py``, which the ECO stage runs
after every routed round too. The session extracts the routes with the
kit's via resistances and reads the typical libraries, as sign-off's
clock check does. The layout tool's own extraction read one such flop
4.5 ps lower than sign-off (run ``local_gate_slew_2_1``).

A gate counts as moved when its cell, its clock net or the cell that
drives that net changed. The check fails when

* a moved gate's worst flop slew rises,
* a moved gate has more flops over the 60 ps limit than before,
* the worst clock slew of the block or its count of pins over the limit
  rises.

It exits 2 when a session fails, a slew file has a line it cannot read,
or the two layouts do not have the same register clock pins. Spare flops
take no clock and are left out, as sign-off leaves them out.

``make local-gate-slew-bad`` compares the same two layouts in reverse,
so that the released layout stands for the one before an ECO, and
passes only if the comparison exits 1 and refuses a gate. On the layout
of run ``local_gate_slew_2_1`` the check passed (75.355 ps at 57
pins before, 70.806 ps at 38 pins after), the reversed pair was refused
on all five moved gates, and the layout of run ``local_gate_eco_2_1``
failed on lane 1's address gate (75.355 to 76.266 ps).

Idle power
----------

*Kettledrum specification*, Targets, limits the standard-cell power with
every lane disabled to 15% of the power at full load. ``make idle-power``
measures both on the routed layout. The netlist is written from the
final DEF without fill, tap and decap cells, so the clock tree buffers,
the clock gates and the repair buffers are all simulated. The bench's
``test=workload`` runs on it in Verilator, with cell models generated
from the Liberty functions and the macro models in ``models/``. The bench
must print ``BENCH PASS``, because the activity of a failed run would not
describe the design.

Every net is dumped for the whole run, and the bench gives two windows as
``FIGURE`` lines:

* busy (``busy_start_ns`` to ``busy_end_ns``), every lane at full load;
* idle (``idle_start_ns`` to ``idle_end_ns``), after every lane has been
  disabled and has drained, so the lane gates are closed.

For each window the script counts the toggles and the high time of every
net. OpenROAD then reads the layout with the TT Liberty files, extracts
parasitics with the platform's RC rules and reads ``constraints/func.sdc``.
Each window's toggle rate and duty cycle are set on the driver of every
net, and power is reported by group. The standard-cell power is the total
less the 25 macros, so it contains the clock tree, the clock gates, the
flops and the logic. ``idle_power_pct`` is the idle standard-cell power as
a share of the busy one.

For a clock net that it does not see as annotated, the timer takes the
clock's own rate, which would keep a closed gate's tree at full activity
in the idle window. The script therefore lists, for each clock gate and
window, the gate output's toggles in the simulation, the rate that the
timer uses and the number of clock pins behind the gate with any
activity. A gate that did not toggle must leave
all of its clock pins quiet, or the check exits 2. It also exits 2 on a
missing input or ``FIGURE`` line, a failed bench, a window without
toggles, fewer than half of the nets traced or a tool error.

``make idle-power-bad`` ties the test enable of every lane gate high
(``tests/cases/power_lane_gates_open.txt``), so the lane clocks keep
running in the idle window. It passes only if the check exits 1.

The run used the five-lane layout of run ``lanes5_m2`` (final DEF sha256
``636b0f4b5480...``), with 66,649 of 66,649 nets traced. The busy window
held 1896 ``clk_core`` cycles and the idle window 599. In the idle window
all seven gates were closed and none of the 11,331 clock pins behind them
carried activity. Only the ``clk_core`` and
``hclk`` trees ahead of the gates kept the clock rate.

============== =========== ============ ========== ========
Window, group  Internal mW Switching mW Leakage mW Total mW
============== =========== ============ ========== ========
busy clock     4.191       6.149        0.018      10.358
busy seq.      25.406      7.513        0.044      32.963
busy comb.     8.375       9.871        0.103      18.349
busy cells     37.971      23.534       0.165      61.669
idle clock     0.288       0.226        0.033      0.546
idle seq.      0.296       0.000        0.045      0.341
idle comb.     0.113       0.036        0.164      0.313
idle cells     0.696       0.262        0.242      1.201
============== =========== ============ ========== ========

The bad input ran on the same layout and took 17 minutes.

=========================== ================ ======================
Figure                      ``lanes5_m2``    Lane gates open
=========================== ================ ======================
``full_load_cell_power_mw`` 61.669           61.669
``idle_cell_power_mw``      1.201            28.140
``idle_power_pct``          1.95 (pass)      45.63 (fail, exit 1)
=========================== ================ ======================

The run took 14 minutes: 32 s to write the netlist, 6.7 minutes to build
the simulation, 1.7 to run it, 1.5 to count the windows and 3.6 for
extraction and the two power reports.

What is estimated
^^^^^^^^^^^^^^^^^

* The simulation has no delays, so glitches are not counted. This lowers
  the busy logic power more than the idle power, so the share is if
  anything overstated.
* The macros have a typical view only. They are left out of the figure
  and shown for reference (116.2 mW busy, and 3.2 mW idle, which is
  leakage alone).
* Power is computed at TT with parasitics from the platform's RC rules,
  which have a single nominal corner.
* Leakage depends on the state, which is taken from the duty cycle of
  each net in the window.

Power breakdown
---------------

``make power-breakdown`` splits the standard-cell power of a sign-off
run by region, unit and kind of cell, and gives every flop the share of
workload cycles in which it loads a new value. It builds nothing and
simulates nothing. It reads what the run left in ``POWER_SIGNOFF``
(by default the level's whole run, ``build/signoff/<block>-<release>``):
the power of each instance at TT on the workload's busy window, the pin
activity that power was computed with, the run's figures and its list
of clock and sequential cells. The release DEF and the cell and macro
LEFs give the masters, the pin directions and the connections. The DEF
must be the one whose sha256 the run's report names. The report and
three tables (``power_groups.csv``, ``registers.csv`` and the per-flop
``flops.csv``) go to ``POWER_BREAKDOWN_DIR``, by default
``$(BUILD_DIR)/power/breakdown``.

Every instance falls in exactly one group of region, unit and kind:

* Flops, macros and the other cells that keep an RTL name take their
  region and unit from it: the lane units under ``gen_lane[k].u_lane``,
  the lane's glue (its reset pipeline and the lane-level flops), the
  control units (``rail_sched``, ``core_ctrl``, ``table_update``,
  ``mbist_ctrl``, and ``resets`` for the core reset synchronizer and the
  control reset pipeline) and the bus units (``regfile``, ``ahb_slave``,
  the ``hclk`` root mux). A name outside this list is unclassified.
* The clock network is traced from the ``clk_core`` and ``hclk`` ports
  through the root muxes, buffers, inverters and gates to the register
  and macro clock pins. Each cell takes the region of the gate above it:
  a lane, the control gate, ``clk_sm`` behind the divide gate, the
  ungated branch below ``branch_ungated``, or the bus. Trunk pads take
  theirs from their names. A buffer that drives a register clock pin is
  a leaf, one that drives only macro clock pins a macro clock buffer,
  and the others are the regional tree. The root muxes, the trunk and
  its branch buffers are the trunk. The ``clk_scan`` buffers up to the
  root muxes are kept apart, since in ``func`` they carry no clock.
* Hold buffers are the timing repair's ``hold<N>`` cells.
* Every other cell made by synthesis or the flow takes the unit that most
  of its loads have. A cell that drives only ports or gate enables takes
  the unit of its drivers.
* Spare cells form a group of their own, and fill and tap cells another.

Sign-off's clock group is exactly the traced clock network, its
sequential group the flops, the spare flops and the macros (whose power
it reports as macro power), and its combinational group the rest. The
script checks that mapping cell by cell.

The load share of a flop is its output's transitions per second over its
clock's frequency (``POWER_CLOCKS``: 1.4 GHz for ``clk_core``, 350 MHz for
``clk_sm``, 400 MHz for ``hclk``), with the clock found by the trace. The
clock-pin power of a flop is the internal energy per clock cycle of flops
of its cell whose output and data never move, times its own clock rate.
A local gate is credited with the clock-pin power of its register in the
cycles in which no bit moves, with the bits taken as independent.

The script exits 1 when an instance is unclassified, when a cell is in
another sign-off group than its kind gives, or when the groups' sums
differ from the instance table's or from sign-off's clock, sequential
and combinational groups by more than 0.0005 mW. It exits 2 on a missing
input, an unparsed line, a DEF other than the run's or a crash.
``make power-breakdown-bad`` renames one lane 0 CORDIC flop into an
unknown unit (``tests/cases/power_unknown_unit.sed``), which must end in
exit 1, and damages one number (``tests/cases/power_damaged_line.sed``),
which must end in exit 2. The 2.0 results are in
``runs/power_baseline_2_0.rst``.

What is estimated
^^^^^^^^^^^^^^^^^

* The activity has no glitches, as in the idle power check.
* A flop that loads an unchanged value counts as holding, so a pipeline
  register at a steady value looks like a gating candidate. Which
  registers have an enable that a local gate can use is read from the
  RTL.
* Top bits that move exactly as often as the top bit are counted as
  copies of it. That is evidence for a trim, not a proof.

Flow gate
---------

``make flow-gate`` judges the routed layout in about six minutes, so
that CI stops on a layout fault before the sign-off run. The driver
``scripts/flow_gate.py`` runs six jobs on the final DEF, three at a
time with four threads each:

* a layout job in OpenROAD for the macros, supplies and routing;
* the router's own checker (``drt::check_drc``) on the same DEF;
* four timing jobs, one per mode and corner, each loading only its
  own corner. Each extracts the wires with the platform's RC rules, reads
  the SPEF back and reads the mode's SDC with ``::clock_tree_built`` set.
  Setup is timed at SS, and hold at SS and FF.

It prints one ``FIGURE`` line per class and the worst slack of each mode,
corner and check.

=========================== ======================================================================
Class                       Counted
=========================== ======================================================================
unconstrained_endpoints     endpoints listed by ``check_setup -unconstrained_endpoints``, and
                            output ports with no timed setup path
sdc_warnings                warnings printed while the SDC is read, such as objects not found
illegal_macros              macros that are unplaced, outside the core, overlapping another
                            instance, rotated, or with a signal pin off the tracks of its layer
unconnected_supply          supply pins not on a supply net of their kind, and supply nets that
                            ``check_power_grid`` does not find in one piece
unrouted_nets               signal nets with two or more pins and no wiring
router_drc                  violations in the router checker's report
negative_slack              endpoints with negative setup slack at SS or hold slack at SS or FF
=========================== ======================================================================

The constraints do not change with the corner, so unconstrained endpoints
and SDC warnings are counted at SS only. A class that is not zero fails
the gate unless ``signoff/pending`` has a row keyed ``gate_<class>``.
Negative slack is waived only by a row of the sign-off slack check
(``kettledrum:slack``). The gate exits 2 when a job fails or runs
past 30 minutes, a figure is missing or a line of the router's report is
not understood.

A few choices are not obvious:

* The source port of a generated clock is not a data endpoint, so
  ``rail_clk`` is left out of the unconstrained count in ``func`` and
  named in the log.
* ``check_setup`` does not list an output port whose delay was removed by
  ``unset_output_delay``, so every output port is also asked for a timed
  path.
* The origin of every macro lies on the 1 nm manufacturing grid in any
  DEF, so the placement grid is taken as the track grid of the pin layer.
  The signal pins of both macros are on M4, and each pin's centre line
  must lie on an M4 track (48 nm pitch). The supply pins are wide stripes
  and are not tested.
* SDC warnings count only what the timer prints. A query with ``-filter``
  that matches nothing is silent, and the functional SDC stops with an
  error of its own where its one such query finds no divide gate.
* Slack comes from OpenROAD's extraction, which gives 10.8 ps more
  worst setup slack in ``func`` at SS than the layout tool's report of
  the same layout (47.9 against 37.1 ps, the latter on ``hclk``), so the
  sign-off slack check stays the reference.

The results below are on the five-lane layout of run ``lanes5_m2``
(final DEF sha256 ``636b0f4b5480...``).

================================ ======== ================================
Figure                           Value    Note
================================ ======== ================================
``gate_unconstrained_endpoints`` 0        ``rail_clk`` left out as a clock
``gate_sdc_warnings``            0
``gate_illegal_macros``          0        25 macros, 3,540 pin shapes
``gate_unconnected_supply``      0        VDD and VSS each in one piece
``gate_unrouted_nets``           0        65,563 routed nets
``gate_router_drc``              0
``gate_negative_slack``          0
``func``, SS, setup              47.9 ps
``func``, SS, hold               21.9 ps
``func``, FF, hold               9.4 ps
``shift``, SS, setup             255.3 ps
``shift``, SS, hold              15.4 ps
``shift``, FF, hold              8.4 ps
================================ ======== ================================

The gate took 380 s. The longest job is the layout check (256 s), and
each timing job took 163 s to 199 s.

``make flow-gate-bad`` runs the gate once for each of four cases and
passes only if every one exits 1 with its classes counted. The DEF edits
are applied to a copy of the final DEF, and the SDC case is appended to a
copy of ``constraints/func.sdc`` in the build folder. The target took
21 minutes on the five-lane layout of ``lanes5_m2`` (final DEF sha256
``636b0f4b5480...``), from 290 s to 331 s a case, and is not part of CI.

============================== ============================================== ========================================
Bad input                      Edit                                           Result
============================== ============================================== ========================================
``gate_unrouted_net.awk``      wiring of the ``hresp`` port net deleted       unrouted_nets 1 (``hresp``)
``gate_macro_off_grid.awk``    lane 2 look-ahead macro moved up by 10 nm      illegal_macros 1 (152 pin shapes off
                                                                              their tracks), router_drc 285
``gate_floating_strap.awk``    a short VDD strap on M9 that no via reaches    unconnected_supply 1 (PSM-0069),
                                                                              router_drc 1
``gate_bad_constraints.sdc``   false path to a missing pin, output delay      sdc_warnings 2, unconstrained_endpoints
                               removed from ``hrdata[0]``, 2450 ps on         1 (``hrdata[0]``), negative_slack 1
                               ``hresp``                                      (-1579.8 ps)
============================== ============================================== ========================================

OpenROAD's DRC checker
^^^^^^^^^^^^^^^^^^^^^^

OpenROAD's own ``drt::check_drc`` reports violations on the final DEF
where the router's checker and the sign-off DRC deck report none. ``make
openroad-drc`` runs it in OpenROAD on the release DEF with the platform's
LEFs (``scripts/openroad_drc.tcl``) and summarizes its report by class,
layer and place (``scripts/openroad_drc.py``). It is a report, not a
gate, and it fails when the report is missing or holds a line that the
summary cannot read, which was seen on a missing report and on an added
line. ``make openroad-drc-trace`` repeats the trace below, and ``make
openroad-drc-bad`` runs the whole layout with two seeded faults.

On the release 1.2 layout (final DEF sha256 ``13d6a3b136e7...``) the
checker took 158 s on four threads and 19.5 GB, and reported 486
markers at 193 places, all on M1 to M6. A place holds one to eight
markers. 392 markers name one net only, 4 a net and a cell, and none a
supply net. The four-lane layout of run ``signoff_pass`` had given 404
markers at 192 places of the same classes.

============================== ==== ==== ==== ==== ==== ==== =====
Class                          M1   M2   M3   M4   M5   M6   Total
============================== ==== ==== ==== ==== ==== ==== =====
End-of-line keep-out (LEF58)   0    49   116  51   12   29   257
Metal spacing                  40   14   26   8    4    4    96
Corner spacing                 0    57   13   5    0    2    77
End-of-line spacing (LEF58)    0    7    12   13   4    4    40
Minimum width                  0    0    0    5    10   1    16
Total                          40   127  167  82   30   40   486
============================== ==== ==== ==== ==== ==== ==== =====

We take them for faults of the checker, not of the layout:

* KLayout's width, space and corner checks on the merged GDS find no
  fault within 30 nm of any marker. Every marker that names one net
  touches one piece of merged metal, so the checker finds a net too close
  to a part of itself that the GDS joins. At the places opened by hand it
  measures from a via enclosure as if the wire beside it were missing
  (on M4, net ``net5966`` at (40.307, 133.632) um, a 2 nm gap between two
  enclosures that the GDS and OpenROAD's own database fill with a 69 nm
  wire). The 16 minimum-width markers are the router's small patches
  beside via ends, merged with their vias in the GDS.
* Every marker lies within 60 nm of a line x or y = 1.995 + 3.99 k um,
  the middle of tiles of seven of the checker's 0.57 um gcells.
* The verdict follows the window that is checked. At 12 places that cover
  every class and the layers M1 to M6, an 8 um window reports every
  marker of the whole run and a 2 um window none.
* The small window does check these rules. A 10 nm patch added on M3,
  8 nm from its neighbour's wire (``tests/cases/drc_m3_patch.awk``), is
  reported there as metal spacing and minimum width, and KLayout finds
  the same two faults in the patched GDS. The lane 2 look-ahead macro
  moved 10 nm off its tracks is reported at its pins. The whole layout
  with both faults gives 776 markers: the 486 of the clean layout, 5 at
  the patch and 285 at the macro.

The cause is not in the flow scripts, so nothing was changed there. The
gate keeps counting the router's checker.

On the derivative's layout (``make openroad-drc BLOCK=kettledrum4``,
final DEF sha256 ``99254dd92bde...``) the checker took 98 s and 17.1 GB
and reported 432 markers at 150 places, of the same five classes on M1
to M6 (250 end-of-line keep-out, 62 metal spacing, 58 corner spacing,
45 end-of-line spacing, 17 minimum width), none on a supply net. The
first two steps of the trace, run by hand with
``scripts/openroad_drc_trace.py`` (``gds`` and ``tiles``), give the same
picture: KLayout finds no fault within 30 nm of any marker, the 363
markers that name one net each touch one piece of merged metal, and all
432 lie on the lines of the seven-gcell tiles. The window steps and the
seeded faults were not run on it, because their points are placed for
the 1.2 DEF.

Open points
^^^^^^^^^^^

* Why the checker loses wires beside via enclosures near its tile lines,
  and why its verdict moves with the window's edges, is not known.
* The end-of-line rules have no second tool, so for the single-net
  end-of-line markers the only evidence is one piece of metal with no
  notch in the GDS. Of the 17 end-of-line keep-out markers that name two
  sources, 14 have a box of zero area, and two were opened by hand and
  show the missing wire. The other 15 were not opened.
* The 40 M1 markers sit at cell pins with V1 enclosures, each one piece
  in the GDS. The cells' LEF pin shapes were not compared with their GDS.
* The seeded faults are placed for the 1.2 DEF, so another layout needs
  new seed points.

Equivalence of the routed netlist
---------------------------------

``make equiv`` proves the synthesized netlist equal to the RTL.
``make equiv-final`` does the same for the last netlist of the flow,
written from the final DEF with OpenROAD (``scripts/final_netlist.tcl``)
and compared with a word-level reference written from the RTL files of
``design.json``. This netlist holds everything that the layout adds after
synthesis: the SDFH scan flops and their stitched chains, the clock
trees, the hold buffers and the port buffers.

Fill, tap, decap and antenna cells have no function and no Liberty view,
so they are deleted before the netlist is written. On the five-lane
layout of run ``lanes5_m2`` (final DEF sha256 ``636b0f4b5480...``) that
removes 294,937 fill cells and 7,932 taps and leaves 59,182 cells and the
25 macros. Of these cells, 11,330 are scan flops.

Registers are matched freely rather than one to one, because synthesis
merges registers that always hold the same value (11,493 in the
reference against 11,357 in the netlist). The claim is that every power-up state of
the netlist behaves like some power-up state of the RTL. The 25 macros
are compared at their pins, so the compare points are the 203 remaining
output bits, 2,030 macro input pins and 21 pins of the seven clock gates.
``clk_core``, ``hclk`` and ``clk_scan`` are all declared as clocks. With
several clocks, glitches on clocks and resets are not looked for, as in
the check of the synthesized netlist.

The scan logic is handled as follows:

* ``scan_en`` is held low, as in functional operation. With it high the
  SDFH flops shift their chains, which the RTL does not contain. The
  shift path is covered by ``make scan-shift``.
* ``scan_mode`` is left free. In the RTL it only selects ``clk_scan`` at
  the two clock roots, and the proof holds for both selections.
* ``scan_out`` (24 bits) is taken off the reference and off a copy of the
  routed netlist, where it becomes an internal wire. The RTL ties it low,
  while in the netlist each bit follows the last flop of its chain.

The SDFH flops have only a QN output, so the chains invert from flop to
flop. This does not reach the comparison, because the chain links are
read only while ``scan_en`` is high.

``make equiv-final-bad`` applies ``tests/cases/equiv_scan_data_swap.sed``
to the netlist copy. It swaps the D and SI nets of the lane 0 flop
``u_phase_out.ph_a[5]``, so with ``scan_en`` low that flop loads its scan
neighbour instead of its data. The target passes only if the check exits
1 and reports a difference. No answer, a refused input or a copy that the
script left unchanged fails the target.

Each run has a wall-clock budget of 1,800 s, and a run without an
answer counts as a failure. The times below are those of the check
itself. On ``lanes5_m2`` the check ran on 8 threads with a peak of
1,665 MB, and the whole of ``make equiv-final``, with the netlist written
and the reference kept from the same RTL, took 89 s. The bad input ran on the same layout, and its row gives the
time of the whole target.

============================ ================ ====================================== ===========
Target                       Layout           Result                                 Wall time
============================ ================ ====================================== ===========
``make equiv-final``         ``636b0f4b5480`` equivalent (exit 0)                    56 s
``make equiv-final-bad``     ``636b0f4b5480`` difference at ``ph_a[5]`` (exit 1)     2 min 39 s
============================ ================ ====================================== ===========

On release 1.2 the flag of the register file sits on a spare flop that
keeps its own instance name, ``spare_spine_flop_92``. The copy of the
routed netlist swaps that name with the flag's,
``u_regfile.table_addr_valid$_SDFFE_PP0P_``, which the old flop carries,
as the spare list gives (``scripts/spare_names.py``). The swap only
guides the pairing, since registers are matched freely and the proof
does not rest on names. Without it the check ended with no answer
(exit 2) after 7 minutes, with 351 registers left unpaired. With it the
1.2 netlist is equivalent to the 1.1 RTL (exit 0) in about a minute,
and ``make equiv-final-bad`` reports the difference at ``ph_a[5]``
(exit 1) as before.

Equivalence in the ``shift`` mode and glitches on the clock and reset
nets are not covered.
