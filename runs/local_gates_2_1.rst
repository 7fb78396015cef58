Release 2.1: local clock gates at leaf level
============================================

Runs of ``make final LOCAL_GATES=1`` at five lanes on the RTL of commit
32e4752, which puts each lane's 59 self-test flops behind two local gates
(``u_test_gate_address``, 30 flops, and ``u_test_gate_control``, 29) and
its 64 calibration write-data flops behind two more (``u_write_gate_low``
and ``u_write_gate_high``, 32 each): 20 local gates in all. For
comparison the clock tree and routing stages were also run on the same
placed design without ``LOCAL_GATES``.

Left to the tree builder, each local gate hangs on a leaf of its lane
like a flop and gets a tree of its own below it. Its flops then came up
to 147 ps after the latest other register of the lane at SS, and the
``clk_core`` skew was 187.5 ps.

With ``LOCAL_GATES`` the clock tree stage takes every local gate off its
clock net before the tree is built and hangs it afterwards on a net above
the lane's leaf buffers, as one more leaf driver (``flow/local_gates.tcl``).
The first version took the net above the leaf buffer nearest the gate's
flops and the cell whose flops came nearest the other leaves on that net.
Every gate took ``ICGx8DC_ASAP7_75t_SL``, the strongest gate of the kit,
and still the flops came 10 to 25 ps after the lane's mean at SS. The
leaf buffers beside the gates are mostly ``BUFx12f``, a few ps faster
than the gate at the same load, and the tree has no leaf where the gated
flops were, so a gate's clock pin hangs 2 to 39 um from the nearest leaf
of its net (``cts/local_gates.rpt``). The clock report flagged five
gates. The nets above the leaves of one lane differ by 10 to 20 ps in
their leaves' mean, so the script now tries every such net within
``LOCAL_GATE_REACH`` (30 um) of the nearest and keeps the one that brings
the gate's flops nearest the lane's mean. Three gates are still flagged.

Clock report of the routed layouts, ``func`` at SS (the 2.0 layout of
record for reference):

=========================================== ========== ============ ============ ============
Figure at SS                                2.0        2.1, tree    2.1, nearest 2.1, chosen
                                                       builder      net          net
=========================================== ========== ============ ============ ============
``clk_core`` insertion, limit 380 ps        375.3      506.3        384.6        386.5
``clk_core`` skew, limit 60 ps              41.2       187.5        46.8         50.6
``clk_sm`` insertion, limit 450 ps          447.0      482.0        482.4        483.2
Regional gate arrivals, limit 25 ps         10.1       10.2         12.0         11.5
Port registers from their mean, limit 25 ps 13.9       80.3         24.0         15.8
Local gate flops outside the lane, limit 5  --         147.0        11.8         15.7
Local gates flagged                         --         20           5            3
Local gate enable setup / hold              --         +296 / +104  +259 / +128  +272 / +132
=========================================== ========== ============ ============ ============

The tree builder's column is the routed layout before the trunk ECO, the
others are final layouts. At FF the chosen nets give a ``clk_core`` skew
of 42.3 ps, flops at most 11.3 ps outside their lane and an enable hold
slack of +48.5 ps.

The three flagged gates, from ``ss.rpt``::

  gate                                                flops  min_ps mean_ps  max_ps  lane min  lane max  out_ps
  gen_lane[0].u_lane.u_mbist_lane.u_test_gate_control   29   374.1   375.7   381.8    350.4     366.1    15.7
  gen_lane[3].u_lane.u_mbist_lane.u_test_gate_control   29   358.5   361.7   375.9    338.6     361.8    14.1
  gen_lane[3].u_lane.u_cal_read.u_write_gate_low        32   364.1   365.4   366.9    338.6     361.8     5.1

Placement spreads the flops of the two self-test control gates, which
sit beside the macros of both column pairs, up to 81 um and 122 um from
their gate, and their own arrivals spread by 7.7 and 17.4 ps. No choice
of net mends that. The other 17 gates reach at most 2.8 ps past their
lane's range.

The router left no violations after routing and after the trunk ECO.
The flow's own timing on extracted routes gives setup +32.5 ps at SS and
hold +10.4 ps at FF (2.0: +24.0 and +12.1 ps). ``make local-gates`` passes
on the layout with all 20 gates, and ``make local-gates-bad`` moved
``gen_lane[0].u_lane.u_cal_read.u_write_gate_high.u_icg`` onto
``branch_0_out`` and saw exit 1.

The ``clk_sm`` insertion fails with and without the local gates. On this
placement the tree builder gives ``clk_sm`` two levels more towards the
``rail_clk`` port than on the 2.0 layout, and its latest registers, which
the report counts in the ``clk_core`` insertion too, arrive at 381 to
387 ps. That is left for the 2.1 tree work.

The chains of a lane pass through its local gates: the stitch, the
floorplan check, the scan description and its read-back name the lane
gate for a flop behind a local gate. On this layout ``make check``,
``make views-readback`` and ``make scan-shift`` pass (24 chains, all
11,749 flops loaded and unloaded, 5,280 macro words held), and the flow
gate finds no unconstrained endpoint, no constraint warning and no
negative slack, so the constraints need no change for the local gates.
The sign-off run, the equivalence checks, the idle power and the
four-lane derivative were not run.
