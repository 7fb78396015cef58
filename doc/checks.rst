Scan and reset checks
=====================

Two of our checks look at behaviour that the sign-off does not cover: the
scan chains are flushed on the placed netlist, and both resets are run from
an unknown state in a four-state simulation. Each prints its figures as
``FIGURE <key> <value>`` lines and exits 0 on a pass, 1 on a miss and 2
when it cannot run. ``make checks-bad`` runs each check on a bad input and
passes only if every one of them exits 1 with a nonzero figure. The reset
check is judged on the settled count, the output bits still unknown once
the reset has ended, because the interface leaves the ``clk_sm`` phase
undefined during the first core reset after power-up.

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
``build/checks/scan/chains.txt``. The links carry 0 to 52 inverters, always
an even number.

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

Bad inputs
----------

==================== ====================================================== ===============================
Check                Bad input                                              Result
==================== ====================================================== ===============================
scan-shift           SI of one flop in the middle of the netlist tied low   chain 10 fails, no lag matches,
                                                                            trace breaks after 130 flops
scan-shift           SI nets of a lane 0 flop and a lane 1 flop exchanged   chains 2 and 6 fail, traced to
                                                                            each other's scan_out
reset-x              ``tests/cases/reset_lane_enable.patch``: the active    ``rail_clk`` unknown to the
                     set's ``lane_enable`` loses its reset                  end, settled figure 1
==================== ====================================================== ===============================

The scan faults are made by the script from the good netlist (``--fault cut``
or ``--fault swap``). The patch is applied to a copy of the RTL under
``build/checks``.

Results
-------

The runs below used the RTL as of commit ``c01e349``, its synthesized
netlist (sha256 ``c0bd5a94fa4f...``) and its placed layout (DEF sha256
``af2fe0713ee7...``).

=============================== ======================= ==========================================
Figure                          Value                   Note
=============================== ======================= ==========================================
scan_chains_failing             0                       20 chains, 13 to 762 flops
scan_flops_shifted              9315                    every SDFH flop in the netlist
reset_x_outputs (RTL)           1                       ``rail_clk``, 5.4 ns to 31.4 ns
reset_x_outputs_settled (RTL)   0
reset_value_misses (RTL)        0
reset_x_outputs (netlist)       1                       ``rail_clk``, from 5.4 ns to the end
=============================== ======================= ==========================================

The scan model takes about 2.5 minutes to build and the shift itself under
a second, so ``make checks-bad`` with its two scan models takes about
5 minutes. The RTL reset run takes 5 s and the netlist run 11 s.

Open points
-----------

* ``reset_x_outputs`` counts ``rail_clk`` on the RTL. The ``clk_sm`` phase
  counter has no reset and is realigned only on the reset pipeline's
  transitions. From an unknown start the pipeline shows no clean assertion
  edge, so ``sm_tick`` and with it ``rail_clk`` stay unknown until the
  release realigns the counter at 31.4 ns. A chip starting in any state
  keeps ``rail_clk`` running with an undefined phase, which the interface
  now states, so the check passes on the settled count.
* After the core's release the bus-side table write request is still X in
  both runs. ``hresetn`` clears ``write_req`` only after eight ``hclk``
  cycles and only once the core reset has ended, so with the core reset
  shorter than the bus reset the request is still unknown at the core's
  release (23.2 ns) and until 31.9 ns, and its synchronized copy until
  32.6 ns. The control gate enable
  is X from 26.9 ns to 33.3 ns in the RTL run. The RTL recovers because an
  ``if`` on an X condition takes the else branch, so the table engine stays
  idle. The synthesized netlist does not: the engine's ``engaged`` flag turns
  X, holds the control gate enable at X, and the control clock stays X to
  the end. In silicon a request that powers up high would start a table
  write of the unreset staging word after the release. The copies are
  undefined after power-up anyway, so the write does no harm in silicon,
  but the netlist run stays unknown. ``reset-x-synth`` is listed as open in
  the pending list until the request gets a power-up definition.
* The stitch report names only the first and last flop of a chain, so an
  exchange of two flops inside one chain is not caught.
