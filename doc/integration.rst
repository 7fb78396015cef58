Kettledrum integration notes
============================

Kettledrum is a flat hard block, ``kettledrum``, one per transmit chain.
It takes baseband samples on its west edge, delivers branch phases on its
east edge, drives the rail code of the chain's two amplifiers on its
south edge and is programmed over AHB-Lite on its north edge. It is built
with ``LANES`` = 4. Port and register details are in *Kettledrum
interface*, and the structure is in *Kettledrum specification*.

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
needs no phase relation between them. The ``clk_core`` insertion inside
the block is up to 380 ps. The ``bb_*`` and ``ph_*`` budgets count from
the mean clock arrival at the block's port registers, so the chip's
clock tree must balance the registers that drive ``bb_*`` and capture
``ph_*`` against that insertion. On the signed-off layout (final DEF
sha256 ``ed3b8954d0c0...``) the clock report measures a ``clk_core``
insertion of 319.4 ps at SS and 209.0 ps at FF, with the ``clk_core``
port registers at a mean arrival of 299.5 ps at SS and 197.2 ps at FF.
``rail_clk`` leaves its port 383.9 ps after ``clk_core`` at SS and
234.8 ps at FF (*Kettledrum project checks*, Clock report).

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
everything in the core. The minimum lengths count clock cycles, and ``clk_core`` must run for the
whole of ``rst_core_n`` because the logic behind it is reset
synchronously.
While ``rst_core_n`` is asserted ``ph_valid`` is low, ``rail_code`` is 7
and ``rail_clk`` keeps running.

Modes
-----

* ``func``, with ``scan_mode`` and ``scan_en`` held low.
* ``shift``, with ``scan_mode`` high. ``clk_scan`` then clocks all flops
  and ``scan_en`` opens all clock gates. There are 20 chains at four
  lanes. ``scan_out`` stays low until the chains are stitched.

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
``BUFx4_ASAP7_75t_R`` on its clock inputs and 5 fF on each output. The
``rail_code`` budget is taken against ``rail_clk`` at the pin, so the
receiver captures ``rail_code`` on the next rising edge of ``rail_clk``.
A rail code change leads the phases of the samples it serves by 8
``clk_core`` cycles, the settling time of the supply switches.

Bus fabric
----------

* Only 32-bit transfers to word-aligned addresses are accepted. Other
  transfers get a two-cycle ERROR response and change nothing.
* ``hrdata``, ``hreadyout`` and ``hresp`` come from flops.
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

Power
-----

The supply pins are the M8 and M9 top straps. Static drop inside the
block is limited to 2% per rail (14 mV at 0.70 V), counted from those
pins. The drop of the chip grid up to these pins adds to it and must
come out of the chip's share. The macros draw about 54 mW at TT by the
estimate in *Kettledrum specification*, Power grid. On the signed-off
layout the idle power run gives the standard cells 48.6 mW at TT under
full load and 1.05 mW with every lane disabled, and the macros 93.0 mW
under full load from their typical views (*Kettledrum project checks*,
Idle power).

Hand-off views
--------------

``make views`` writes every view into ``build/kettledrum/views`` from the
final database. None of them is kept in the repository.

============================ ==================================================================
File                         Content
============================ ==================================================================
``kettledrum.gds``           merged layout, a copy of the GDS of ``make final``
``kettledrum.def``           routed layout
``kettledrum.lef``           abstract with pins, supply pins and every used layer blocked
``kettledrum_ss.lib``        timing model at SS (0.63 V)
``kettledrum_tt.lib``        timing model at TT (0.70 V)
``kettledrum_ff.lib``        timing model at FF (0.77 V)
``kettledrum.spef``          parasitics of the routed block, with coupling capacitances
``kettledrum.v``             routed netlist of logic cells and macros, without supplies
``kettledrum_physical.v``    routed netlist of every cell, fill and taps included, with supplies
``func.sdc``, ``shift.sdc``  constraints of both modes
============================ ==================================================================

Each timing model is written by a separate run of the layout tool that
loads only its own corner, because with several corners loaded the fast
model took the slow clock-to-output. The SS run also writes the abstract,
the parasitics and both netlists. The models are written from a copy of
the functional constraints without ``set_driving_cell``, since the model
would otherwise add the clock port's driving cell into every arc. At the
smallest input slew the clock-to-output from ``clk_core`` to
``ph_valid[0]`` was 370 ps at SS, 269 ps at TT and 214 ps at FF in the
views of the earlier layout (final DEF sha256 ``b37dbbfd631e...``), and
they have not been measured on the views of the signed-off layout.

The parasitics come from the platform's single set of RC rules, so one
SPEF serves every corner. The models leave out path exceptions with
``-through`` or ``-to``, which can make them tighter than the block. Both
SDC files source the sign-off command's SDC procedures for the port
budgets, which must be present where they are read. The views have not yet
been read back at a chip level.

The block is signed off on the layout with final DEF sha256
``ed3b8954d0c0...`` (run ``signoff_pass``).
