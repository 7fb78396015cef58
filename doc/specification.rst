Kettledrum specification
========================

Kettledrum is the asymmetric multilevel outphasing controller of one
transmit chain. Its ``LANES`` inputs are the polyphase branches of one
transmit signal, and each lane turns a stream of complex baseband samples
into two 16-bit branch phases for the RF DAC interface. A rail scheduler
picks the supply rail pair of the chain's two amplifiers ahead of the
samples that need it. The block is one flat level, ``kettledrum``, in
ASAP7 at 1.40 GHz (``clk_core`` period 714 ps). The first plan was four
lanes, about 80,000 cells and 20 SRAM macros, with ``LANES`` to be set
from 2 to 5 after trial synthesis. Trial synthesis counted 44,381 cells at
four lanes and 53,329 at five, so ``LANES`` is 5, the count nearest the
estimate, and the block has 25 macros. The sizes below are for five lanes
unless stated otherwise. A four-lane derivative, ``kettledrum4``, serves
chains that need 5.6 GS/s (Four-lane derivative, below).

The ports and registers are specified to the bit and to the cycle in
*Kettledrum interface*, which is the reference for the testbench. This
note gives the structure, the floorplan and the clocking, and derives the
main sizes and margins. Derived figures rest on the plan's estimates,
and those that depend on the typical-only SRAM views stay estimates until
a layout run measures them.

Lane datapath
-------------

A lane takes one sample per ``clk_core`` cycle and has no back-pressure.
An invalid sample travels as a bubble with its valid bit low, so the
latency is fixed by the RTL and is the same in all lanes. The stages
below count from the edge C that captures a sample.

============== ============== ===================================================
Edges          Unit           Work
============== ============== ===================================================
C              ``lane_input`` input capture, flops within 30 um of the west pins
C+1 to C+17    ``cordic_vec`` quadrant fold, then one iteration per stage
C+18 to C+49   ``lookahead``  macro write at W = C+18, read at W+31
C+50 to C+54   ``lookahead``  five decision-wait registers
C+55, C+56     ``rail_scale`` reciprocal product, saturated point and fraction
C+57 to C+59   ``cal_read``   address register, macro read, bank mux register
C+60, C+61     ``cal_interp`` slope products in carry-save, final add
C+62           ``phase_out``  branch phases in the east output register
============== ============== ===================================================

The total is 62 cycles against the limit of 64.

The vectoring CORDIC follows "Implementation and Analysis of a Digital
Signal Synthesis on a Reconfigurable Computing Unit", section 3.3.2. We
run one iteration per stage. Two iterations in one stage (flop, sign
fan-out, XOR and a 21-bit add, twice) were estimated at 830 ps in LVT and
655 ps in SLVT at SS, against about 650 ps of room, and the SLVT share is
capped at 32% of cells. With 17 CORDIC stages the scheduler must decide
within one ``clk_sm`` cycle, and the last eight stages hold both
multipliers, the table read and the branch-phase add. Each multiplier is
split at its carry-save boundary across two stages.

The look-ahead buffer is a ``fakeregfile_32x46`` used as a circular delay
line. A word holds the 20-bit magnitude and the 20-bit phase. The read at
W+31 lands one edge before the same address is written again at W+32, so
no edge reads and writes one address. The valid bits run in a ring of 32
resettable flops beside the macro, because the macro has no reset.

The calibration copy of a lane is 1024 words of 64 bits in four
``fakeram_256x64`` macros. A word holds the outphasing angle, the AM-PM
offset and their two slopes, 16 bits each. The address is the rail pair
(3 bits) and the amplitude point (7 bits), and the pair's top two bits
select the macro, so only one macro of a lane is enabled per read. The
linear interpolation follows section 3.3.3 of the same document, with the
slope stored beside each point, so one single-port read per sample is
enough.

The scaled amplitude saturates at point 127 with fraction 255 and sets a
sticky status bit. A magnitude equal to the pair's threshold, full-scale
I and Q (magnitude 76,312 after the CORDIC gain) and a misprogrammed pair
therefore never wrap to a low point. ``ph_a`` and ``ph_b`` are zero while
``ph_valid`` is low.

CORDIC register widths
~~~~~~~~~~~~~~~~~~~~~~

From release 2.1 each CORDIC stage register holds only the bits that its
values need. Release 2.0 kept x and y in 22 bits and z in 20 bits in
every stage, 1,064 flops a lane after synthesis.

* The fold leaves x non-negative and no iteration lowers it, so x has no
  sign bit. Its largest value is 2^18 at the fold and 610,500 after the
  last iteration, below 2^20, so its two top bits were always zero.
* y falls by about one bit per iteration, from 2^18 at the fold to 42
  in stage 15. Each stage keeps the signed width of its largest value,
  and the dropped top bits were copies of its sign.
* z keeps 20 bits through stage 15, because every low bit carries into
  the bits above it. The last stage stores phase bits [19:4] only.

============ ======== ======== ============ ===========================
Stage        x bits   y bits   Largest x    y range
============ ======== ======== ============ ===========================
0 (fold)     19       20       262,144      -262,144 to 262,144
1            20       19       524,288      -262,144 to 262,136
2            20       19       524,288      -262,144 to 262,132
3            20       18       589,824      -131,072 to 131,061
4            20       17       606,208      -63,297 to 63,297
5            20       17       609,792      -34,919 to 34,919
6            20       16       610,400      -18,482 to 18,482
7            20       15       610,407      -9,530 to 9,530
8            20       14       610,478      -4,765 to 4,765
9            20       13       610,495      -2,383 to 2,382
10           20       12       610,498      -1,192 to 1,191
11           20       11       610,498      -597 to 596
12           20       10       610,498      -300 to 299
13           20       9        610,499      -152 to 151
14           20       8        610,499      -78 to 78
15           20       7        610,500      -42 to 42
16           20       none     610,500      not read
============ ======== ======== ============ ===========================

The last iteration reads only the sign of the stage 15 y, so synthesis
keeps one of its 7 flops, as it kept 7 of 22 in 2.0. It removed the
stage 16 y and the top x bits of stages 15 and 16 in 2.0 already, since
nothing reads them. With 3 x bits at the fold, 2 in each of stages 1 to
14, 118 y bits and 4 phase bits, the widths save 153 flops a lane.

Within the kept widths some bits have the same value for every input.
Synthesis keeps such a register like any other, because the flow keeps
registers by rule, so ``cordic_vec`` wires these bits as constants from
three tables (``XY_ZERO_BITS``, ``Z_FIXED_BITS`` and ``Z_FIXED_VALUE``)
and stores only the rest.

* The fold scales I and Q by 8, so bits [2:0] of x and y are zero at the
  fold and in stage 1, and bits [1:0] in stage 2. From stage 3 on a
  shifted term reaches bit 0.
* z is 0 or 2^19 at the fold, and each iteration adds or subtracts an
  angle. An angle and its negative agree up to the angle's lowest set
  bit, so z is fixed up to the lowest set bit of the angles taken so far.
  From stage 4 on that is bit 0 alone, the parity of the odd angles.

============ ============ ============ =======================================
Stage        x, y zero    z fixed      z value of the fixed bits
============ ============ ============ =======================================
0 (fold)     [2:0]        [18:0]       0
1            [2:0]        [17:0]       0x20000
2            [1:0]        [6:0]        0x40
3            none         [2:0]        0x4
4 to 15      none         [0]          1 in stages 4, 6, 11, 13, 14 and 15
============ ============ ============ =======================================

That saves 75 more flops a lane, 8 of x, 8 of y and 59 of z. No other
stored bit keeps one value over all inputs, as the proof below shows.
The 2.1 column below is the RTL with the widths, the constants and the
six local gates of each lane with their 15 enable flops (Local clock
gates, below).

================================ ========== ============ ==========
Synthesis, five lanes            2.0        widths only  2.1
================================ ========== ============ ==========
CORDIC flops per lane            1,064      911          836
Registers                        11,761     10,996       10,636
Cells                            55,820     49,125       47,584
Clock gates                      7          7            37
Estimated clock margin           6 ps       0 ps         5 ps
================================ ========== ============ ==========

The latest path of the 2.1 estimate runs from a stage 12 y bit to the
stage 13 z, and that of the widths alone from the stage 4 y sign to the
stage 5 x, where 2.0's ran from ``hresetn`` to ``hreadyout``. No 2.1
layout has been timed yet.

``out_phase[3:0]`` is zero at the port of ``cordic_vec``. Those bits went
only into look-ahead bits [23:20], and the decision-wait registers read
bits [19:0] and [39:24] of the word. The first decision-wait register
still takes the whole word for the self-test, whose compare reads only
words that the same run wrote, because March C- writes every address in
M0 before its first read and the select keeps the data path from writing
the macro during the run. The words that the data path writes now hold
zero in [23:20].

We prove the widths and the constants by simulating the RTL on every
input. ``make cordic-proof`` compiles the 2.0 ``cordic_vec`` (renamed
``cordic_vec_2_0`` in a copy) beside the current one with a C++ harness
and feeds all 2^32 pairs of ``in_i`` and ``in_q`` one a cycle. It
compares ``out_valid``, ``active``, ``out_magnitude`` and
``out_phase[19:4]`` 17 edges after capture, with ``out_phase[3:0]`` held
at zero, and at every edge each current stage register, read at full
width with its constant bits in place, against the 2.0 register of the
same stage. An output depends only on its own sample, so equal outputs
for every sample mean equal ports in every cycle. The harness also
records the range of x and y and the bits that never change in each 2.0
stage register. It fails on a stage narrower than its range and on a
stage whose unchanging bits within the kept width are not exactly the
wired ones with their values, so a constant left in a flop fails as well
as a wrong one. This gives both tables above. The proof passed on 2^32
of 2^32 inputs with no output or stage mismatch in 272 s on eight
threads.

``make cordic-proof-bad`` runs three copies of ``cordic_vec``, each of
which must fail the proof:

============ ================================================= ==========================================
Copy         Fault                                             Result
============ ================================================= ==========================================
narrow       the fold's y in 19 bits, which wraps only on      32,768 inputs mismatch at the outputs and
             y = +2^18 (``in_q`` = -32768, negative ``in_i``)  in all 16 stages, stage 0 too narrow
constant     stage 4's z bit 0 wired as 0 instead of 1         535,967,278 inputs mismatch at the outputs,
                                                               every input in stages 4 to 15, stage 4's
                                                               wired value differs from the one found
stored       x and y bit 2 stored at the fold                  no mismatch, but stage 0 keeps bits [2:0]
                                                               fixed against [1:0] wired
============ ================================================= ==========================================

Each run takes about 4.5 minutes on eight threads.

In a self-test run the CORDIC reaches the look-ahead macro only through
the functional write, which the select blocks, so every fail bit is that
of 2.0. In scan capture the dropped and constant flops do not exist,
and the chains can load a stage register with a value that function
never gives, so the proof says nothing about capture. Scan patterns must be generated
for the 2.1 netlist, and those of 2.0 do not apply to it.

Rail scheduler and control
--------------------------

All lanes feed one pair of amplifiers, so ``rail_sched`` runs a single
decision engine on ``clk_sm`` and drives one 3-bit ``rail_code``. A group
is the four samples of a lane written to the look-ahead in one ``clk_sm``
period, and each lane keeps the largest magnitude of its current group.
At ``clk_sm`` edge E the scheduler takes the group maxima of all lanes,
forms the window maximum over the last eight groups of all lanes (writes
E-32 to E-1) and compares it with the eight thresholds under hysteresis.

* A move up is taken at once.
* A move down needs the window maximum below the lower pair's threshold
  by the hysteresis margin.
* The decision is registered at E+4 together with the reciprocal of the
  chosen pair, and the lanes scale with that registered value.

The lanes must not read the reciprocal from the active set directly. A
commit landing on the decision edge would otherwise scale a group with
the new reciprocal after a decision made with the old thresholds.

At E+4 the first sample written at E-32 sits in the last decision-wait
register. It enters rail scaling on the next edge, eight stages before its
phases leave, so the rail code leads its samples' phases by 8 cycles. The
pair changes at most once per ``clk_sm`` cycle, and no sample is scaled
against a pair whose threshold is below its magnitude.

Thresholds, hysteresis, reciprocals and lane enables are loaded over the
bus into a shadow set. A commit copies the whole set into the active set
at one ``clk_sm`` edge, so a threshold never runs with the reciprocal of
another setting. ``commit_busy`` stays set until the core acknowledges,
and a shadow write or any write of ``COMMIT`` while it is set ends with
ERROR.

The lane enables of a commit applied at ``clk_sm`` edge E take effect at
capture edge E+4. A lane that the commit enables takes samples from E+4,
and a lane that it disables ignores ``bb_valid`` from E+4. The gate of a
disabled lane stays open until the lane is drained (valid bits clear,
group maximum zero) and no table access is pending for it. Samples
already taken leave normally.

The table-update engine (``table_update``) writes a posted 64-bit word
into each lane's copy, in a transmit-off slot of that lane. A slot is
a cycle in which no valid sample is in any register from the capture
register up to and including the table address register. Under continuous traffic the word simply stays pending,
and no bus transfer waits on the lanes. A table read names one lane and
needs that lane idle.

The bus slave (``ahb_slave``) and the register file run on ``hclk``. Only
the commit, the posted table word and the table read cross to
``clk_core``, each through a request and acknowledge handshake with held
data that has no reset. Status and the core-reset state come back
through synchronizers. Every access
ends within 12 ``hclk`` cycles.

Memories
--------

============================ ====================== ======== ===== =============== =====================================
Use                          Macro                  Per lane Total Size (um)       Notes
============================ ====================== ======== ===== =============== =====================================
Calibration copy             ``fakeram_256x64``     4        20    16.72 x 42.00   single port, pins on the west edge
Look-ahead                   ``fakeregfile_32x46``  1        5     6.08 x 16.80    two ports, project behavioural model
============================ ====================== ======== ===== =============== =====================================

Each macro sits behind a wrapper (``cal_ram``, ``lookahead_ram``). Both
have typical views only, so the constraints derate them by 10% and any
figure that rests on them is an estimate. For IR drop a 256x64 macro
counts 3.0 mW and a 32x46 macro 1.5 mW.

Memory self-test
----------------

Release 2.0 adds a memory built-in self-test, so that chip test can check
every macro at speed with a known algorithm and read one result per
macro. Scan reaches none of the macros, and before 2.0 the calibration
copies could be tested only over the AHB table port and the look-ahead
macros only through the data path. The algorithm, the registers and the
outcomes are in *Kettledrum interface*, Memory self-test. This section
gives the structure.

============== ============================ =============================================================
Unit           Place and clock              Work
============== ============================ =============================================================
``mbist_ctrl`` control region, control gate steps March C-, one command a cycle to every lane
``mbist_lane`` each lane, lane gate         command stage, macro commands, expected word, compare, fail bits
``cal_ram``    each bank                    select between function and self-test at the pins, scan hold
``lookahead``  each lane                    select at the pins, scan hold, full word in the first wait register
``regfile``    bus region, ``hclk``         start, busy, done and fail registers, done synchronizer
``core_ctrl``  control region               start synchronizer, gate enables, ``clk_sm`` hold
============== ============================ =============================================================

Controller
~~~~~~~~~~

``mbist_ctrl`` has three states. It leaves IDLE at the first control
clock edge S at which the synchronized start request is high and
``scan_mode`` is low, spends exactly 20,496 cycles in RUN and enters DONE
at edge S+20,496. It returns to IDLE when it sees the request low. Its
done level is the DONE state, and it holds the lanes' fail bits unchanged
from done until the next start. A 15-bit step counter i orders the run,
and at edge S+i the command register takes command i:

================ =================================================
Step i           Command
================ =================================================
0 to 3           clear the fail bits, select self-test
4 to 20,483      operation i-4 of the run, select self-test
20,484 to 20,489 none, select self-test (last compares drain)
20,490 to 20,495 none, select function
================ =================================================

A command is an operation code (none, clear, read, write), the 10-bit
address a, the background g and the data polarity (D0 or D1), and the
select, 15 bits in all. Operation k of a background follows from the
element table of the interface: k = a in M0, 1024 + 2a (read) and
1025 + 2a (write) in M1, 3072 + 2a and 3073 + 2a in M2, the same with
1023 - a in place of a from 5120 in M3 and from 7168 in M4, and 9216 + a
in M5. The checkerboard background takes operations 10,240 to 20,479.

The run level (RUN state) holds every lane gate open. The control gate is
held open by the synchronized request and by every state but IDLE, and
the ``clk_sm`` tick is held low under the same two conditions outside a
core reset, so ``rail_code`` holds through the run and ``rail_clk`` runs
through a core reset as before. The request is synchronized by two
flops on ungated ``clk_core``, beside those of the commit and table
requests.

Lane side
~~~~~~~~~

Commands cross from the control spine to each lane through a command
stage register in the lane's region, and a second register stage beside
the lane's macros decodes them: a chip enable per bank from a[9:8], the
write enable, the bank address, the look-ahead write and read enables
and address (when a[9:5] = 0), the select, and the write word. The write
word is two bits, the value of the even and of the odd bit positions,
since every background word alternates or is solid. The same two bits and
the read's bank travel two more stages as the expected word, to the edge
at which the read data is registered.

================ ============================================================
Edge             Work for operation k (command step k+4)
================ ============================================================
S+k+4            controller command register
S+k+5            lane command stage
S+k+6            macro command registers beside the macros
S+k+7            macro read or write
S+k+8            ``out_word`` behind the bank mux, first decision-wait register
S+k+9            sticky fail bit of the macro read
================ ============================================================

The lane gates open at edge S+2, so the lanes see the clear commands of
steps 1 to 3 and every operation. The compare takes the word in the
registers that already take the macro output in function: ``out_word``
of ``cal_read``, so the bank mux and its wiring are tested with the banks,
and the first decision-wait register of ``lookahead``. That register
takes the whole 46-bit word in 2.0. The 10 bits that the data path never
reads ([23:20] and [45:40]) feed only the compare. A compare is a 64-bit
and a 46-bit exclusive OR with the expected word and an OR reduction, one
cycle from register to fail flop.

The select sits in each wrapper between the functional input registers
and the macro pins. The functional registers and the paths into them are
unchanged, and the self-test never writes the look-ahead pointers or the
valid ring, so their one-address offset survives a run. In scan mode an
AND cell in the wrapper holds the enables low after the select.

Bus side
~~~~~~~~

``regfile`` keeps the start request, busy, done and the fail bits as
``hclk`` registers. None of them is reset by ``hresetn``. Each cycle in
which the synchronized core reset status is high clears them, which also
sets them at power-up, when both resets are asserted. The core's done
level is taken by two flops on ``hclk`` and one more flop gives its rising
edge, at which the fail bits are loaded. The fail bits cross as data
qualified by that edge: the core holds them from its done until the next
start, which the bus side cannot accept before the done level has fallen.
busy is set by an accepted start and kept while the request is up or the
synchronized done level is high, so it clears only after the four-phase
handshake has closed.

Size and timing
~~~~~~~~~~~~~~~

The estimate was about 400 cells for the controller and 350 per lane (the
compare of 110 bits, the selects at the pins, the command stages), 2,200
at five lanes and 1,800 at four, about 4% of the logic. Synthesis gave
2,630 cells more than the 1.1 netlist at five lanes and 2,334 more than
the 1.3 netlist at four (runs ``mbist5_first_route`` and
``mbist4_first_route``). The selects alone take one cell per macro pin
bit, about 350 per lane. The five-lane die
goal's upper bound of 39,400 um2 leaves room for about 4,300 cells more
than release 1.2 at 62% utilization, which is the change's area budget.

ASAP7 has no 2:1 mux cell, so a select is an AO22 or similar, 33 to
58 ps at SS with OCV, and the scan hold adds one level on the enables.
Both sit only on the paths from a register to a macro pin, which end in
the macro's setup of about 50 ps. The slack of each such path in the 1.2
and 1.3 sign-off timing is recorded before the RTL change (run
``macro_pin_slack_1_2_1_3``). Every class has at least 148 ps left after
a 58 ps select but one: the look-ahead read enable, which is the valid
ring's 32-to-1 read, had 82.7 ps (1.2) and 90.9 ps (1.3). There the
select and the scan hold must cost one level together, so the wrapper
forms two static terms from the select and ``scan_mode`` and the read
enable is one AO22 of the functional and the self-test enable with them.
The hold buffers that the router put before that pin (53 to 109 ps at SS)
give part of the level back. The compare path is estimated at 400 to
550 ps at SS of the 693 ps left after uncertainty.

Clocks, resets and modes
------------------------

============= ====================================================== ======= ===================================
Clock         Source                                                 Period  Domain
============= ====================================================== ======= ===================================
``clk_core``  port, from the chip PLL at the southwest corner        714 ps  lanes, table update, gate enables
``clk_sm``    ``clk_core`` through the control gate and a divide ICG 2856 ps rail scheduler, rail code flops
``rail_clk``  ``clk_sm`` forwarded to its port                       2856 ps reference of ``rail_code``
``hclk``      port, fabric clock, asynchronous                       2500 ps bus slave, register file
``clk_scan``  port                                                   5000 ps all flops in scan shift
============= ====================================================== ======= ===================================

* There are ``LANES`` + 1 regional gates (``clock_gate``), one per lane
  and one for the control region. A lane gate is open while its lane is
  enabled or not drained, and the control gate while any lane is enabled
  or not drained, or a commit, table access or self-test is pending. A
  gate is also open while a write is pending for its region and while its
  region is in reset, so a synchronous reset always sees clock edges. Each lane has
  six local gates below its own (Local clock gates, below).
* The divide by 4 is an ICG after the control gate, enabled one cycle in
  four by a two-bit counter. No flop or mux sits in the ``clk_sm`` path,
  and ``rail_clk`` is high for half a ``clk_core`` period.
* In scan mode a ``clock_mux`` at the ``clk_core`` root and one at the
  ``hclk`` root select ``clk_scan``. ``scan_en`` is the test enable of
  all gates, including the divide ICG.

``rst_core_n`` is asserted asynchronously and released through a
synchronizer on ungated ``clk_core``. It reaches the flops as a
synchronous reset through a short pipeline per region, and the
``clk_sm`` logic takes it on a ``clk_sm`` edge. ``hresetn`` is already
released on an ``hclk`` edge by the fabric, so it is timed as a bus input
and used directly as the synchronous reset of the bus region. Apart from
the reset synchronizers no flop has an asynchronous reset, because no
ASAP7 scan flop has one.

The minimum lengths are 32 ``clk_core`` cycles for ``rst_core_n`` and 16
``hclk`` cycles for ``hresetn``. A reset of one domain alone behaves as
stated in *Kettledrum interface*, section Resets. Two cases need care in
the RTL.

* A table write that the core engine has engaged is copied into the
  engine and finished through ``hresetn``, and ``table_busy`` afterwards
  shows the engine's state.
* Over ``rst_core_n`` alone the bus side keeps the word and the request,
  and the engine rewrites all lanes after the release, so the lane
  copies cannot differ.

The modes are ``func`` (the main mode) and ``shift``.

Power at full load
------------------

Release 2.1 lowers the standard-cell power of both blocks and leaves
every cycle at the ports as in 2.0. The figure is the sum of sign-off's
clock, sequential and combinational groups on ``test=workload`` at TT,
and each block's configuration bounds it at 90% of its 2.0 layout's sum
(64.233 mW at five lanes and 51.686 mW at four, run
``power_baseline_2_0``). About three quarters of the block's power is in
the macros, which already do one bank read and one look-ahead write and
read per lane and sample, so the standard cells are the lever, and among
them the flops: a holding scan flop's clock pin draws 1.22 fJ a cycle,
1.7 uW at 1.40 GHz.

Two RTL changes do the work. The CORDIC keeps only the register bits that
its values need and wires the bits that never change (CORDIC register
widths), which removes 228 flops a lane and narrows the adders. Six
local clock gates a lane stop the clock of the self-test flops outside a
run and of the table write and read data outside a table access (Local
clock gates). The scan chains, which run band by band through each
region, keep the wire on the flops' outputs short. On the 2.1 layouts of
record the sum is 20.1% under 2.0 at five lanes and 19.2% at four (runs
``local_gate_slew_2_1`` and ``repairs_2_1``).

The following are not changed:

* Macro activity. Each sample needs its bank read and its look-ahead
  write and read, and the macros are enabled only then.
* Multi-bit flops. The kit's multi-bit flops have no scan version, and
  every flop is in a chain.
* Threshold voltage. Leakage is 3.4 mW of the 64.2 mW at TT, and the
  SLVT share is bounded at 32% of the cells.
* Clock frequency and supply voltage, which the requirements fix.
* The control region and the ``clk_sm`` tree, which get no local gate
  (What is not gated).

Local clock gates
-----------------

Release 2.1 stops the clock of the lane registers that hold in almost
every workload cycle. Each lane has six local gates below its regional
gate, each a ``clock_gate`` whose cell is ``u_icg`` and which drives one
group of flops directly, so that the layout can put it in place of one
leaf buffer. The three enables of a lane, ``test_gate_enable[l]``,
``write_gate_enable[l]`` and ``read_gate_enable[l]`` of ``u_core_ctrl``,
are registers on ungated ``clk_core`` beside the regional gate enables,
and ``scan_en`` is the test enable of every gate. In the workload the
gates stop the clock of 187 flops a lane, 935 at five lanes and 748 at
four.

=============================================== ===== ============================== ===============================================
Gate, in ``gen_lane[l].u_lane``                 Flops Enable                         Registers
=============================================== ===== ============================== ===============================================
``u_mbist_lane.u_test_gate_address``            30    ``test_gate_enable[l]``        ``stage``, ``bank_address``, ``bank``,
                                                                                     ``lookahead_address``
``u_mbist_lane.u_test_gate_control``            29    ``test_gate_enable[l]``        ``test_select``, ``bank_enable``,
                                                                                     ``bank_write_enable``, the look-ahead enables,
                                                                                     the write, expected and compare bits, ``fail``
``u_cal_read.u_write_gate_low``                 32    ``write_gate_enable[l]``       ``write_data_low``, table word bits [31:0]
``u_cal_read.u_write_gate_high``                32    ``write_gate_enable[l]``       ``write_data_high``, table word bits [63:32]
``u_cal_read.u_read_gate_low``                  32    ``read_gate_enable[l]``        ``read_data_low``, ``tbl_rdata`` bits [31:0]
``u_cal_read.u_read_gate_high``                 32    ``read_gate_enable[l]``        ``read_data_high``, ``tbl_rdata`` bits [63:32]
=============================================== ===== ============================== ===============================================

The self-test flops are split into two gates of 30 and 29, since one
leaf takes about 32 flops. The write data is split by half word because
every bit goes to all four banks, in both channels, and the ``wd_in``
pins of a half word lie within 9 um of each other on every bank. The
read data is split by half word too, which keeps each gate to one leaf.

Enables
~~~~~~~

All three enables repeat the regional gate's reset terms: ``core_reset``
and the lane's reset pipeline (``rst_early`` or ``rst_out`` of
``u_lane_reset``). The self-test enable adds the run level. The write
enable adds ``write_start[l]`` of ``table_update``, which is the value
that ``lane_we[l]`` takes at the next edge. The read enable adds the
lane's ``tbl_read_start``, which is ``address_read`` of ``cal_read``, the
value that ``read_table`` takes at the next lane edge.

===================== ============================================= ======================================
Enable                Set at                                        Edges passed
===================== ============================================= ======================================
``test_gate_enable``  S+1, one cycle after the run level rises at S S+2 to S+20,497
``write_gate_enable`` the control edge T that raises ``lane_we[l]`` T+1 only, where ``write_enable`` rises
``read_gate_enable``  A+1, the edge that raises ``read_table``      A+2 only, where ``read_table`` is high
                      (A takes ``lane_re[l]`` into the lane)
all three             one edge after ``core_reset`` rises           the regional gate's reset edges
===================== ============================================= ======================================

A run therefore sees exactly the lane edges of 2.0, since a start needs
every lane idle and no lane gate passes S+1. The command stage takes
command 1 at S+2 and command 20,496 at S+20,497, so the macro command
registers end the run with the select off. The fail bits hold from done
until the next start with their clock stopped. A table write loads
``write_data`` at T+1 and the macro writes it at T+2. A table read, a
pending write in a lane that never goes quiet and a self-test run leave
the write-data gates shut, since self-test writes come through the test
path. A table read addresses the macro at A, which reads at A+1, and
``tbl_rdata`` takes the word at A+2. The engine takes it at A+3, the one
cycle in which ``tbl_rvalid`` is high. The lane gate passes all of these
edges, because the read keeps ``access_pending[l]`` high until A+3.
Table writes and self-test runs leave the read-data gates shut.

None of this changes what the ports or the bus see in any cycle. In 2.0
the self-test registers took only idle commands outside a run and a
reset, which neither select nor enable a macro, ``write_data`` reached a
macro only at a table write, and the engine read ``tbl_rdata`` only
while ``tbl_rvalid`` was high, right after the edge that loaded it.

Resets and scan
~~~~~~~~~~~~~~~

None of the gated flops has a reset. In a core reset every local gate
passes every edge that the regional gate passes for the reset, so the
controller's reset command (all zero) flushes the stage and every
self-test register except ``fail`` to zero, ``write_data`` takes the
engine's word and ``tbl_rdata`` the word that ``out_word`` takes. In 2.0
``tbl_rdata`` kept its word through a reset, which no read can see,
since every read loads it anew. The fail bits keep their value through a
reset as in 2.0.

In shift ``scan_en`` opens every local gate, so the gated flops shift on
every edge. A lane's scan chains may pass through its local gates, and
still keep to one region, one clock and one regional gate. In capture
the gated flops hold unless their enable is high, as the flops behind a
closed regional gate do.

What is not gated
~~~~~~~~~~~~~~~~~

No local gate sits in the control region or on the ``clk_sm`` tree,
because their leaves set the insertion at SS (``clk_core`` 375.3 ps
against 380 ps, ``clk_sm`` at ``rail_clk`` 447.0 ps against 450 ps). The
rest of a lane (input capture, CORDIC, look-ahead pointers and wait
registers, scaling, table address, ``out_word``, interpolation, output)
loads on every cycle of traffic and stays on the regional gate alone.
``out_word`` and ``wait_word`` keep their 64 and 46 flops, because the
self-test compares the macro words there.

Ports
-----

The full port list is in *Kettledrum interface*, section Ports. The pin
counts below are for five lanes.

====== =============================================================== ============ ============== =====
Edge   Ports                                                           Clock        Budget         Pins
====== =============================================================== ============ ============== =====
West   ``bb_i``, ``bb_q``, ``bb_valid``, lane l in its stripe          ``clk_core`` 290 ps input   165
East   ``ph_a``, ``ph_b``, ``ph_valid``, lane l in its stripe          ``clk_core`` 360 ps output  165
South  ``rail_code[2:0]`` and ``rail_clk``, below the control spine    ``rail_clk`` 1.3 ns output  4
South  ``clk_core``, ``rst_core_n`` and ``clk_scan``, at the west end                              3
North  AHB-Lite with ``hclk`` and ``hresetn``, west of the band        ``hclk``     1.1 ns each    92
North  ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``           ``clk_scan`` 2.0 ns each    50
====== =============================================================== ============ ============== =====

Budgets count from the mean clock arrival at the port registers, and the
``rail_code`` budget from ``rail_clk`` at its pin. Inputs are driven by
``BUFx2_ASAP7_75t_R``, clocks by ``BUFx4_ASAP7_75t_R``, and each output
carries 5 fF. ``SCAN_CHAINS`` is 4 x ``LANES`` + 4 (four per lane, and
one each for the control region on gated ``clk_core``, on ``clk_sm`` and
on ungated ``clk_core``, and one for the bus region). No chain crosses a
region, a clock or a gate.

Floorplan
---------

We size the core for 62% starting utilization, counting standard cells
after scan replacement plus macros, in a rectangle 1.3 high by 1 wide.
The floorplan script computes the area from the scan netlist and
``LANES``, so the outline follows the netlist. On the five-lane scan
netlist (run ``lanes5_first_place``):

* cells 8,645 um2 after scan, macros 5 x 2,911 = 14,556 um2
* core area A = 23,201 / 0.62, rounded to whole rows and sites
* core 169.290 x 220.050 um, die 171.342 x 222.210 um (38,074 um2)

Lanes are horizontal stripes, lane 0 at the south, each H / ``LANES``
(44.0 um) high. A calibration macro is 42.0 um high, so a stripe cannot
hold one with a 2 um halo above and below. The calibration band is
therefore built as four full-height columns, each with one macro of every
lane, one in each stripe. The height left over, H - 5 x 42.0 um, is shared
evenly over the four gaps between the macros and the two core edges. The
macros have no pins on their north and south edges, so they may abut.

======================= ============ =========================================
Figure                  Five lanes   Rule
======================= ============ =========================================
Core height H           220.050 um   from 62% at 1.3:1
Stripe                  44.010 um    H / ``LANES``
Column slack            10.050 um    H - 5 x 42.0 um, at least 0
Gap and edge            1.675 um     slack / (``LANES`` + 1)
======================= ============ =========================================

Each column with its two side halos is a hard placement blockage over the
full core height, and its rows are cut, so no cell, tap or filler lands
in a gap. The calibration macros keep their 2 um halo on the west and east
edges only, where the pins and the channels are. The script prints H, the
stripe and the column slack and stops only if the slack is negative.

Data flows west to east inside a stripe.

* Input capture, the CORDIC, the look-ahead macro with its delay flops
  and rail scaling are placed from the west edge.
* The control spine runs the full height west of the band. It holds the
  scheduler at mid height, the table-update engine, the divider, the
  reset synchronizers and the gate-enable flops. The rail code flops and
  the ``rail_clk`` driver sit at its south end above their pins, and the
  bus region at its north end. Every bus and scan pin stands over the
  spine or the west region, none over a macro column.
* The band holds the columns as two facing pairs (MY, channel, R0), so
  the pins of every macro face a 12 um channel with the address,
  write-data and bank-mux flops of that pair. The pairs meet on their
  pinless edges, two halos apart.
* Interpolation, branch phases and the output flops are placed east of
  the band, with the output flops at the east edge. The macros block M1
  to M4 only, so the lane's wires to the east cross the band on M5 to M7.

Macros are placed by a script that finds them by query and computes their
positions from ``LANES`` and the die. Signals route on M1 to M7.

Clock trunk
-----------

The ``clk_core`` pin is at the southwest corner, so the farthest register
at the northeast corner is W + H = 389 um away. The trunk takes most of
the insertion budget. It is built by script from placed SLVT buffers on
M6 and M7 with double width and double spacing, runs from the pin to the
die centre and splits into a balanced tree whose ``LANES`` + 1 ends, six
at five lanes, are the regional gates at their regions' centroids. The
control branch and the odd lane's branch are padded to the same delay.
The tree builder makes only the regional trees below the gates and the
``clk_sm``, ``hclk`` and ungated trees. Macro clock pins are balanced with
the flops of their region.

The budget at SS is taken from the four-lane layout (gates at 152 ps,
leaves at 319 ps, root mux and 5% derate included) and scaled to the
five-lane wire.

================================ ============ ============
Segment                          ``clk_core`` ``clk_sm``
================================ ============ ============
Root mux and trunk to the gates  170 ps       170 ps
Regional gate                    25 ps        25 ps
Divide ICG                                    25 ps
Tree below, at most              165 ps       200 ps
Insertion, at most               360 ps       420 ps
Limit                            380 ps       450 ps
================================ ============ ============

Gate arrivals must stay within 25 ps of each other and each clock's skew
within 60 ps. The port registers of each clock stay within 25 ps of their
mean at SS and FF, on leaves of equal depth in every lane.

As built
~~~~~~~~

The trunk is placed by ``flow/clock_trunk.tcl`` in the clock tree stage.
The root mux sits beside the ``clk_core`` pin and drives only a
``BUFx16f`` SLVT next to it. Buffers of the same cell follow every 90 um
up to the die centre, where the trunk splits. Lanes 0 and 1 share one
branch buffer, lanes 2 and 3 another, and lane 4, the control gate and
the ungated branch have one each, so every gate is one buffer below the
split. Trunk and branch nets carry a rule of double width and double
spacing and are routed on M6 and M7. The mux is sized to ``AO22x2`` and
the gates to ``ICGx4``, both SLVT.

Each gate stands at the centroid of its region's registers, with its
enable flop and the inverter after it beside the gate. The divide gate of
``clk_sm`` is clocked from the control gate's output. Each region is
padded with ``BUFx2`` SLVT cells between its gate and the root of its
tree, up to the latest region's mean register arrival, so the gates keep
the trunk's balance. The ungated registers (enable flops, synchronizers,
wake term) have a padded branch of their own, and ``hclk`` is padded to
the same target, because in shift ``clk_scan`` runs through both root
muxes.

Two details keep the figures within the limits at five lanes.

* ``clk_scan`` is carried by its own port buffer to the core mux and by
  trunk buffers to the bus mux, which stands at the centroid of the bus
  registers. The padding measures the latest arrival over both modes,
  and the placement's own buffers on ``clk_scan`` had made the shift mode
  set it (``runs/lanes5_first_route.rst``).
* Each macro clock pin hangs on a ``BUFx12f`` of its own, fed from the net
  above the nearest leaf buffer, one macro to such a net
  (``runs/lanes5_trunk.rst``).

On the signed-off layout (run ``lanes5_m2``) the gates see ``clk_core`` at
167 to 172 ps and the registers and macro clock pins at 312 to 358 ps at
SS, so the trunk took the budget's 170 ps and the regional trees stayed
within it. The figures are in the clock report (``make clock-report``,
``runs/clock_report_ss.txt``).

The gate-enable flops, the request synchronizer and the wake term of the
control gate must run while the gates are closed, so they sit on the
padded ungated branch at the regional leaf latency. An enable launched
there at about 340 ps reaches a gate whose next edge comes at about
175 + 714 ps, which leaves more than 400 ps after clock-to-output and the
ICG's enable setup. The gate's hold check is against the edge about
165 ps before launch, so hold has a large margin. No register hangs on a
trunk or branch net.

Local gates
~~~~~~~~~~~

From release 2.1 each lane has local gates (``clock_gate``) behind its
lane gate. A local gate is the last clock cell before its flops, which
hang on its output alone, so it adds no level to the lane's tree. With
``LOCAL_GATES`` set, the clock tree stage takes every local gate off its
clock net before the tree builder runs and hangs it afterwards at the
centroid of its flops (``flow/local_gates.tcl``). It tries every net of
the lane's tree up to two buffers above a leaf within 30 um of the
nearest such net, each ``ICG`` cell of the list, and for each net its
driver as built or swapped for a stronger buffer, and keeps the choice
that brings the gate's flops and the lane's other sinks closest together.
The estimates put a gate whose flops spread over 40 um or more up to
16 ps later against its lane than the extracted routes do, so on the
five-lane block a stage after routing (``flow/local_gate_eco.tcl``)
measures every gate on the extracted routes and hangs each gate that
lies more than 4 ps outside its lane's range again, on the same choices
(run ``local_gate_eco_2_1``). A resized gate that fits where it stands
stays there, and no choice may raise the worst clock slew at TT at its
gate's flops, as sign-off measures it (run ``local_gate_slew_2_1``). The gate cell is slower than the lane's BUFx12f leaf buffers, so a gate
on a net directly above the leaves put its flops up to 30 ps after the
rest of the lane (run ``clock_closure_2_1``). No local gate stands in the
control region or on the ``clk_sm`` tree. The trunk ECO counts a local
gate's flops with its lane, and the scan chains of a lane pass through
its local gates. A gate drives its flops without a leaf buffer, so the
flops farthest from it see up to 70.8 ps of clock slew at TT on the
five-lane layout, over the 60 ps limit, which is still open (run
``local_gate_slew_2_1``).

Timing budgets
--------------

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. The
table gives the room left at SS after the external delay and the setup
uncertainty.

============================= ========== ============ =========== ===========================
Path                          Period     Ext. delay   Left        Must hold
============================= ========== ============ =========== ===========================
``bb_*`` to capture flop      714 ps     290 ps       403 ps      input wire, flop setup
flop to ``ph_*``              714 ps     360 ps       333 ps      clock-to-output, wire
flop to ``rail_code``         2856 ps    1300 ps      1470 ps     clock-to-output, wire
bus input to flop             2500 ps    1100 ps      1325 ps     decode, flop setup
flop to bus output            2500 ps    1100 ps      1325 ps     read mux, wire
scan ports in ``shift``       5000 ps    2000 ps      2850 ps     wire, flop setup
============================= ========== ============ =========== ===========================

A path from a bus input straight to a bus output would have only 225 ps,
so ``hrdata``, ``hreadyout`` and ``hresp`` are decoded from flops. The one
exception is ``hresetn``, which forces ``hreadyout`` high and ``hresp``
low in the same cycle so that the slave answers OKAY in every cycle of a
bus reset. That path is timed like any other bus input to bus output path
and had 182 ps of slack at placement (run ``lanes5_first_place``, with
20 ps of margin kept in hand).

The table read closes between registers on consecutive edges. The macro's
typical access time of 218 ps becomes 240 ps with the 10% derating, so
the path from the macro's clock through the bank mux into its register
has 714 - 21 - 240 = 453 ps, or about 430 ps after flop setup, for the
route from the macro pins, the four-way mux and the wire. The address side
has about 640 ps less the hold buffers at the macro inputs, whose 50 ps
hold requirement becomes 55 ps with derating. These figures are estimates
because they rest on the typical views.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps over the whole core,
straps over the macros that reach their M4 supply pins, and M7, M8 and M9
top straps. The M9 straps are the block's supply pins. Static drop is
limited to 2% per rail at TT, which is 14 mV of 0.70 V, counted from the
block's pins.

* The macros count 20 x 3.0 + 5 x 1.5 = 67.5 mW, about 96 mA at 0.70 V.
* A lane's macros count 13.5 mW, of which 12.0 mW sits in one stripe of
  the calibration band, 3.0 mW in each column.
* The standard cells draw about 48 mW at full load on the workload's
  activity at four lanes, and about a quarter more at five (idle power
  script, *Kettledrum project checks*).

The look-ahead macros turned out to be the weak points, because each one
draws 1.5 mW through eleven short M4 bars per net on a 6.08 um wide
outline. As built:

* M5 straps at 2.7 um and M6 straps at 5.4 um over the core, so every
  rail that ends at a macro halo reaches a via within 2.7 um;
* a macro grid over each look-ahead macro with M6 straps at 2.7 um and M5
  straps at 1.08 um, one of each net at the macro's centre;
* M7 and M9 pairs at a 10 um pitch, placed on either side of the
  look-ahead macros' centre column, and M8 pairs at the lane pitch, placed
  so that one crosses the middle of every look-ahead macro;
* a macro grid with M5 straps at 2.7 um over the calibration RAMs, which
  crosses the M4 supply bars of every macro in a column and joins the
  core's M6 straps above it.

The strap positions are computed from the macro locations, so they follow
``LANES``. The derivation and the solver's segment currents are in
``runs/ir_top_straps.rst`` and ``runs/ir_rail_straps.rst``.

Changes after release
---------------------

A fix after a release keeps the signed-off layout. The released sources
stay as they are, so that ``make`` rebuilds the released database bit for
bit, and the RTL and test changes of the next release are patches in
``eco/`` that ``make`` applies to a copy. The ECO stage
(``flow/eco.tcl``, ``make eco``) starts only from a base layout whose
final DEF has the released hash. It takes from the resynthesized netlist
the fan-in cones of the registers and outputs whose function changed,
locks every released cell, places the new cells in free sites, removes
the gates that are left driving nothing, reroutes only the touched nets
and repairs timing only where a path now fails. A later fix that only
rewires spare cells takes the metal-only path of the same stage
(*Kettledrum integration notes*, Changes after release).

Release 1.2 is such a change. It moves the one register that 1.1 added
onto a spare scan flop of the spine and links it into the bus chain, so
that the flag and the cone that 1.1 rebuilt are reached by scan. The
command file (``eco/flag_scan.tcl``, ``make eco-metal``) starts only from
the released 1.1 layout, changes metal and vias only and leaves the RTL
as it is.

The changed points are found by comparison, not by hand. Every register
whose fan-in cone reaches a new register, or whose cone inputs differ
from the released netlist's, and every output is a candidate. For each
candidate the released and the resynthesized cone, with registers matched
by name, are handed to an SMT solver, and a point that is not proved
equal counts as changed. Synthesis restructures logic far from the
change, so the released cones themselves cannot be compared by shape.

Spare cells
~~~~~~~~~~~

The ECO stage places spare cells with every functional change, 1% of the
logic cells, for later metal-only fixes. The regions are found from the
macro blockages: the west region in one part a lane stripe, the control
spine, each channel of the calibration band and the east strip. Each
region gets spares in proportion to its logic cells, in clusters of eight
on a lattice over the region, so that every part of it has some near.
The mix follows the design's own use of each function, counted on the
routed 1.0 layout (59,161 logic cells):

============= ================ ========= ======== =======
Function      Spare cell       Design    Share    Spares
============= ================ ========= ======== =======
Inverter      ``INVx1``        12,721    41.0%    243
Scan flop     ``SDFHx1``       11,330    36.5%    215
Buffer        ``BUFx2``        4,490     14.5%    86
NOR2          ``NOR2x1``       1,221     3.9%     24
NAND2         ``NAND2x1``      632       2.0%     11
AO22          ``AO22x1``       335       1.1%     10
OA22          ``OA22x2``       286       0.9%     9
============= ================ ========= ======== =======

Each region gets at least one of every function. The kit has no
multiplexer cell, so a spare multiplexer is an AO22 with a spare
inverter on its select, as the design's own clock muxes are. Every input
of a spare is tied low, one ``TIELOx1`` to every four spares, and the
outputs are open. The combinational spares and the ties are dont_touch.
The flops are left free so that a later tree build can take them, and
their clock pins are tied low until a fix uses them, which keeps them out
of the scan chains.

================= ========================================== =============== =======
Region            Extent                                     Logic cells     Spares
================= ========================================== =============== =======
West, each lane   x 1.03 to 42.55 um, the lane's stripe      5,237 to 6,630  53 to 67
Spine             x 42.55 to 58.55 um                        14,092          142
Channel 0         x 79.27 to 87.27 um                        4,776           49
Channel 1         x 128.71 to 136.71 um                      6,817           69
East              x 157.43 to 170.32 um                      4,087           43
================= ========================================== =============== =======

The counts are those of the ECO of release 1.1 (run ``eco_1_1``), 592
spares and 160 ties.

Release 1.2 put one spare to use. ``spare_spine_flop_92`` holds the
table-address flag of the register file and sits in the bus scan chain,
and the flag's old ``DFFHQNx1``
(``u_regfile.table_addr_valid$_SDFFE_PP0P_``) is a spare from then on,
with its inputs on a tie net, its clock pin tied low and its output open
(run ``eco_1_2``). After 1.2 the block has 592 spare cells, 214 of the
flops ``SDFHx1`` and one ``DFFHQNx1``, and the 160 ties. A metal-only
change writes the spares that remain, the one in use and the register
whose function it holds, to ``spare_cells.rpt`` in its stage folder, and
the scan and floorplan checks read that list.

Four-lane derivative
--------------------

The SoC carries four controllers, one per transmit chain, and each chain
needs 5.6 GS/s, which is four lanes at 1.40 GHz. In the five-lane block
the fifth lane would never be enabled there, and it costs about 7,300 um2
of die in each instance. The derivative ``kettledrum4`` is the same
design at ``LANES`` = 4 in its own outline, laid out from the frozen RTL
by the same flow and scripts. It is release 1.3. The five-lane block
stays at its 1.2 layout, and ``make`` still rebuilds 1.0, 1.1 and 1.2 bit
for bit.

Its sources are a copy of the 1.2 sources with one more patch,
``kettledrum4/rtl.patch``, which renames the top module and sets its
``LANES`` default to 4. Every name below the top stays as it is, so both
blocks' views can sit in one chip library, and the ID register reads
4 lanes. ``kettledrum4/tests.patch`` changes only the lane count and the
top's name in the testbench and in the project's own benches.
``make BLOCK=kettledrum4`` builds the copy and runs the flow, the checks
and the views on it.

The ports are those of the block at ``LANES`` = 4: ``bb_i``, ``bb_q``,
``ph_a`` and ``ph_b`` are 64 bits wide, ``bb_valid`` and ``ph_valid``
4 bits, and ``scan_in`` and ``scan_out`` 20 bits for 20 chains. Clocks,
modes, budgets, the 62-cycle latency and the 8-cycle rail lead are those
of the five-lane block.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the derivative gave 42,194 cells, 9,334 of them
registers, with 16 ``fakeram_256x64`` and 4 ``fakeregfile_32x46``
macros (run ``kettledrum4_floorplan``). The floorplan script applies the
five-lane rule to that netlist:

* cells 6,957 um2 after scan, macros 16 x 702.2 + 4 x 102.1 = 11,644 um2
* core area A = 18,601 / 0.62 = 30,002 um2, rounded to whole rows in
  each of the four stripes and to whole sites
* core 152.010 x 197.640 um, die 154.062 x 199.800 um (30,782 um2)

The sign-off configuration ``signoff/kettledrum4.toml`` holds the die to
29,850 to 31,700 um2, 3% either way.

======================= ============ ============ ==========================
Figure                  Four lanes   Five lanes   Rule
======================= ============ ============ ==========================
Core height H           197.640 um   220.050 um   from 62% at 1.3:1
Stripe                  49.410 um    44.010 um    H / ``LANES``
Column slack            29.640 um    10.050 um    H - ``LANES`` x 42.0 um
Gap and edge            5.928 um     1.675 um     slack / (``LANES`` + 1)
======================= ============ ============ ==========================

The band is four full-height columns of four macros, one in each stripe,
and the spine, the bus region, the pin sides and the data flow are as at
five lanes. The gaps between the column macros stay inside the columns'
hard blockages with their rows cut, as at five lanes. Rows in a 5.9 um
gap would put M1 and M2 rails against a macro edge, with the halos back
only about 2 um would be left, and every gap crosses a stripe boundary,
so its rows would mix two lanes' gated regions. The open area is about
13,000 um2 for 7,000 um2 of cells.

Clock trunk
~~~~~~~~~~~

The die is 17 um narrower and 22 um lower than the five-lane one, so the
farthest register is about 350 um of wire from the ``clk_core`` pin. The
trunk has five ends. The lane gates stand at about 26, 60, 137 and
171 um height and pair off by position, (0, 1) and (2, 3), each pair on
one buffer midway between its gates, so the two forks lie 75 um from the
split on either side of the die centre. The control gate stands 13 um
from the split and has no partner. The trunk script measures each gate's
arrival once the trees are built, and a gate without a partner that is
more than half a pad (7.5 ps) ahead of the latest gate has its branch
buffer moved beside the nearest fork, so that its clock runs the pairs'
trunk wire and back. At four lanes that moves the control gate's branch
58 um and brings the gate from 9.9 ps ahead of the latest lane gate to
within their spread (run ``kettledrum4_trunk``). The divide gate hangs on
the control gate's output and moves with it. At five lanes the control
gate is 5.6 ps ahead and keeps its branch.

Spare cells
~~~~~~~~~~~

The derivative's place stage places spares with the logic, by the rules
and mix of the ECO stage (``flow/spares.tcl``), so that later fixes of
``kettledrum4`` can be metal-only from its first layout. They are
switched on by the derivative's settings only (``SPARES_AT_PLACE`` in
``kettledrum4/config.mk``), so the five-lane flow places none and its 1.0
layout keeps the hash that the ECO stage checks. On the routed layout
there are 450 spares and 116 ties in eight regions (four west lane
stripes, the spine, two band channels and the east strip), 187 of the
spares ``SDFHx1`` flops, which stay outside the 20 chains with their
clock pins tied low.

Size
----

The first estimate was about 14,500 cells per lane (CORDIC 8,000,
interpolation 2,500, scaling 1,500, look-ahead and table interface 2,000,
output 500), 6,000 for the scheduler and 6,500 for control, bus and
registers, about 71,000 at four lanes before repair. Trial synthesis
counted 44,381 cells at four lanes and 53,329 at five. A lane is about
8,950 cells, mainly because the CORDIC came out far smaller, and the
scheduler, control, bus and registers take about 8,600. ``LANES`` is set
within 2 to 5 to come nearest to the estimate of 80,000, which gives five
lanes, about 53,000 synthesized cells and 25 macros, with hold and clock
buffers on top. The outline follows from that count.

Targets
-------

================================== ============================ =========================================
Target                             Limit                        Checked by
================================== ============================ =========================================
Samples per lane per cycle         1.0                          testbench, ``test=workload``
Latency                            at most 64 cycles, equal     testbench
Rail code lead                     8 cycles                     testbench, ``test=rails``
Setup, hold                        SS setup, SS and FF hold     sign-off, both modes
``clk_core`` insertion, skew       380 ps, 60 ps                clock report
``clk_sm`` insertion               450 ps                       clock report
Gate arrival spread                25 ps                        clock report
Gate-enable setup and hold         positive slack               clock report
Idle power, all lanes gated        15% of full load             power script on workload activity
SLVT share                         32% of cells                 project script on the netlist
Starting utilization               62% at 1.3:1                 CI floorplan check
Static IR drop                     2% per rail                  sign-off
================================== ============================ =========================================

The measured figures are in the README's table of targets, each with the
run that gave it.
