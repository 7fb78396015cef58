Kettledrum interface
====================

Kettledrum turns ``LANES`` streams of complex baseband samples into two
16-bit branch phases per sample for the RF DAC interface, and drives one
3-bit rail code for the two amplifiers of the transmit chain. This note
specifies what is seen at the ports and in the registers. It is the
reference for the testbench and the reference model. Cycle numbers count
``clk_core`` rising edges.

Parameters
----------

================= =========== ===============================================
Parameter         Value       Meaning
================= =========== ===============================================
``LANES``         5           lanes, 2 to 5
``SCAN_CHAINS``   4*LANES+4   scan chains
================= =========== ===============================================

Ports
-----

============== === =========== ============ ================================================================
Port           Dir Width       Clock        Function
============== === =========== ============ ================================================================
``clk_core``   in  1                        core clock, 714 ps
``rst_core_n`` in  1                        core reset, asserted low, asynchronous assertion
``bb_i``       in  16*LANES    ``clk_core`` in-phase sample of lane l in bits [16l+15:16l], two's complement
``bb_q``       in  16*LANES    ``clk_core`` quadrature sample, same layout
``bb_valid``   in  LANES       ``clk_core`` sample valid, one bit per lane
``ph_a``       out 16*LANES    ``clk_core`` branch phase A of lane l, binary angle
``ph_b``       out 16*LANES    ``clk_core`` branch phase B of lane l, binary angle
``ph_valid``   out LANES       ``clk_core`` phase valid, one bit per lane
``rail_code``  out 3           ``rail_clk`` rail pair of the two amplifiers
``rail_clk``   out 1                        forwarded ``clk_sm``
``hclk``       in  1                        bus clock, 2.5 ns, asynchronous to ``clk_core``
``hresetn``    in  1           ``hclk``     bus reset, asserted low, synchronous
``hsel``       in  1           ``hclk``     AHB-Lite select
``haddr``      in  16          ``hclk``     byte address
``htrans``     in  2           ``hclk``     transfer type
``hwrite``     in  1           ``hclk``     write
``hsize``      in  3           ``hclk``     transfer size
``hwdata``     in  32          ``hclk``     write data
``hready``     in  1           ``hclk``     previous transfer done
``hrdata``     out 32          ``hclk``     read data
``hreadyout``  out 1           ``hclk``     transfer done
``hresp``      out 1           ``hclk``     error response
``clk_scan``   in  1                        scan clock, 5 ns
``scan_mode``  in  1                        selects ``clk_scan`` at both clock roots
``scan_en``    in  1           ``clk_scan`` shift enable, also the test enable of every clock gate
``scan_in``    in  SCAN_CHAINS ``clk_scan`` chain inputs
``scan_out``   out SCAN_CHAINS ``clk_scan`` chain outputs, meaningful in shift only
============== === =========== ============ ================================================================

``scan_mode`` and ``scan_en`` are low in functional operation. Every lane
of the chain is one polyphase branch of the transmit signal, so lane l
carries samples n*LANES+l, and the amplifiers of the chain run on one rail
pair chosen over all lanes.

Sample path
-----------

A sample is taken when ``bb_valid`` of its lane is high at a ``clk_core``
edge and the lane is taking samples (see Lane enable). Call that capture
edge C. Its branch phases appear on ``ph_a``, ``ph_b`` with ``ph_valid``
high after edge C+62, and stay for one cycle. The latency is 62 cycles in
every lane. With ``bb_valid`` high in every cycle, every lane delivers one
sample per cycle. ``ph_a`` and ``ph_b`` are zero in every cycle in which
``ph_valid`` is low.

Stage edges
~~~~~~~~~~~

============== =========== ==================================================
Edge           Unit        Register loaded
============== =========== ==================================================
C              lane_input  sample and valid
C+1            cordic_vec  quadrant fold
C+2 to C+17    cordic_vec  iterations 0 to 15
C+18           lookahead   macro write at write pointer W, valid ring
C+49           lookahead   macro read of the same word (write address + 1)
C+50 to C+54   lookahead   five decision-wait registers
C+55           rail_scale  reciprocal product, carry-save
C+56           rail_scale  product, saturated point and fraction
C+57           cal_read    table address register
C+58           cal_ram     macro read
C+59           cal_read    bank mux register
C+60           cal_interp  slope products, carry-save
C+61           cal_interp  interpolated angle and offset
C+62           phase_out   branch phases, output register
============== =========== ==================================================

The look-ahead macro is written at edge C+18 and read at edge C+49, one
edge before the same address is written again at C+50, so no edge reads
and writes one address. In cycle numbers relative to the write edge W =
C+18, the sample is read at W+31 and is in the last decision-wait register
at W+36.

Vectoring CORDIC
~~~~~~~~~~~~~~~~

The CORDIC follows "Implementation and Analysis of a Digital Signal
Synthesis on a Reconfigurable Computing Unit", section 3.3.2, run in
vectoring mode. It is exact to the bit as follows.

* x and y are signed 22-bit values with 3 fraction bits, z is a 20-bit
  binary angle (2^20 is one turn), wrapping modulo 2^20.
* Fold: if I < 0 then x = -I*8, y = -Q*8, z = 2^19; else x = I*8,
  y = Q*8, z = 0.
* Iteration i = 0 to 15: if y >= 0 then x += y >>> i, y -= x >>> i,
  z += a_i; else x -= y >>> i, y += x >>> i, z -= a_i. Both updates use
  the x and y from before the iteration, and >>> is an arithmetic shift
  (rounding toward minus infinity).
* a_i = round(2^20 * atan(2^-i) / (2*pi)). The first values are 131072,
  77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20,
  10, 5.
* The magnitude m is x after iteration 15, taken as an unsigned 20-bit
  value. It carries the CORDIC gain of about 1.6468, so full-scale
  I = Q = -32768 gives about 76,312 * 8.
* The phase is z after iteration 15.

Look-ahead word
~~~~~~~~~~~~~~~

================ =========================================
Bits             Field
================ =========================================
[19:0]           magnitude m
[39:20]          phase z
[45:40]          zero
================ =========================================

The valid bit of each word is kept in a ring of 32 resettable flops beside
the macro, indexed like the macro.

Groups and the rail scheduler
-----------------------------

``clk_sm`` is ``clk_core`` divided by 4. A ``clk_sm`` rising edge
coincides with every fourth ``clk_core`` rising edge, and ``rail_clk`` is
high for half a ``clk_core`` period after each of them (a duty cycle of
12.5%). ``clk_sm`` runs while any lane is enabled or not drained, or a
commit or table access is pending, except during a self-test run (see
Memory self-test). Once every lane is idle and nothing is pending, the
control clock gate closes within 2 ``clk_core`` cycles, counted from the
cycle in which every lane is idle and nothing is pending, so ``rail_clk``
stops low and ``rail_code`` holds its value.

A group is the four samples of a lane whose write edges lie in one
``clk_sm`` period: written at W, W+1, W+2 and W+3, where W is a ``clk_sm``
edge. Equivalently, a group's first sample is captured at a ``clk_core``
edge C with C+18 on a ``clk_sm`` edge. Each lane keeps the largest
magnitude of the valid samples of its current group (zero for a group
with none).

At ``clk_sm`` edge E the scheduler takes the maxima of the groups written
from E-4 to E-1 in every lane. During the ``clk_sm`` cycle that follows
it forms the window maximum w, the largest magnitude over that group time
and the seven before it, over every lane (the samples written from E-32 to
E-1). It registers its decision at edge E+4 on ``rail_code``, together
with the reciprocal of the chosen pair. At E+4 the first sample written at
E-32 is in the last decision-wait register, so every sample is scaled
against the pair decided from the window that starts with its own group.

Decision rule
~~~~~~~~~~~~~

Let c be the current pair, T[p] the threshold and H the hysteresis of the
active set, and

* u, the smallest p with w <= T[p], or 7 if there is none,
* d, the smallest p with w + H <= T[p], or 7 if there is none (w + H is
  computed with 21 bits).

The new pair is u if w > T[c]; otherwise d if d < c; otherwise c. A move
up is therefore taken at once, and a move down needs the window maximum
below the lower pair's threshold by at least H. Pair 0 is the lowest
supply. With thresholds that rise with p, no sample is scaled against a
pair whose threshold is below its magnitude.

Rail scaling and the table
--------------------------

Each sample is scaled with the reciprocal R (18 bits, unsigned) that the
scheduler registered with its pair p:

* P = m * R (38 bits), s = P >> 16.
* If s >= 2^15 the point is 127, the fraction is 255 and the lane's sticky
  saturation flag is set. Otherwise the point is s[14:8] and the fraction
  f is s[7:0].

So software sets R[p] = floor(2^31 / (T[p] + 1)), and a magnitude equal
to the threshold lands on point 127. The rule fits 18 bits for T[p] of
8,192 or more. For a lower threshold software writes R[p] = 2^18 - 1, and
that pair's samples then reach only the lower points.

The table address is {p, point} (10 bits). Each lane has its own copy of
the table, 1024 words of 64 bits in four ``fakeram_256x64`` macros: p[2:1]
selects the macro and {p[0], point} is the macro address.

============== =========================================================
Bits           Field
============== =========================================================
[63:48]        outphasing angle A, binary angle (2^16 is one turn)
[47:32]        AM-PM offset O, binary angle
[31:16]        slope dA, signed, change of A from one point to the next
[15:0]         slope dO, signed, change of O from one point to the next
============== =========================================================

Interpolation and branch phases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolation follows "Implementation and Analysis of a Digital Signal
Synthesis on a Reconfigurable Computing Unit", section 3.3.3, with the
slope stored beside each point. With f the 8-bit fraction and >>> the
arithmetic shift, all modulo 2^16:

* a = A + ((dA * f) >>> 8)
* o = O + ((dO * f) >>> 8)
* theta = z[19:4]
* ``ph_a`` = theta + o + a
* ``ph_b`` = theta + o - a

Lane enable
-----------

Each lane is enabled by a bit of the active set. After a reset every lane
is disabled. When a commit applies the active set at ``clk_sm`` edge E,
the new enables decide which lanes take samples from capture edge E+4 on.
A disabled lane ignores ``bb_valid``. Its clock gate stays open until the
lane is drained, which means that every valid bit in the lane is clear and
its group maximum is zero, and until no table access is pending for it.
Only then does the gate close. A lane that was disabled while it carried
samples therefore delivers every sample it took, with the same latency
and the rail codes that the scheduler gives, and then stops with
``ph_valid`` low.

A lane is idle when it is disabled and drained. Table reads need an idle
lane (see Table access).

Registers
---------

The registers are reached over AHB-Lite on ``hclk``. Only 32-bit
transfers (``hsize`` = 2) to word-aligned addresses are accepted. Every
register can be read. The shadow set (``LANE_EN``, ``HYST``, ``THRESH``,
``RECIP``) and the table staging registers (``TBL_ADDR``,
``TBL_WDATA_LO``, ``TBL_WDATA_HI``) have no reset, so software writes
every field before it commits or posts them.

=========== ================ ====== ====================================================
Address     Name             Access Fields
=========== ================ ====== ====================================================
0x000       ``ID``           RO     [31:16] 0x4B44, [15:8] LANES, [7:0] revision 0x02
0x004       ``STATUS``       RO     see below
0x010       ``COMMIT``       WO     [0] apply the shadow set, [1] clear the saturation flags
0x014       ``LANE_EN``      RW     [LANES-1:0] lane enables (shadow)
0x018       ``HYST``         RW     [19:0] hysteresis H (shadow)
0x020+4p    ``THRESH[p]``    RW     [19:0] threshold T[p], p = 0 to 7 (shadow)
0x040+4p    ``RECIP[p]``     RW     [17:0] reciprocal R[p], p = 0 to 7 (shadow)
0x080       ``TBL_ADDR``     RW     [9:0] table address {p, point}, [18:16] lane of a table read
0x084       ``TBL_WDATA_LO`` RW     word bits [31:0]
0x088       ``TBL_WDATA_HI`` RW     word bits [63:32]; a write posts the word to every lane
0x08C       ``TBL_RDATA_LO`` RO     a read fetches the word at ``TBL_ADDR`` and returns bits [31:0]
0x090       ``TBL_RDATA_HI`` RO     bits [63:32] of the last fetched word, 0 after ``hresetn``
0x0A0       ``MBIST_CTRL``   WO     [0] start a memory self-test run
0x0A4       ``MBIST_STATUS`` RO     [0] busy, [1] done, [2] fail (any bit of ``MBIST_FAIL``)
0x0A8       ``MBIST_FAIL``   RO     bit 5l+b: bank b of lane l, bit 5l+4: look-ahead of lane l
=========== ================ ====== ====================================================

Unused bits read as zero. A read of ``COMMIT`` or ``MBIST_CTRL`` returns
zero. The revision in ``ID`` is 0x01 in the 1.x releases.

======= ============== ===========================================================
Bits    Field          Meaning
======= ============== ===========================================================
[0]     commit_busy    a commit is on its way to the core
[1]     table_busy     a table write or read is on its way or being applied
[2]     core_reset     the core is in reset, as seen in ``hclk``
[8+l]   sat[l]         lane l saturated since the last clear
[16+l]  idle[l]        lane l is disabled and drained
======= ============== ===========================================================

sat[l] and idle[l] reach ``STATUS`` through two-flop synchronizers on
``hclk``, so a transfer taken at the second ``hclk`` edge after the change
(edge C+56 of a saturating sample, edge C+64 of the last sample of a
lane that becomes idle) or later sees it.

Reset values of the active set: every lane disabled, T[p] =
(p+1)*2^17 - 1, R[p] = 2^31 / (T[p]+1), that is 16384 / (p+1) rounded
down, H = 2048, current pair 7.

Responses
~~~~~~~~~

A transfer is taken in its address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high. A taken transfer gets an ERROR response, and
changes nothing, when any of these holds:

* ``hsize`` is not 2, the address is not word-aligned or not in the map,
  or a read-only register is written;
* a shadow register or ``COMMIT`` is written while commit_busy is set;
* ``TBL_ADDR``, ``TBL_WDATA_LO`` or ``TBL_WDATA_HI`` is written while
  table_busy is set;
* ``COMMIT``, ``TBL_WDATA_HI`` or ``TBL_RDATA_LO`` is accessed while
  core_reset is set;
* ``TBL_RDATA_LO`` is read before ``TBL_ADDR`` has been written since
  ``hresetn`` was last released, while table_busy or commit_busy is set,
  or while the lane named in ``TBL_ADDR`` is not idle or does not exist;
* ``COMMIT``, ``TBL_WDATA_HI``, ``TBL_RDATA_LO`` or ``MBIST_CTRL`` is
  accessed while the self-test is busy;
* ``MBIST_CTRL`` is written while commit_busy or table_busy is set, while
  core_reset is set, or while any lane is not idle.

An ERROR takes two cycles, with ``hreadyout`` low and ``hresp`` high in
the first, as AHB-Lite requires. Every other transfer ends with OKAY and
no wait state, except a table read, which holds ``hreadyout`` low until
the word arrives. ``hreadyout`` is never low for more than 12 consecutive
``hclk`` cycles. A table read ends with ERROR if the bus side sees
core_reset set before its word arrives.

Commit
~~~~~~

A write of ``COMMIT`` with bit 0 or bit 1 set is posted: it ends with
OKAY, sets commit_busy, and the core applies it at a ``clk_sm`` edge E
before commit_busy clears. Bit 0 copies the whole shadow set into the
active set at E, so a threshold never runs with the reciprocal of another
setting. Bit 1 clears every lane's saturation flag. Bit 1 clears the flags
at edge E+1, and a sample that saturates at E+1 or later (its edge C+56)
sets its flag again. commit_busy clears
once the core has acknowledged, within 12 ``hclk`` cycles with a running
``clk_core``. A write of ``COMMIT`` with neither bit set is not posted. It
gets ERROR under the same conditions as any other write of ``COMMIT``
(commit_busy or core_reset set), and otherwise ends with OKAY and changes
nothing.

Table access
~~~~~~~~~~~~

A write of ``TBL_WDATA_HI`` posts the 64-bit word {``TBL_WDATA_HI``,
``TBL_WDATA_LO``} to address ``TBL_ADDR[9:0]`` of every lane's copy and
sets table_busy. The core writes each lane's copy in a transmit-off slot
of that lane, a cycle in which no valid sample is in any register from
the capture register up to and including the table address register. The
lanes are written in any order, and a pending write keeps a lane's clock
gate open. table_busy clears once every copy holds the word. With every
lane idle, table_busy clears within 11 ``hclk`` cycles of the post: a
read of ``STATUS`` whose address phase is taken at the eleventh ``hclk``
edge after the post's data phase ends, or later, sees it clear. Under
continuous traffic on a lane the write stays
pending and table_busy stays set, while every other transfer still
completes.

A read of ``TBL_RDATA_LO`` fetches the word at ``TBL_ADDR[9:0]`` of the
copy of lane ``TBL_ADDR[18:16]``, returns bits [31:0] and keeps bits
[63:32] in ``TBL_RDATA_HI``. The lane and address are taken only after a
write of ``TBL_ADDR`` that ended with OKAY after ``hresetn`` was last
released. Until there is one, as after power-up, a read of
``TBL_RDATA_LO`` gets ERROR and starts no fetch. The staged address, lane
and word are left as they are, so a posted write that the core is taking
is not disturbed.

Contention
~~~~~~~~~~

======================================================== ==========================================================
Case                                                     Outcome
======================================================== ==========================================================
table write, then a read of the same word                the read gets ERROR while table_busy; after it, the new word
table write while another is pending                     ERROR, the pending word is unchanged
table write to a lane that never goes quiet              stays pending, table_busy stays set, other transfers work
table read after ``hresetn`` before a ``TBL_ADDR`` write ERROR and no fetch, a word the core is taking is undisturbed
shadow write or any ``COMMIT`` write during a commit     ERROR, the shadow set is unchanged
commit that enables a lane, then a table read of it      ERROR while commit_busy, ERROR afterwards since not idle
table write and a sample read in one cycle               never: a copy is written only in a transmit-off slot
commit during traffic                                    each group is scaled with the reciprocal of the set that chose its pair
start in the cycle after a commit or table post          ERROR, the post goes on
commit, table post or read in the cycle after a start    ERROR, the run goes on
start after a commit that enables a lane                 ERROR while commit_busy, ERROR afterwards since not idle
start, then ``MBIST_STATUS`` read in each later cycle    busy until the handshake closes, done never before the run ends
start while the previous run's handshake closes          ERROR while busy
shadow write during a run                                OKAY, applied by the next commit after the run
======================================================== ==========================================================

Memory self-test
----------------

The self-test (MBIST) checks every SRAM macro of the block at speed: the
four calibration banks and the look-ahead macro of every lane, 25 macros
at five lanes and 20 at four. It runs March C- twice over every lane's
calibration copy, once with a solid and once with a checkerboard
background, on ``clk_core`` with one memory operation per cycle. All lanes
run in parallel, and the result is one fail bit per macro.

Software sequence
~~~~~~~~~~~~~~~~~

#. Disable every lane with a commit and wait until ``STATUS`` shows every
   lane idle, commit_busy and table_busy clear.
#. Write ``MBIST_CTRL`` with bit 0 set. The write ends with OKAY and sets
   busy, or ends with ERROR and changes nothing (see Responses).
#. Poll ``MBIST_STATUS`` until busy is clear. done is then set, and
   ``MBIST_FAIL`` holds the result of the run.
#. Load the calibration tables again, as after power-up, because the run
   leaves test data in them. Then write the shadow set and commit.

A write of ``MBIST_CTRL`` with bit 0 clear starts nothing. It gets ERROR
under the same conditions as a start, and otherwise ends with OKAY and
changes nothing.

Status
~~~~~~

======= ====== ===================================================================
Bit     Field  Meaning
======= ====== ===================================================================
[0]     busy   a run or its handshake is under way; a start gets ERROR
[1]     done   the last run finished and ``MBIST_FAIL`` holds its result
[2]     fail   OR of every ``MBIST_FAIL`` bit
======= ====== ===================================================================

The cycle that accepts a start sets busy and clears done and every fail
bit. At the end of the run the core raises its done level. On the rising
edge of that level, as seen through a two-flop synchronizer on ``hclk``,
the bus side loads the fail bits from the core and sets done. busy clears
once the core has seen the request withdrawn, within 6 ``hclk`` cycles
after done is set. So ``MBIST_STATUS`` steps through busy only, busy with
done, and done only. No read shows done with busy clear before the run
has finished, and ``MBIST_FAIL`` is either zero (no run finished since the
last start or reset) or the result of the last finished run.

Call A the ``hclk`` edge that ends the data phase of an accepted start.
done is set at an ``hclk`` edge between 20,498 ``clk_core`` periods plus 2
``hclk`` periods and 20,501 ``clk_core`` periods plus 4 ``hclk`` periods
after A. At 714 ps and 2.5 ns that is edge A+5,857 to A+5,859, about
14.64 us.

``MBIST_FAIL`` bit 5l+b (b = 0 to 3) is set when a read of calibration
bank b of lane l (table addresses 256b to 256b+255) returned a wrong
word, and bit 5l+4 when a read of the look-ahead macro of lane l did.
Bits from 5*``LANES`` up read as zero.

Algorithm
~~~~~~~~~

A run applies March C- to the 1024 addresses a of every lane's
calibration copy, first with the solid background (g = 0) and then with
the checkerboard (g = 1):

======= ========= ====================== =====================
Element Order     Operations at address  Cycles per background
======= ========= ====================== =====================
M0      up        write D0               1024
M1      up        read D0, write D1      2048
M2      up        read D1, write D0      2048
M3      down      read D0, write D1      2048
M4      down      read D1, write D0      2048
M5      up        read D0                1024
======= ========= ====================== =====================

Up is address 0 to 1023 and down is 1023 to 0. The two operations at one
address take two consecutive cycles. D0 is the background word and D1 its
complement. Bit j of D0 at address a is 0 for the solid background and
(j + a) mod 2 for the checkerboard, so the bits alternate along the word
and invert from one address to the next (D0 at address 0 is
0xAAAA_AAAA_AAAA_AAAA). The bank is a[9:8] and the bank address a[7:0], as
for a table access.

The look-ahead macro of each lane takes part only in the operations whose
address has a[9:5] = 0. It writes word a[4:0] through its write port and
reads it through its read port, with the 46-bit background of the same
rule. So it sees March C- over its own 32 words, with both backgrounds, in
the same pass. Its write mask stays all ones.

A run issues 2 x 10,240 = 20,480 operations on 20,480 consecutive
``clk_core`` cycles. Each calibration bank sees 5,120 and each look-ahead
macro 640 of them, the reads compared with the expected word. Call S the
first ``clk_core`` edge at which the controller sees the synchronized
start. The first operation reaches the macro pins at edge S+7, the last at
S+20,486, and the core raises done at edge S+20,496. A run takes 20,496
``clk_core`` cycles, 14.64 us at 1.40 GHz.

During a run
~~~~~~~~~~~~

* Every lane clock gate and the control gate are open.
* ``ph_valid`` stays low with ``ph_a`` and ``ph_b`` at zero, since every
  lane is disabled and drained and no sample enters.
* ``rail_code`` holds and ``rail_clk`` stays low: the ``clk_sm`` gate
  passes no edge from the cycle in which the synchronized start reaches
  the core until the core has seen the request withdrawn after done. A
  core reset ends this hold at the first or second ``clk_core`` edge
  after ``rst_core_n`` falls, the edge at which the control region's
  reset pipeline takes the reset (see Resets).
* Every commit, table write, table read and new start ends with ERROR.
  Shadow registers, ``TBL_ADDR`` and ``TBL_WDATA_LO`` can be written, and
  a later commit applies the shadow set as usual.
* ``STATUS`` shows every lane idle.

The run writes test data into every calibration copy and every look-ahead
macro. The look-ahead write and read pointers and the valid ring are
never written by the self-test, so after a run the read pointer is still
one address ahead of the write pointer and the ring is clear. Samples
taken after a run have the latency of 62 cycles and the rail codes lead
them by 8 cycles, once the tables are loaded again.

In scan mode (``scan_mode`` high) no run starts, and every macro's chip
enable and write enable are held inactive (see Scan).

Resets
------

``rst_core_n`` resets the ``clk_core`` and ``clk_sm`` logic. It is
asserted asynchronously and released through a synchronizer on
``clk_core``. Its minimum length is 32 ``clk_core`` cycles with
``clk_core`` running. From the eighth ``clk_core`` edge after assertion
until the lanes take samples again:

* ``bb_valid`` is ignored, ``ph_valid`` is low, ``ph_a`` and ``ph_b`` are
  zero;
* ``rail_code`` is 7 until the scheduler's first decision after the
  release (see below), and ``rail_clk`` keeps running;
* the active set returns to its reset values (every lane disabled), the
  look-ahead valid ring and every pipeline valid bit clear, and every
  saturation flag clears;
* every clock gate is open.

Before the eighth edge each output either goes on as in operation or
already shows these values.

After power-up the ``clk_sm`` divider starts at an undefined phase, so
during the first core reset ``rail_clk`` runs with an undefined phase, and
a simulation from an unknown state shows it unknown until the release,
which aligns the divider. Every later reset keeps the phase defined.

The table copies are macros and keep their contents. A commit in flight
is withdrawn. A table write in flight stays pending on the bus side and is
applied to every lane after the release, unless ``hresetn`` is asserted
while ``rst_core_n`` is. A transfer whose address phase is taken at the
fourth ``hclk`` edge after the assertion, or later, sees core_reset set,
and accesses that need the core end with ERROR while it is set. The first commit after the release applies at
the first ``clk_sm`` edge that the request reaches.

A self-test run stops. The bus side clears busy, done and every fail bit
and withdraws the start request in each cycle in which it sees core_reset
set, so ``MBIST_STATUS`` and ``MBIST_FAIL`` read zero from at most 4
``hclk`` cycles after assertion, and after the release until the next
start. The macros keep what the run had written. The minimum length of 32
``clk_core`` cycles also covers a run: the request is withdrawn on the bus
side within about 14 ``clk_core`` cycles and reaches the core's
synchronizer within 3 more, so the core never starts again from the old
request after the release. A start is accepted from the same edge as a
commit (H+1 or H+2, below).

The release is seen at the ports as follows. Call R the first
``clk_core`` edge after ``rst_core_n`` rises. The synchronizer releases
the core after edge R+1 and the region pipelines after edge R+3.

* ``bb_valid`` is ignored up to edge R+3, and the capture registers load
  it again from edge R+4. Every lane is disabled after a reset, so a lane
  takes its first sample at capture edge E+4 of the ``clk_sm`` edge E at
  which a commit enables it, and a sample offered at E+3 is ignored.
* The ``clk_sm`` divider restarts at edge R+3, so ``rail_clk`` does not
  rise at edges R+4 to R+6. While the control gate stays open the
  ``clk_sm`` edges are R+7, R+11 and every fourth edge after them, and E
  is one of these if the gate has not closed since the release. A table
  write pending over the reset holds the gate open past R+15. With
  nothing pending the gate passes the edges up to R+5 and then closes,
  and the divider goes on from where it stopped once the gate opens
  again.
* ``rail_code`` is 7 at every ``clk_sm`` edge up to R+3. At the first
  ``clk_sm`` edge after R+3 the scheduler decides on an empty window with
  the reset values of the active set, so ``rail_code`` goes to 0 there
  while every lane is still disabled. With a table write pending over the
  reset that edge is R+7. With nothing pending there is no ``clk_sm``
  edge until the control gate opens again, so ``rail_code`` stays 7 until
  then. When the first commit after the release opens the gate,
  ``rail_code`` goes to 0 at the ``clk_sm`` edge at which that commit
  applies.
* The reset status register clears at edge R+4 and reaches ``STATUS``
  through a two-flop synchronizer on ``hclk``. Call H the first ``hclk``
  rising edge after edge R+4. A transfer whose address phase is taken at
  H or earlier sees core_reset set, one taken at H+2 or later sees it
  clear, and one taken at H+1 sees it clear, or set when the
  synchronizer's first flop resolves late. This holds for ``STATUS`` and
  for the accesses that need the core, so a commit is accepted from H+1
  or H+2 on.

``hresetn`` resets the bus slave and the register file. It is used as a
synchronous reset on ``hclk`` and its minimum length is 16 ``hclk``
cycles. Call B1 the first ``hclk`` rising edge at which ``hresetn`` is
sampled low, B2 the next, and so on. While ``hresetn`` is low
``hreadyout`` is high, ``hresp`` is OKAY and no transfer is taken.

A transfer whose address phase was taken at the edge before B1 has its
data phase in the first cycle of ``hresetn``, the cycle that ends at B1.
That data phase ends with OKAY whatever the access, because AHB-Lite
holds ``hreadyout`` high in reset and the master, reset by the same
``hresetn``, discards the response. Its effect is as follows:

* a write that would have ended with OKAY takes effect at B1. A shadow or
  staging register is written, and a post to ``COMMIT`` or
  ``TBL_WDATA_HI`` sets its request, which a running core completes like
  a post answered before ``hresetn``. A write of ``TBL_ADDR`` changes the
  staged lane and address but does not count as written for a table read;
* a write that would have got ERROR changes nothing;
* a read returns the register's value in that cycle (zero outside the
  map). A read of ``TBL_RDATA_LO`` starts no fetch and returns bits
  [31:0] of the last fetched word.

``hresetn`` does not change the shadow set, the table staging registers,
the self-test's busy, done and fail bits or its request, or anything in
the core. It clears the last fetched word at B1, so
``TBL_RDATA_HI`` reads 0 until the next read of ``TBL_RDATA_LO`` fetches
a word. It also clears the record of a ``TBL_ADDR`` write, so software
writes ``TBL_ADDR`` again after ``hresetn`` before it reads a table word
(see Table access). A commit or table write answered with OKAY before
``hresetn`` was asserted is completed by a running core, and commit_busy
and table_busy after the release show whether it is still under way. A
table read under way is abandoned. From B9 until the release the bus
side withdraws a pending table write request in each cycle in which it
sees core_reset set or the write not yet taken by the core. A running
core takes a write within a few ``clk_core`` cycles of the post, so it
keeps its request through ``hresetn`` and completes it, also over a later
core reset.

A self-test run goes on through ``hresetn`` alone, and its handshake
completes after the release. So in the first cycle after ``hresetn`` ends
``MBIST_STATUS`` and ``MBIST_FAIL`` read what they would have read
without the reset: busy while the run or its handshake is under way, then
done with the run's fail bits. A start is refused while busy, so none is
accepted while the core is still running. A start whose data phase falls
in the first cycle of ``hresetn`` takes effect like any other write in
that cycle: it sets busy and the request, and the core runs it. The
minimum length of 16 ``hclk`` cycles is unchanged, since the self-test
registers do not take part in this reset.

Both resets
~~~~~~~~~~~

Power-up asserts both resets, and the bus side's table write request is
undefined until edge B9 of ``hresetn``. So a table write that both resets
meet while both are asserted is dropped unless the core has already
finished it:

* each lane's copy holds either the old or the new word, and the copies
  can differ when a core reset stops the engine between lanes;
* table_busy clears within 40 ``hclk`` cycles after the later release,
  and no write reaches the copies after that;
* a commit in flight is withdrawn, as under ``rst_core_n`` alone, and a
  table read in flight is abandoned;
* a self-test run stops, and busy, done and the fail bits read zero after
  both releases, from any state before them.

Software rewrites the tables after such a reset, as after power-up. Every
other outcome is that of each reset alone. Where ``rst_core_n`` falls so
late in ``hresetn`` that the bus side sees core_reset set only after the
release, the write stays pending and is applied to every lane after the
core's release, as under ``rst_core_n`` alone.

Scan
----

``scan_mode`` selects ``clk_scan`` in place of ``clk_core`` and ``hclk``.
With ``scan_en`` high every clock gate is open and every chain shifts on
``clk_scan``. There are four chains per lane, and one each for the control
region on gated ``clk_core``, on ``clk_sm`` and on ungated ``clk_core``,
and one for the bus region. No chain crosses a region, a clock or a gate.

While ``scan_mode`` is high, a cell in each macro wrapper holds the chip
enable and write enable of the calibration banks and the write and read
enables of the look-ahead macro inactive, and the self-test controller
does not leave its idle state. So shift and capture never read or write a
macro, and the tables survive a scan test. After ``scan_mode`` falls every
flop holds a value from the shift, so both resets must be asserted before
functional use.

``scan_out`` is tied low in the RTL. In the stitched netlist each bit
shows the last flop of its chain, so it has no meaning outside shift.
