eco_1_2: the metal-only change of release 1.2 on the routed 1.1 layout
======================================================================

Release 1.1 added one register, ``u_regfile.table_addr_valid``, as a
plain ``DFFHQNx1`` in no scan chain, so neither the flag nor the cone
that 1.1 rebuilt (``u_ahb_slave.state``, ``u_regfile.read_req``,
``hresp``) could be reached by scan. Release 1.2 moves the flag's
function onto a spare ``SDFHx1`` of the control spine and links it into
the bus chain, by metal and vias only. The RTL is that of 1.1. The change
is the command file ``eco/flag_scan.tcl``, run by ``make eco-metal`` on 8
threads through the ECO stage's metal mode. The stage first checked that
the rebuilt 1.1 DEF has the released hash (``201f6494edc6...``).

The change
----------

The command file finds everything by query:

* The bus chain is the one that the stitch stage's chain report gives for
  the bus region (chain 23, 519 flops), followed in the database from
  ``scan_in[23]`` through each SI pin and any buffer or inverter.
* The spine's bounds come from the ECO stage's spare report. Each free
  spare flop inside them (clock pin still on its tie) is scored by its
  distance to the centre of the flag's driver and loads plus its distance
  to the nearest bus chain flop.
* The new flop takes over the scan input of the nearest chain flop, which
  then shifts from the new flop's ``QN``.

::

    flag u_regfile.table_addr_valid$_SDFFE_PP0P_ at 132.894 128.925, driver and loads centred at 86.715 147.645
    spare spare_spine_flop_92 at 57.267 147.825, score 30.114 um, tie net spare_spine_low_92
    bus chain 23: 519 flops, new flop at position 412 ahead of u_ahb_slave.access_addr[3]$_DFFE_PP_
        (0.486 um), scan input net _000184_
    old flop inputs tied to spare_channel1_tie_40 (6.561 um)
    clock net clknet_leaf_14__012861_, was clknet_leaf_23__012861_ for the old flop

The 1.1 stage had placed the flag beside its clock sibling, a
``fetched_word`` register in the band's east channel (x 132.9 um), while
its driver and both loads lie in the west channel (x 86.5 um). The spare
sits 30 um from them, against the 46 um of the old flop.

================================ =================================================================
Pin of ``spare_spine_flop_92``   Connection after the change
================================ =================================================================
``D``                            the flag's next-state net (``eco_net_056580``)
``CLK``                          ``hclk`` leaf ``clknet_leaf_14__012861_``, that of the next chain flop
``SE``                           the scan enable net of ``u_ahb_slave.access_addr[3]``
``SI``                           net ``_000184_``, the old scan input of ``u_ahb_slave.access_addr[3]``
``QN``                           the flag's output net (``eco_net_011063``) and the SI of ``u_ahb_slave.access_addr[3]``
================================ =================================================================

The old flop stays in place as a spare, with ``D`` and ``CLK`` on the tie
net of ``spare_channel1_tie_40`` and ``QN`` open. Both cells have only a
``QN`` output, so the flag's loads see the same polarity.

The first run and its fix
-------------------------

The first run clocked the new flop from the flag's own leaf,
``clknet_leaf_23__012861_``, whose buffer stands in the east channel at
x 130.1 um, 73 um from the spare. The long leaf wire made the new flop
27 ps later than its chain neighbour (399.5 against 372.3 ps in the
stage's timing), and the clock report of that layout read:

=============================== ======= =========== ========
Figure, SS                      1.1     First run   Final
=============================== ======= =========== ========
``hclk`` skew                   11.9    28.8        11.9
Port registers from their mean  10.8    24.8        10.8
``clk_scan`` skew in shift      46.2    56.9        46.2
=============================== ======= =========== ========

The ``clk_scan`` skew came within 3.1 ps of the 60 ps limit. The final
command file clocks the new flop from the leaf of the chain flop that it
joins, which lies 0.5 um away, and every clock figure is that of 1.1
again (``runs/clock_report_ss.txt``).

Timing
------

Worst paths through the named pins in the stage's own timing, before the
change on the 1.1 layout and after it on the 1.2 layout, slack in ps:

======================================= ====== ======= ======= ======= ==============================================
Pin                                     Func   Func    Shift   Shift   Worst path (after)
                                        SS     FF hold SS      FF hold
                                        setup          setup
======================================= ====== ======= ======= ======= ==============================================
Flag ``D``, before                      +864.3 +111.2  +2393.4 +110.6  ``hresetn`` to the flag
Flag ``D``, after                       +891.1 +90.2   +2419.9 +90.2   ``hresetn`` to the flag (hold: the flag's loop)
Flag ``QN``, before                     +520.7 +131.9  +1998.2 +131.9  the flag to ``hresp``
Flag ``QN``, after                      +591.0 +53.6   +2068.6 +53.6   to ``hresp`` (hold: the new chain link)
Chain link into the new flop, after     +2219.7 +45.5  +4644.7 +45.5   ``u_regfile.shadow_recip[45]`` to the new flop
``access_addr[3]`` SI, before           +2219.6 +46.2  +4644.6 +46.2   ``u_regfile.shadow_recip[45]`` to it
``access_addr[3]`` SI, after            +2214.4 +53.6  +4639.4 +53.6   the new flop to it
======================================= ====== ======= ======= ======= ==============================================

The new chain links hold by +45.5 and +53.6 ps at FF in shift, so no spare
buffer was needed. Over the whole block the stage's figures are those of
1.1 but for ``hclk`` setup (+22.3 to +22.4 ps) and ``hclk`` hold at FF
(+13.0 to +13.1 ps). Sign-off reads setup +46.6 ps and hold +8.7 ps, as on
1.1.

Result
------

======================== ======================================================
Item                     Result
======================== ======================================================
Cells added, removed     0, 0
Cells resized, moved     0, 0
Nets routed again        8 in the stage and by sign-off's count
Router DRC               0, antennas 0, wiring faults 0
Global route             the incremental route stored no new congestion
Run time                 58 s for the stage, 46 s for the path report
Final DEF                sha256 ``13d6a3b136e7...``
======================== ======================================================

Sign-off's frozen check against the 1.1 DEF passes on ports, pins, pin
order, outline, placement, base layers and clock tree, with two clock-tree
exceptions listed by name in ``signoff/kettledrum_1_2.toml``:
``spare_spine_flop_92``, whose clock pin leaves its tie for an ``hclk``
leaf, and ``u_regfile.table_addr_valid$_SDFFE_PP0P_``, which leaves its
leaf for a tie.

Equivalence
-----------

The flag keeps no RTL name in the routed netlist. Sign-off's ``equiv``
pairs the spare flop with the flag of the 1.1 netlist by function and
passes. Its ``rtl`` check pairs registers by name, and the first whole
run failed it (``1 registers of the final netlist have no partner:
spare_spine_flop_92``, and so the flag's next state, ``hresp`` and the
four registers that read the flag). The 1.2 configuration lists the flag
under ``[[retimed]]``, with that reason, and the check then proves every
register's next state (``runs/signoff_1_2.rst``). The project's
routed-netlist check (``make equiv-final``) ended with no answer after 7
minutes on the plain netlist, with 351 registers unpaired. Its copy of the
netlist now swaps the names of the spare flop and the old flag flop, as
the spare list gives, and the 1.2 netlist is proved equal to the 1.1 RTL
in about a minute. Registers are matched freely there, so the swap guides
the pairing and the proof does not rest on it.

Bad inputs
----------

* The scan shift with the link out of the new flop cut (``make
  checks-bad``, ``--cut-after spare_spine_flop_92``) fails chain 23: the
  trace ends after 413 of 520 flops and ``FIGURE scan_chains_failing 1``.
* The base hash: with the first digit of ``eco/base_1_1.sha256`` changed
  in the clone of the release run, ``make eco-metal`` stops with
  ``build/kettledrum/eco/layout/kettledrum.def: FAILED`` and ``the base
  layout is not the released 1.1 layout`` (exit 2), and the stage does
  not start. With the hash restored the stage ran again in 62 s and wrote
  the same DEF (sha256 ``13d6a3b136e7...``), so it repeats exactly at 8
  threads.
