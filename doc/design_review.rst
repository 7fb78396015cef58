Kettledrum design review
========================

The plan was reviewed against the requirements alone, in three passes
that worked ordinary traffic, limits and errors, and the budgets through
the design. Rows 1 to 12 come from those passes. Rows 13 to 18 come from a
second review of the plan, done by reading only, against the ports,
registers and stage edges. Every fix below is carried in *Kettledrum
specification* and *Kettledrum interface*.

The same passes found these sound on the plan's estimates: the 62-cycle
latency sum, the window's completion time, the table word and address
widths, the port budgets, the table read path, the pin counts per edge,
and idle power and IR drop. Bench runs are named by their plusarg, and
layout runs are recorded in ``runs/``. The clock rows name the clock
report of the routed layout (``make clock-report``, *Kettledrum project
checks*, Clock report) on the five-lane layout of run ``lanes5_m2``
(final DEF sha256 ``636b0f4b5480...``). Rows 19 to 23 are the review of
the change to five lanes.

Rows 24 to 28 come from a read of the released 1.0 RTL against the
interface, which worked bus transfers, the handshakes across ``hclk`` and
``clk_core``, resets of one domain, lane enable and disable, and the rail
code timing. It found no wrong data or hang at the ports in ordinary
operation. Row 24 needed an RTL change, which release 1.1 carries as an
ECO. Rows 25 to 28 are cases where the RTL was right and the documents
were not. The same read found these consistent with the documents:
back-to-back transfers, ``hsel`` dropping, non-word ``hsize``, commit and
table handshakes with either reset in mid-transfer, the 12-cycle access
bound, the transmit-off slot rule, the drain condition, the 62-cycle
latency and the rail lead of 8 cycles. Three of its cases had never been
simulated (``hready`` low from another slave, a new transfer in the
second cycle of an ERROR and in the last cycle of a table read), and
``test=tables`` now drives them. Those two transfers reach lines 90 and
91 of ``rtl/ahb_slave.sv``, and line and branch coverage is 100% in run
``signoff_1_1``.

Rows 29 to 33 come from a read of a planned speed grade, with ``clk_core``
at 666 ps and ``clk_sm`` and ``rail_clk`` at 2664 ps, against the
requirements and the release 1.1 project. Row 29 decides it: no speed
grade is planned, and the block is specified at 1.40 GHz only. Rows 30 to
33 are moot without a faster grade and are kept because they hold for any
faster clock.

Rows 34 to 36 come from a read of the plan of the four-lane derivative
``kettledrum4``, the release 1.2 RTL at ``LANES`` = 4 in its own outline,
against the requirements and the whole plan. The same read recomputed and
found sound the outline (core about 30,400 um2, 152.9 x 198.8 um, die
about 31,100 um2, stripes of 49.7 um, column slack 30.8 um), the 62-cycle
latency and the 8-cycle lead, the port and scan widths, the pins per
stripe, the 54 mW of macros for IR drop, the insertion budget and the
cell ceiling of 85,000. The layout gave a die of 30,782 um2, stripes of
49.41 um and a column slack of 29.64 um (run ``kettledrum4_floorplan``).

Rows 37 to 41 come from a read of the plan of release 2.0, the memory
self-test, against the requirements and the whole plan, which worked
cases through it for about ten minutes. Each was fixed in the plan before
the specification was written. The same read recomputed and found sound
the run length of 20,480 operation cycles (14.6 us), the 25 and 20 fail
bits, about 2,150 and 1,800 cells, a five-lane die of about 38,700 um2
(39,300 at twice the cell estimate) within the 39,400 um2 bound, the
compare path (400 to 550 ps of 693), idle power, the gate enables, chains
within their regions and the scan hold at the macro pins.

Rows 42 to 46 come from a read of the plan of release 2.1, the power
recovery, against the requirements and the whole plan, which worked cases
through it for about ten minutes. Each was fixed in the plan before the
RTL was changed. The same read recomputed and found sound the CORDIC trim
arithmetic (``x`` never negative after the fold, ``x[21:20]`` zero at full
scale, about 120 ``y`` bits and 32 ``x`` bits a lane), the local gate
enable setup (about 500 ps by estimate) and hold, gates held open during
reset, the die (about 38,300 um2 by estimate, within 36,800 to 39,400
um2, about 11 um of column slack) and the idle share (about 2.3%). On the
10% power target the named RTL changes give about 5 of the 6.4 mW needed
at five lanes, and the rest must come from hold fixing, leaf sizing and
the power ECO. The read could not show that this falls short.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two CORDIC iterations per stage need an estimated 830 ps in LVT
       and 655 ps in SLVT at SS, against about 650 ps of room. One
       iteration per stage in the old budget gives 67 cycles.
     - critical
     - One iteration per stage (17 stages). The scheduler decides within
       one ``clk_sm`` cycle, so the decision wait shrinks and the total
       is 62 cycles.
     - Synthesis of the CORDIC alone at SS, then placed timing of the
       whole block (``runs/``)
   * - 2
     - Reset with every lane off. The gate enables reset low, so no gated
       flop, divider or ``clk_sm`` flop sees an edge, and ``rail_code``,
       ``rail_clk`` and ``ph_valid`` stay unknown. After a reset in
       traffic 22 or more old words leave the look-ahead as valid samples.
     - critical
     - Every gate is open while its region is in reset. The look-ahead
       valid bits are a ring of 32 resettable flops. ``clk_sm`` logic is
       reset on a ``clk_sm`` edge. The minimum reset length covers the
       synchronizer, the pipelines, two ``clk_sm`` edges and the
       handshakes.
     - Four-state reset simulation from unknown with all lanes off,
       ``test=reset_alone``
   * - 3
     - One reset alone. A synchronized ``hresetn`` release loses a write
       and answers OKAY. ``hresetn`` during a handshake clears the held
       word, which is then written to all copies. Under ``rst_core_n``
       alone a commit waits for the whole core reset and gets OKAY.
     - critical
     - ``hresetn`` is used directly as the synchronous reset of the bus
       region. Held address and data have no reset. The core-reset state
       is synchronized into ``hclk``, so an access that needs the core
       gets ERROR.
     - ``test=reset_sweep``, and ``test=reset_alone`` for an access in
       the first cycle after each reset
   * - 4
     - A lane disabled at full load closes its gate on about 59 valid
       samples. ``ph_valid`` stays high, a table write lets some out, and
       the rail lead becomes 10. On re-enable 32 stale words come out
       first.
     - critical
     - Disable masks ``bb_valid`` and the gate stays open until the lane
       is drained. A transmit-off slot has no valid sample at or ahead of
       the table address register. An enabled lane takes samples from a
       stated edge.
     - ``test=lane_toggle``
   * - 5
     - Under the sustained workload no lane has a slot, a table write
       never ends, ``hreadyout`` stays low and the bus deadlocks, since
       AHB-Lite has no retry. A table read of a streaming lane hangs the
       same way.
     - major
     - Table writes are posted with a busy bit. A write while busy, or a
       read of a lane that is not idle, ends with ERROR. Every access
       ends within 12 ``hclk`` cycles.
     - ``test=tables``
   * - 6
     - The 7-bit point wraps. A magnitude equal to the threshold gives
       point 0, I = Q = -32768 gives point 21, and a threshold raised
       before its reciprocal gives points 128 to 140.
     - major
     - Saturation at point 127 with a sticky flag. Thresholds,
       hysteresis and reciprocals go into a shadow set applied by one
       commit.
     - ``test=saturation``, and ``test=rails`` for a commit in traffic
   * - 7
     - After reset all gates are idle. The first bus write needs the
       core side of the handshake behind the closed control gate and
       never ends.
     - major
     - The request synchronizer and the control gate's wake term run on
       ungated ``clk_core`` (see row 18).
     - ``test=wake``
   * - 8
     - ``clk_sm`` through a divider flop takes 480 to 528 ps of insertion
       against 450 ps.
     - major
     - The divide by 4 is an ICG after the control gate, with no flop or
       mux in the path, about 405 ps.
     - ``make clock-report``: ``clk_sm`` insertion 398.1 ps at SS and
       246.3 ps at FF, both at the ``rail_clk`` port. The latest
       ``clk_sm`` register is at 320.4 ps at SS.
   * - 9
     - The control gate at the trunk's split arrives 60 to 95 ps before
       the lane gates. At five lanes lane 2 sits at the split.
     - major
     - The trunk has ``LANES`` + 1 balanced ends, and the control branch
       and any short branch are padded to the same delay.
     - ``make clock-report``: the six regional gates are the six ends
       of the scripted trunk (``flow/clock_trunk.tcl``) and arrive within
       5.6 ps at SS (166.8 ps to 172.4 ps) and 4.9 ps at FF. The control
       gate is the early one.
   * - 10
     - The fixed 170 x 220 um outline gives 68% utilization at five lanes
       and 55% at four.
     - major
     - The floorplan script computes the outline from the scan netlist
       and ``LANES`` and checks the column height (row 20).
     - CI floorplan check
   * - 11
     - The control region has flops on gated ``clk_core``, ``clk_sm``
       and ungated ``clk_core``, so one chain would cross a clock or a
       gate.
     - major
     - ``SCAN_CHAINS`` is 4 x ``LANES`` + 4.
     - Scan-target check, later the scan shift simulation
   * - 12
     - Lane 0's gate 25 ps early plus 30 ps of skew in the stripe puts
       its input flops 45 ps from the mean, beyond sign-off's 30 ps.
     - minor
     - Port registers of each clock within 25 ps of their mean at SS and
       FF, on leaves of equal depth.
     - ``make clock-report``: port registers within 10.5 ps of their
       clock's mean at SS and 6.7 ps at FF
   * - 13
     - The plan had one engine and three code bits per lane. The lanes
       are branches of one chain with one pair of amplifiers, so a lane
       choosing its own pair scales the others against the wrong rails
       or clips them.
     - major
     - One engine decides once per ``clk_sm`` cycle from the window
       maximum over all lanes and drives a single 3-bit ``rail_code``.
     - ``test=rails``, ``test=workload``
   * - 14
     - The look-ahead macro was read at W+32 with four wait registers,
       which reads and writes one address on the same edge.
     - major
     - The read moves to W+31 with a fifth decision-wait register. The
       36-cycle delay and the 62-cycle latency are unchanged.
     - ``test=workload``
   * - 15
     - A commit at the decision edge could scale a group with the new
       reciprocal after a decision made with the old thresholds.
     - major
     - The scheduler registers the reciprocal with the pair, both from
       the same active set, and the lanes use that register.
     - ``test=rails``
   * - 16
     - A reset during a pending table write could leave the lane copies
       different.
     - major
     - The core engine copies the word when it engages and finishes it
       through ``hresetn``. Over ``rst_core_n`` alone the bus keeps the
       word and request, and the engine rewrites all lanes after the
       release.
     - ``test=reset_sweep``
   * - 17
     - The shadow registers could change while a commit crossed to the
       core.
     - major
     - ``commit_busy`` stays set until the core acknowledges, and a
       shadow write or a second commit while it is set ends with ERROR.
     - ``test=rails``
   * - 18
     - Gate-enable flops, the request synchronizer and the wake term on
       the bare trunk tap clock about 125 ps before the leaves, beyond
       the 60 ps skew limit.
     - major
     - They run on a small ungated branch padded to the regional leaf
       latency, which leaves about 565 ps less clock-to-output and setup
       for an enable.
     - ``make clock-report``: ``clk_core`` skew 46.2 ps at SS over all
       sinks, and every gate enable meets setup and hold against the
       gate's propagated arrival, with at least 298.8 ps of setup and
       238.8 ps of hold slack at SS, and 488.1 ps and 132.6 ps at FF
   * - 19
     - A table read is taken only from a disabled, drained lane, whose
       gate is closed, so its address flops, macro clocks and bank-mux
       flops see no edge. The read never ends, or returns an old word
       with OKAY.
     - critical
     - A gate is also open while a table read is pending for its
       region, until the word is in the held register, and the access
       bound counts the gate's opening. The RTL already did this: the
       read's pending bit is part of the lane's gate enable.
     - ``test=lane_toggle`` (and ``+seed=3``) disables one lane and then
       every lane, waits for the drain, writes one copy and reads it back
       with OKAY (the read's ``hreadyout`` low for 7 ``hclk`` cycles
       against 12). An assertion in ``kettledrum`` holds in every run
       that no calibration macro is enabled while its lane's gate enable
       and ``scan_en`` are low, and fired on a copy whose read stopped
       holding the gate open.
   * - 20
     - Five macros with fixed 2.0 um gaps and 1.0 um edge keep-outs need
       220.0 um against an H of about 220.5 um. A netlist 1.6% smaller
       stops the floorplan.
     - major
     - The height left over, H - 5 x 42.0 um, is shared over the four
       gaps and the two edges, abutment allowed. The script stops only
       below 5 x 42.0 um and prints the slack.
     - Floorplan report on the five-lane scan netlist: H 220.050 um,
       stripe 44.010 um, column slack 10.050 um, 1.675 um a gap
       (``runs/lanes5_floorplan.rst``). ``make check`` holds it, and
       ``make check-bad`` shows a short core stopped and a row left in a
       column refused. Sign-off's goal on the die passes with 38,074 um2
       against the locked window of 36,800 to 39,000 um2.
   * - 21
     - Registers on the trunk taps sit about 170 ps before the leaves,
       so a pair of such a register and a leaf register breaks the 60 ps
       skew limit.
     - major
     - No register hangs on a trunk tap. The enable flops,
       synchronizers and the wake term sit on an ungated branch padded
       to leaf latency.
     - ``make clock-report``: ``clk_core`` skew over every register and
       macro clock pin 46.2 ps at SS and 35.7 ps at FF, which bounds
       every register pair. The clock tree stage stops if a register
       or macro hangs on a trunk or branch net.
   * - 22
     - The lock's ``cells`` of 107,000 times the command's size ratio of
       1.5 gives a bar of 160,500 synthesized cells, above the 110,000
       that fit the machine.
     - minor
     - None. The synthesized count keeps the block within the machine.
     - Sign-off ``size``: 52,969 synthesized cells in every whole run.
   * - 23
     - The budget split (trunk 250 ps, gate 25 ps, regional tree 100 ps)
       does not match the four-lane layout and leaves out the root mux
       and the 5% derate.
     - minor
     - Budgets from the measurement, scaled to the five-lane wire:
       trunk to the gates about 170 ps, gate 25 ps, regional tree at
       most 165 ps, ``clk_core`` within 360 ps, ``clk_sm`` about 420 ps.
     - ``make clock-report`` at SS: gates at 166.8 to 172.4 ps, regions
       at 335.6 to 358.4 ps (the latest register or macro of each),
       ``clk_core`` insertion 358.4 ps and ``clk_sm`` 398.1 ps. At FF the
       gates are at 112.9 to 117.8 ps and ``clk_core`` at 238.5 ps.
   * - 24
     - ``TBL_RDATA_LO`` is read after power-up before ``TBL_ADDR`` has
       been written. The staged lane has no reset, so ``hreadyout`` and
       ``hresp`` are unknown for a cycle in four-state simulation, and
       in silicon the read gets ERROR or fetches from an arbitrary lane.
     - major
     - A flag cleared by ``hresetn`` and set by a ``TBL_ADDR`` write. A
       table read while it is clear ends with ERROR and starts no fetch,
       and the staged word is left alone (*Kettledrum interface*, Table
       access). Release 1.1, by ECO.
     - ``make reset-x`` runs the first table read after power-up and
       after ``hresetn`` alone in four states. On the 1.0 RTL it sees
       ``hreadyout`` and ``hresp`` unknown in the first data cycle and
       OKAY for both reads (``make first-read-bad``). On the 1.1 RTL and
       netlist both reads end with ERROR, and nothing is unknown over 73
       cycles. The bench checks the same in ``test=tables`` and
       ``test=reset_alone``.
   * - 25
     - With a table write pending across ``rst_core_n`` the scheduler
       leaves pair 7 at ``clk_sm`` edge R+7, while every lane is still
       disabled. The interface said ``rail_code`` stays 7 until the
       lanes take samples.
     - major
     - The RTL follows the decision rule. The interface gives the edge:
       R+7 with a write pending, else the edge at which the control gate
       next opens (the first commit's edge).
     - ``test=reset_alone``, ``test=wake`` and ``test=reset_sweep``
       check ``rail_code`` at every ``clk_sm`` edge after a core reset,
       with and without a pending write.
   * - 26
     - A ``COMMIT`` write with neither bit set while commit_busy is set
       got ERROR in one paragraph and OKAY in another. The bench took
       either.
     - minor
     - ERROR, as built, in both places.
     - ``test=tables`` checks ERROR with commit_busy set and OKAY
       without, and ``test=reset_alone`` ERROR during a core reset.
   * - 27
     - A data phase in the first cycle of ``hresetn`` gets OKAY whatever
       the access, which the interface did not say.
     - minor
     - Stated in the interface, with the reason: AHB-Lite holds
       ``hreadyout`` high in reset and the master is reset by the same
       ``hresetn``. A write that would have been accepted takes effect.
     - ``test=reset_alone`` checks a read, accepted and refused writes,
       a ``TBL_ADDR`` write that leaves the flag of row 24 clear, and
       both posts, and ``test=reset_sweep`` meets the cycle four times.
   * - 28
     - The interface gave the eighth ``hclk`` edge of ``hresetn`` for the
       withdrawal of a pending table write (the RTL uses the ninth),
       called ``TBL_RDATA_HI`` the last fetched word (it reads 0 after
       ``hresetn``), and the specification let a disabled lane ignore
       ``bb_valid`` from the next cycle (the RTL uses capture edge E+4).
     - minor
     - The documents follow the RTL, each cycle given once.
     - ``test=reset_sweep`` places the core's sampling of the request
       on either side of the ninth edge, ``test=tables`` and
       ``test=reset_alone`` read ``TBL_RDATA_HI`` as 0, and
       ``test=lane_toggle`` checks the first ignored sample at E+4.
   * - 29
     - The rail lead is 8 ``clk_core`` cycles, which at 714 ps is the
       switches' settling time of 5.712 ns. At 666 ps the 8 cycles are
       5.328 ns, so on every move up the first sample that needs the
       higher pair reaches the amplifiers 384 ps before the rails have
       settled, while the bench and the lead figures (8 and 8) still
       pass. A lead of 9 cycles would break the exact 8 of the
       requirements.
     - critical
     - No speed grade. The lead is fixed in ``clk_core`` cycles, so the
       block is specified at 1.40 GHz, and a faster ``clk_core`` would
       shorten the lead below the settling time.
     - *Kettledrum integration notes*, Clocks
   * - 30
     - The two spare latency cycles (62 of 64) cannot be spent where the
       time is short. The tail from rail scaling to the output register
       must stay exactly 8 stages for the lead, and the 16 CORDIC
       iterations form one path class, so two stages can split at most
       two of them.
     - major
     - Moot. A faster grade would close the CORDIC and the tail with
       synthesis, Vt and placement only.
     - None
   * - 31
     - The reference model fixes the latency at 62 cycles and every stage
       offset, so an added stage fails every bench run (``ph_valid`` low
       where the model expects a sample).
     - major
     - Moot. An added stage needs the interface's stage table changed
       first and the bench derived again from it.
     - None
   * - 32
     - The plan gave 376 ps and 306 ps inside the block on ``bb_*`` and
       ``ph_*`` at 666 ps and left out the 21.5 ps setup uncertainty.
       The ``bb_valid`` path already takes about 355 ps, so it would
       miss by about 1 ps at 666 ps.
     - major
     - Moot at 714 ps, where the worst ``clk_core`` setup slack is
       +46.6 ps (run ``signoff_1_1``).
     - None
   * - 33
     - The locked periods are the longest allowed, so an SDC at any
       period up to 714 ps passes, and the bench takes its period from
       the design file.
     - minor
     - Moot. A faster grade would need limits of its own with the
       shorter periods.
     - None
   * - 34
     - The plan called the derivative's five trunk ends an odd count as
       before, but the five-lane trunk has six. At four lanes the lane
       gates pair off about the middle and the control gate, beside the
       split, has no partner, so by the five-lane rule it would arrive
       early (the plan's estimate was about 50 ps against the 25 ps
       allowed).
     - minor
     - The trunk pairs the lane gates by position and moves the branch
       of a gate without a partner that is more than half a pad early
       beside the nearest fork. Measured, the control gate was 9.9 ps
       early, and 2.4 ps within the lane gates after the move.
     - Run ``kettledrum4_trunk``, and the derivative's clock report at
       SS and FF in both modes (``runs/clock_report_kettledrum4_ss.txt``):
       gate spread 6.8 ps, the control gate's arrival named.
   * - 35
     - The plan let the floorplan put rows into the 6.2 um gaps between
       the column macros. The gaps are hard blockages without north and
       south halos, the floorplan check refuses a row inside a column,
       rows there would put M1 and M2 rails against a macro edge, and
       every gap crosses a stripe boundary, so its rows would mix two
       lanes' gated regions. A rule taken from the slack alone would also
       change the released five-lane floorplan.
     - minor
     - The gaps stay hard blockages, as at five lanes, with about
       13,000 um2 open for 7,000 um2 of cells.
     - ``make check BLOCK=kettledrum4`` (no row inside a column, no cell
       in a keep-out) in run ``kettledrum4_first_route``, and the 1.0 DEF
       rebuilt with its hash in the same run and in ``make signoff``.
   * - 36
     - Spares placed by the flow at placement would, if switched on for
       the five-lane flow too, add about 590 cells to the 1.0 rebuild, so
       the 1.1 ECO and the 1.2 metal-only change would start from another
       layout.
     - risk
     - Spares at placement are switched on by the derivative's settings
       only (``SPARES_AT_PLACE`` in ``kettledrum4/config.mk``).
     - CI's ECO step, which refuses a 1.0 DEF without the released hash,
       and ``make signoff``, which rebuilds 1.0, 1.1 and 1.2 bit for bit
       (run ``signoff_release_1_3``).
   * - 37
     - With the self-test's selects at the D inputs of the look-ahead
       pointer registers, March C- ends with its last write at address 0
       and its last read at 31, so the read pointer is left behind or
       equal to the write pointer. Only ``rst_core_n`` restores them, so
       after a run the latency is 32 or 63 cycles and the rail lead -22
       or 9.
     - critical
     - The self-test reaches the macros through selects between the
       functional registers and the pins, and never writes the pointers
       or the valid ring.
     - Bench run ``test=mbist``: a run, a table reload, every lane
       enabled and samples streamed with latency 62, spread 0 and lead 8.
       An assertion in the top level holds the read pointer at the write
       pointer plus 1 (mod 32) whenever the self-test is idle.
   * - 38
     - Fail bits read raw beside a synchronized done show done with busy
       clear and cleared or stale fail bits for 2 to 3 ``hclk`` cycles
       after a start.
     - major
     - busy, done and the fail bits are ``hclk`` registers. The bus side
       sets busy and clears done and the fail bits when it accepts a
       start, and loads the fail bits on the rising edge of the
       synchronized done level.
     - The fault bench (``make mbist-faults``): in every case a run with
       a fault, then a clean run, with ``MBIST_STATUS`` and
       ``MBIST_FAIL`` read in the 8 ``hclk`` cycles after the second
       start. The crossing is declared
       as data qualified by the done synchronizer in the sign-off
       configuration.
   * - 39
     - A mux level costs 33 to 58 ps at SS with OCV, not 15 ps: ASAP7 has
       no 2:1 mux and its AO22 is 31 to 55 ps at SS before OCV, while the
       table address path from rail scaling had +32.2 ps at four lanes.
     - major
     - The selects sit between the registers and the macro pins, whose
       paths end in a 50 ps setup with several hundred ps in hand, so no
       closed path into a functional register gains a gate. Each
       register-to-pin slack is read in the 1.2 and 1.3 sign-off timing
       before the RTL is written.
     - Run ``macro_pin_slack_1_2_1_3``, and STA at SS in ``func`` on both
       2.0 netlists compared endpoint by endpoint with 1.2 and 1.3 for
       the macro input registers and pins.
   * - 40
     - Moving 2.0 into ``rtl/`` breaks the rebuild of the released levels:
       the 1.0 flow, the 1.1 patch and the 1.3 copy read ``rtl/``, and
       2.0 already holds the 1.1 change, so the patch no longer applies
       and the 1.0 DEF hash fails. Leaving ``rtl/`` at 1.0 with 2.0 in a
       folder of its own was proposed.
     - major
     - ``rtl/`` holds the current design, since that is where a reader
       looks. The 1.0 sources move unchanged into ``releases/1.0`` with a
       committed sha256 list, which make checks before it builds any 1.x
       level, and the 1.x settings name that folder.
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, which
       rebuilds 1.0, 1.1, 1.2 and ``kettledrum4`` 1.3 with their
       released DEF and GDS hashes, and ``make frozen-bad``, which
       refuses a 1.x build with one frozen file altered.
   * - 41
     - One command address for a 1024-word and a 32-word memory: if the
       look-ahead took the low five address bits, "up r0 w1" would write
       its word 0 at address 0 and read it again at address 32 expecting
       0, so every good look-ahead macro would fail.
     - minor
     - The look-ahead takes part only in commands whose address bits
       [9:5] are zero.
     - Bench run ``test=mbist`` (every fail bit clear on fault-free
       models at both lane counts), and the fault runs, in which each
       look-ahead fault sets only its macro's bit.
   * - 42
     - A local gate in place of a trunk pad: a lane's pad feeds its
       regional gate, so a gate there stops all of the lane's 2,030 clock
       pins, the CORDIC too, whenever the self-test flops hold. Removing
       the pad instead moves the lane 29 to 44 ps earlier, which takes the
       gate spread from 10.1 ps to 29 ps or more and the skew to 70 to 85
       ps. A gate added as an extra level puts its flops 32 to 64 ps after
       a lane leaf, past 380 ps behind any leaf later than 348 ps.
     - critical
     - Every trunk pad stays. A local gate is the last clock cell before
       its flops, with its flops alone under it, and takes the place of a
       leaf driver inside its own lane's tree, so no level is added.
       Because the gate cell is slower than the BUFx12f leaves, it may
       hang up to two buffers above a leaf, never on a trunk, branch or
       gate net.
     - ``make local-gates`` on the routed 2.1 layouts and
       ``make local-gates-bad``, which moves a gate onto its lane gate's
       branch net, and the clock report's list of each local gate with
       its flops' arrivals against the lane's other registers (runs
       ``local_gates_2_1``, ``clock_closure_2_1``).
   * - 43
     - Leaf sizing bounded by skew and slew alone: one step down of a
       control-region leaf buffer at 16 fF adds 6 to 12 ps at SS, which
       takes ``clk_core`` insertion from 375.3 ps to 381 to 387 ps, and the
       same step on the ``clk_sm`` leaf of the rail code flops takes 447.0
       ps past 450 ps, with skew still under 60 ps.
     - major
     - Each leaf change is bounded by that leaf's own insertion headroom
       as well, so the control region, the ``clk_sm`` tree and the latest
       lane leaves are never sized.
     - The clock report per region on each 2.1 layout. No leaf sizing
       is in the 2.1 flow yet, so no leaf has been sized.
   * - 44
     - Trimmed guard bits take look-ahead bits out of the self-test: the
       data path never sets look-ahead bits [23:20] and [45:40], so a
       function-only proof drops them from the first decision-wait
       register, where the self-test compares the look-ahead word. Bit 42
       stuck at 1 at address 9 of lane 3's macro then passes a 2.1 run
       that 2.0 fails, and the locked testbench, which has no faulty
       macro, passes both.
     - major
     - Every trim proof must hold in function, in a self-test run and in
       scan capture, and the compare registers (``out_word`` and the first
       decision-wait register) keep their full 64 and 46 bits.
     - ``make cordic-proof`` (2.1 against the 2.0 CORDIC on all 2^32
       inputs, outputs and every stage register) and its bad copies, the
       fault bench case with look-ahead bit 42 stuck at 1 at address 9 of
       lane 3 (``make mbist-faults``, ``make mbist-routed``), and ``make
       wait-word-routed``, which counts 46 flops in each lane's first
       decision-wait register.
   * - 45
     - Chains may not cross a gate: four chains per lane are fixed by the
       ports, and a lane with two write-data gates and two self-test gates
       would need five.
     - minor
     - A chain may pass through a local gate inside its region, because
       ``scan_en`` opens the gate in shift. Chains still keep to one
       region, one clock and one regional gate.
     - ``make check`` (one region, clock and regional gate a chain) and
       ``make scan-shift`` on both 2.1 layouts.
   * - 46
     - The 2.0 rebuild would go through the 2.1 flow: hold fixing, leaf
       sizing, local gates and the power ECO change shared flow steps, so
       the frozen 2.0 sources would give other buffers and DEFs without
       the released hashes b54c56145a8f and 296c1003e599.
     - minor
     - Every 2.1 flow change is switched on by the 2.1 levels' own
       settings, as the derivative's spares were. The 2.0 sources are
       frozen in ``releases/2.0`` with a sha256 list.
     - ``make layout-hash RELEASE=2.0`` for both blocks, in CI after each
       flow change and in the release run, and ``make frozen-bad``, which
       refuses a 2.0 build with one frozen file altered.
