Macro input paths of releases 1.2 and 1.3
=========================================

Each lane writes its four calibration banks (``fakeram_256x64``) and its
look-ahead register file (``fakeregfile_32x46``) from registers of
``u_cal_read``, ``u_lookahead`` and ``u_cordic_vec``. The memory self-test
will place a two-input select between each of these registers and its
macro pin, and one more gate level on the chip and write enables. We
timed every register-to-pin path and every path into those registers in
the released sign-off layouts, so that the 2.0 layout can be compared
with them pin class by pin class.

Method
------

``scripts/macro_pin_slack.tcl`` reads the layout DEF with the functional
constraints, the SS libraries and sign-off's own SPEF, reads the SPEF a
second time after the constraints as sign-off does, and times with OCV
and propagated clocks. Hold runs in a second session at FF with the FF
SPEF. The table has one line for every macro input pin and one for every
register in the fan-in of one, with the worst slack, its startpoint and
the cells on the worst setup path. ``scripts/macro_pin_compare.py``
matches two tables by macro instance and pin class.

::

  make macro-pin-slack RELEASE=1.2
  make macro-pin-slack BLOCK=kettledrum4 RELEASE=1.3
  python3 scripts/macro_pin_compare.py OLD.tsv NEW.tsv

For this record the target ran on the layouts and sign-off outputs of the
release 1.3.1 run (``eco/metal/kettledrum.def`` and
``kettledrum4/final/kettledrum4.def``), with the constraints of that tree.
Each run took about 1.5 minutes, with both corners side by side on two
threads each.

The figures are recomputed with sign-off's SPEF, and they are sign-off's
own. Sign-off's ``timing/func/SS/sta.tsv`` and ``FF/sta.tsv`` hold the
worst slack and startpoint of every endpoint, but no cell count and no
link from a register to the macro pin it drives, so the timer was run
again. At every one of the 2,540 (1.2) and 2,032 (1.3) endpoints the
slack equals ``sta.tsv`` at both corners within 0.005 ps, which is the
rounding, and the startpoint is the same. Sign-off reads a copy of the
sequential libraries with the conditions of the clock gate arcs removed.
The script reads the platform's own files, which changes nothing here.

``setup.rpt`` holds the five worst paths of each clock group, and none
of them ends at a macro pin or at one of these registers (the worst
``clk_core`` path ends at a CORDIC register with 46.6 ps). The FF
``hold.rpt`` of 1.2 holds one macro pin::

  Startpoint: gen_lane[1].u_lane.u_cal_read.write_data[5]$_DFF_P_
  Endpoint: gen_lane[1].u_lane.u_cal_read.gen_bank[0].u_cal_ram.u_macro
     3   21.5871    0.0414    0.0175    0.2634 v _065271_/Y (INVx4_ASAP7_75t_R)
                                        0.0097   slack (MET)

================================================ ===== ====== ================ ==========
Endpoint                                         Check Corner Sign-off (ns)    Script (ps)
================================================ ===== ====== ================ ==========
1.2 lane 1 bank 0 ``wd_in[5]``                   hold  FF     0.0097 (rpt)     9.72
1.2 lane 0 look-ahead ``ren_in``                 setup SS     0.082684 (tsv)   82.68
1.2 ``gen_lane[1]...bank_enable[1]/D``           setup SS     0.105178 (tsv)   105.18
1.3 lane 3 look-ahead ``ren_in``                 setup SS     0.090943 (tsv)   90.94
1.3 ``gen_lane[3]...cordic_vec.x[16][19]/D``     setup SS     0.073581 (tsv)   73.58
1.3 lane 0 bank 0 ``wd_in[49]``                  setup SS     0.206261 (tsv)   206.26
================================================ ===== ====== ================ ==========

Macro pins
----------

Slacks are in ps, the worst of all lanes, and the cells are those on the
worst setup path after the register. 1,740 pins are timed in 1.2 and
1,392 in 1.3. The rest are tied and have no path, ``wmask_in`` (high) and
``wdata_in[45:40]`` (low) of each look-ahead macro.

========== ============ ========== ========== ========== ========== ==========
Class      Pins 1.2/1.3 Cells      Setup 1.2  Setup 1.3  Hold 1.2   Hold 1.3
========== ============ ========== ========== ========== ========== ==========
cal addr   160 / 128    1 to 4     227.5      278.7      21.9       16.6
cal ce     20 / 16      1 to 5     344.0      340.0      15.5       21.5
cal we     20 / 16      1 to 4     287.0      311.9      38.0       19.3
cal wd     1280 / 1024  1 to 6     234.5      206.3      9.7        15.0
la waddr   25 / 20      1 to 4     348.5      346.7      20.3       23.6
la wen     5 / 4        1 to 3     396.3      392.2      16.8       22.5
la wdata   200 / 160    1 to 5     346.9      343.0      13.2       15.8
la raddr   25 / 20      1 to 4     366.9      367.0      17.9       21.2
la ren     5 / 4        8 to 11    82.7       90.9       18.9       21.0
========== ============ ========== ========== ========== ========== ==========

Every path but ``ren_in`` is the register and buffers or inverters only,
with no logic gate. ``ren_in`` is ``ring[read_pointer]``, a 32-to-1 read
of the valid ring, with 6 or 7 logic levels after ``read_pointer`` and
one to three hold buffers in front of the pin (53 to 109 ps at SS). In
lane 0 of 1.2::

  114.46  450.85 v gen_lane[0].u_lane.u_lookahead.read_pointer[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   60.56  511.41 ^ _070537_/Y (INVx1_ASAP7_75t_L)
   ...                 six logic gates of the ring read
   40.38  849.69 v hold7957/Y (BUFx2_ASAP7_75t_R)
   43.50  893.20 v hold10032/Y (BUFx2_ASAP7_75t_R)
  -50.00  976.64   library setup time
           82.68   slack (MET)

Driving registers
-----------------

The D pin of each register in the fan-in of a pin of the class, worst of
all lanes. ``read_pointer`` counts under both ``la raddr`` and
``la ren``, so the distinct registers are 800 (1.2) and 640 (1.3).

========== ============== ========== ========== ========== ==========
Class      Registers      Setup 1.2  Setup 1.3  Hold 1.2   Hold 1.3
========== ============== ========== ========== ========== ==========
cal addr   40 / 32        198.0      232.1      34.6       36.2
cal ce     20 / 16        105.2      121.1      46.0       61.8
cal we     5 / 4          332.7      333.3      38.4       51.3
cal wd     320 / 256      338.7      221.3      31.3       35.1
la waddr   25 / 20        210.4      270.8      51.0       49.1
la wen     5 / 4          227.9      330.3      39.9       43.7
la wdata   200 / 160      92.6       73.6       24.0       23.6
la raddr   25 / 20        271.1      265.0      49.9       51.4
la ren     185 / 148      134.9      202.6      48.0       49.9
========== ============== ========== ========== ========== ==========

The tightest are the last CORDIC stage (``cordic_vec.x[16]``, which
writes ``wdata_in``) and ``bank_enable``, whose path starts at
``u_table_update.lane_we``.

Room for the self-test select
-----------------------------

We take the select at its 58 ps upper bound and the extra gate level on
the enables at the same 58 ps. The look-ahead read enable is the chip
enable of the read port, so it is counted as an enable, and the table also
gives it with the select alone.

========== ============ ========== ==========
Class      Added (ps)   Left 1.2   Left 1.3
========== ============ ========== ==========
cal addr   58           169.5      220.7
cal ce     116          228.0      224.0
cal we     116          171.0      195.9
cal wd     58           176.5      148.3
la waddr   58           290.5      288.7
la wen     116          280.3      276.2
la wdata   58           288.9      285.0
la raddr   58           308.9      309.0
la ren     58           24.7       32.9
la ren     116          -33.3      -25.1
========== ============ ========== ==========

Every class but the look-ahead read enable keeps at least 148 ps. The
read enable keeps 25 ps with the select alone. With the extra gate it
fails in lanes 0, 2 and 3 of both releases, by up to 33 ps, and keeps 15
to 20 ps in lanes 1 and 4. Its hold buffers are the obvious room, because
the select adds early delay on the same path, but that needs the FF hold
of the new path checked, which this run does not do.

Placing the select in front of the registers instead would spend their D
slack. On most pins of every class but ``we_in`` and ``wd_in`` that is
the smaller of the two, and for ``wdata_in`` and ``ce_in`` it is far
smaller (73.6 and 105.2 ps worst), so the pin side is the better place.

The select adds delay to the hold paths of the macro pins as well, so
their hold slack (9.7 ps worst, ``wd_in`` in lane 1 of 1.2) can only grow
on the functional path.

Not covered
-----------

* The select and gate delays are assumed, not timed. The test paths from
  the self-test controller to the select are new and are not in these
  layouts.
* Only the functional mode, setup at SS and hold at FF. Sign-off also
  times hold at SS and the shift mode.
* ``make macro-pin-slack`` ran on the release layouts through a build
  folder of links (``BUILD_DIR`` and the sign-off parasitics given on the
  command line), not on a rebuilt 1.2 or 1.3 level.
* ``make macro-pin-compare-bad`` passed. The negative case is the lane 0
  excerpt with ``ren_in`` at -33.32 ps, and the compare exits 1 with
  ``FIGURE macro_pin_negative_slack 1``.
