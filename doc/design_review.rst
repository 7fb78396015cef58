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
checks*, Clock report) on the signed-off layout (final DEF sha256
``ed3b8954d0c0...``, run ``signoff_pass``).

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
     - ``make clock-report``: ``clk_sm`` insertion 383.9 ps at SS and
       234.8 ps at FF, both at the ``rail_clk`` port. The latest
       ``clk_sm`` register is at 301.9 ps at SS.
   * - 9
     - The control gate at the trunk's split arrives 60 to 95 ps before
       the lane gates. At five lanes lane 2 sits at the split.
     - major
     - The trunk has ``LANES`` + 1 balanced ends, and the control branch
       and any short branch are padded to the same delay.
     - ``make clock-report``: the five regional gates are the five ends
       of the scripted trunk (``flow/clock_trunk.tcl``) and arrive within
       15.6 ps at SS (137.2 ps to 152.8 ps) and 13.6 ps at FF. The
       control gate is the early one. The router's own extraction of the
       same layout puts them 16.7 ps apart at SS.
   * - 10
     - The fixed 170 x 220 um outline gives 68% utilization at five lanes
       and 55% at four.
     - major
     - The floorplan script computes the outline from the scan netlist
       and ``LANES`` and checks the stripe height.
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
     - ``make clock-report``: port registers within 14.0 ps of their
       clock's mean at SS and 5.5 ps at FF (282 on ``clk_core``, 516 on
       ``hclk`` and 4 on ``clk_sm``)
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
     - ``make clock-report``: ``clk_core`` skew 26.7 ps at SS over all
       sinks, and every gate enable meets setup and hold against the
       gate's propagated arrival, with at least 307.0 ps of setup and
       248.6 ps of hold slack at SS, and 488.3 ps and 131.1 ps at FF
