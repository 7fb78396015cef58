Kettledrum timing constraints
=============================

Kettledrum is timed in two modes. In ``func`` the lanes and the control
region run on ``clk_core``, the rail scheduler on the divided ``clk_sm``
and the bus region on the asynchronous ``hclk``. In ``shift`` every
register runs on ``clk_scan`` through the two root clock muxes.
``constraints/func.sdc`` and ``constraints/shift.sdc`` hold the two
modes, and both are written in ps and fF. The flow reads the functional
file, and sign-off reads both at every corner.

Clocks
------

============ ========================= ======= ================ ============ ========== ======
Clock        Defined on                Period  Rising, falling  Setup unc.   Hold unc.  Mode
============ ========================= ======= ================ ============ ========== ======
``clk_core`` port ``clk_core``         714     0, 357           21.5         8          func
``clk_sm``   output of ``u_sm_gate``   2856    0, 357           85.7         8          func
``rail_clk`` port ``rail_clk``         2856    0, 357           85.7         8          func
``hclk``     port ``hclk``             2500    0, 1250          75           8          func
``clk_scan`` port ``clk_scan``         5000    0, 2500          150          8          shift
============ ========================= ======= ================ ============ ========== ======

Times are in ps. The setup uncertainty is 3% of each period, rounded up
to the next 0.1 ps, and the hold uncertainty is 8 ps, as the specification
asks.

* ``clk_sm`` is a generated clock on the output pin of the divide ICG,
  master ``clk_core``. The gate opens for one ``clk_core`` cycle in four,
  so we describe it with ``-edges {1 2 9}`` and not with ``-divide_by 4``.
  The high phase is then half a ``clk_core`` period, as on the silicon,
  and pulse-width checks see the real waveform.
* The gate is found by query (an ICG cell under ``u_sm_gate``). The SDC
  stops with an error if the query finds no gate or more than one. It did
  so once, on the first synthesized netlist, while the pattern still
  named a different instance.
* A divided clock behind an AND gate can pick up the enable register's
  delay in its latency. The ICG's Liberty has timing arcs from ``CLK``
  only, so the ``clk_sm`` latency runs through the two gates' clock pins
  and needs no extra ``-combinational`` clock. A clock path report on a
  scratch netlist showed exactly that.
* ``rail_clk`` is a generated clock on its own output port with
  ``clk_sm`` as master, so the rail codes are timed against the forwarded
  clock at the pin.
* All clocks are ideal until the tree is built. Once
  ``::clock_tree_built`` is set to 1 they are propagated.

Derates
-------

=============================================== ======= =======
Objects                                         Early   Late
=============================================== ======= =======
every cell and net                              0.95    1.05
``fakeram_256x64``, ``fakeregfile_32x46`` cells 0.90    1.10
=============================================== ======= =======

The macros have typical views only, so their cell delays get 10%. Every
figure that rests on them is an estimate.

Ports
-----

Budgets count from the mean clock arrival at the port registers. The SDC
sources the sign-off command's SDC procedures and takes the clock and reference pin from
``at_mean_arrival``, which gives the plain clock before the tree. The
drivers and loads are set before the delays.

=============================================== ========= ========== ========= =========================
Ports                                           Mode      Clock      Max, min  Counted from
=============================================== ========= ========== ========= =========================
``bb_i``, ``bb_q``, ``bb_valid`` (input)        func      clk_core   290, 0    mean register arrival
``ph_a``, ``ph_b``, ``ph_valid`` (output)       func      clk_core   360, 0    mean register arrival
``rail_code`` (output)                          func      rail_clk   1300, 0   ``rail_clk`` at its pin
AHB-Lite inputs, ``hresetn`` included           func      hclk       1100, 0   mean register arrival
``hrdata``, ``hreadyout``, ``hresp``            func      hclk       1100, 0   mean register arrival
``scan_in``, ``scan_out`` of the core chains     func      clk_core   286, 0    mean register arrival
``scan_in``, ``scan_out`` of the bus chain        func      hclk       1000, 0   mean register arrival
every port but the clocks, ``scan_mode`` and    shift     clk_scan   2000, 0   mean register arrival
``rst_core_n``
=============================================== ========= ========== ========= =========================

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and the three clock inputs by
``BUFx4_ASAP7_75t_R``. Every output carries 5 fF.

``hresetn`` is released on an ``hclk`` edge by the fabric, so it is an
ordinary bus input. The scan ports carry nothing in ``func`` and the
specification gives them no budget there. We time each against the clock
of its own chain with 40% of the period outside, the share the shift
budget takes of ``clk_scan``. The configuration holds them to that with a
``[[timing.port]]`` entry of its own. The bus chain is found by query (the
chain whose ends are ``hclk`` registers). Timed on ``clk_core``, its ends
would be crossings from the bus registers. In ``shift`` the port ``rail_clk`` carries the gated
scan clock. No tester samples against it, so it gets a plain output delay
there like the other ports.

Exceptions
----------

Every exception has its reason in a comment right above it in the SDC.
There are no clock groups, and no false path covers a whole clock.

=================================================================== ===== ===============================================
Exception                                                           Mode  Reason
=================================================================== ===== ===============================================
``scan_mode`` case 0                                                func  both root muxes pass ``clk_core`` and ``hclk``
``scan_en`` case 0                                                  func  scan muxes and gate test enables are idle
``scan_mode`` case 1                                                shift both root muxes pass ``clk_scan``
``clk_sm`` on the divide ICG output                                 func  divided clock on an inner pin
max delay 714 ps, ``hclk`` to ``clk_core``, core clocks to ``hclk`` func  asynchronous crossings, derived below
max delay 1428 ps, ``hclk`` to ``clk_sm``                           func  shadow set, taken a period later, derived below
hold false path on the same clock pairs                             func  hold has no meaning between unrelated clocks
max delay 714 ps from ``rst_core_n``, hold false path               both  asynchronous reset into the reset synchronizer
=================================================================== ===== ===============================================

``scan_en`` is left free in ``shift``, so shift and capture paths are
both timed. Held at 1 it would also stop the ICG cells from passing a
rising edge in the timer, and every gated register would drop out.

We put no false path on the scan ports in ``func``. Sign-off needs a
delay on every port, and a false path from a port timed on ``clk_core``
left the bus chain's first flop with an unbounded crossing.

Crossing bound
~~~~~~~~~~~~~~

Every path between ``hclk`` and the core clocks ends in a two-flop
synchronizer or carries data held under a synchronized request. The held
data is written on the same ``hclk`` edge that raises the request, or
earlier, and stays until the acknowledge returns. Let t be the
``clk_core`` edge at which the first synchronizer stage first samples the
request.

* The table word and the commit bits are taken at t + 2T, one edge after
  the second stage has the request (T = 714 ps).
* The shadow set is taken into ``clk_sm`` registers only while
  ``apply_set`` is high. ``apply_set`` rises at t + 2T, so the first such
  edge is t + 3T.
* The fetched table word into ``hclk`` is taken one ``hclk`` edge after
  the synchronized done, at least two ``hclk`` periods after it is held.

We bound every crossing to ``clk_core`` and every crossing into ``hclk``
to T, and the crossings into ``clk_sm`` to 2T, all without clock
latency. Each bound then leaves at least one ``clk_core`` period between
the data settling and its use, which covers the latency difference of the
two clocks. A synchronizer's first stage loses at most one period of its
resolution time to the wire. The bus region at the north end and the
control spine at mid height are about half the core height apart
(110 um), well within T in buffered wire.

The 2T bound is needed because the scheduler subtracts the hysteresis
from each threshold on the way into ``down_limit``. At detailed placement
that path took 687 ps plus 42 ps of setup, 15 ps over T.

Reset bound
~~~~~~~~~~~

``rst_core_n`` reaches only the asynchronous pins of the two flops of the
reset synchronizer on ungated ``clk_core``. The synchronizer exists to
take a release at any phase, so the removal check is cut and the recovery
path is bounded to one ``clk_core`` period. Both flops then see a release
within the same cycle or the next. The minimum reset length of 32
``clk_core`` cycles dwarfs the assertion delay.

Boundary constraints
~~~~~~~~~~~~~~~~~~~~

The timing models of the hand-off views cannot carry everything above,
so ``constraints/boundary_func.sdc`` and ``constraints/boundary_shift.sdc``
go to chip integration with them (*Kettledrum integration notes*,
Hand-off views). They hold the start multicycle of 4 for setup and 3 for
hold on ``rail_code`` from ``clk_core``, the case analysis of
``scan_mode`` and ``scan_en`` for each mode, a false path from
``rst_core_n``, whose bound above is closed inside the block, and a
derate of 1.0 on the model cell, whose arcs already hold the block's
derates. The block's own sign-off reads neither file. The files name the
five-lane model cell, ``kettledrum``, and ``make views`` renames it in
its copy for the derivative, whose model cell is ``kettledrum4``.

The derivative ``kettledrum4`` uses the same constraint files. None of
them names a lane, and the port patterns (``bb_*``, ``ph_*``,
``scan_in*``) take the narrower buses. Its sign-off configuration,
``signoff/kettledrum4.toml``, has the modes, macros, crossings, scan and
power entries of the five-lane one and adds the goal on its die area.

Sign-off configuration
----------------------

``signoff/kettledrum.toml`` names the two modes, the macro models and the
crossings below. Each crossing names its source registers.

================================================= ============ ======================================
Sources                                           Scheme       Taken by
================================================= ============ ======================================
``commit_req``, ``write_req``, ``read_req``       synchroniser two flops on ungated ``clk_core``
commit and table ``engaged`` and ``done``         synchroniser two flops on ``hclk``
``core_reset_status``, ``lane_idle``, ``sat``     synchroniser two flops on ``hclk``
commit bits and shadow set                        qualified    core after the commit request
table address, lane and word                      qualified    core after the write or read request
fetched table word                                qualified    ``hclk`` after the synchronized done
``rst_core_n`` (``func``)                         reset        the reset synchronizer
``rst_core_n`` (``shift``)                        reset        the same flops, kept out of the chains
================================================= ============ ======================================

``htrans[0]`` is allowed as an unread input because a transfer is taken
on ``htrans[1]`` alone. The power window is the ``test=workload`` run
from ``busy_start_ns`` to ``busy_end_ns``, both printed by the testbench.

Results
-------

The early sign-off check reads both SDC files with ideal clocks and
judges the constraints alone. On the placed layout it also judges the
taps, and the scan chains are stitched there.

================================= ====== ====== =========== ========== ========= ===============
Netlist                           lock   sdc    constrained exceptions placement Timed endpoints
================================= ====== ====== =========== ========== ========= ===============
synthesized                       pass   pass   pass        pass       n/a       21,447
detailed placement, chains        pass   pass   pass        pass       pass      49,434
================================= ====== ====== =========== ========== ========= ===============

Both count 12 exceptions, which cover 1,244 endpoints in the netlist and
1,246 in the layout. The crossings check,
run alone on the placed layout, passes all 12 items in both modes.

Two earlier drafts failed on the placed layout, and the constraints above
are the fix:

* With the scan ports false-pathed in ``func``, the bus chain's first
  flop had no bound from ``clk_core`` (``constrained``). With zero outside
  delay on them, ``sdc`` wanted a delay above zero.
* With every crossing at one ``clk_core`` period, the shadow threshold
  path into ``down_limit`` missed its bound by 15 ps at detailed
  placement.

Not run yet: the whole run, which judges slack, clock latencies,
reference pins and what each port delay counts from, and needs a routed
layout.
