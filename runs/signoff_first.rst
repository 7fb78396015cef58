First whole sign-off run
========================

The whole sign-off ran on the routed layout of ``lanes4_first_route``
(flow at aced19e, RTL at c01e349), with the testbench of d58627e. It took 24 minutes on 8 cores. The
figures are recorded in ``runs/signoff.csv``.

Verdict and misses
------------------

::

  SIGNOFF FAIL kettledrum (not signed off): 26 passed; failed: gatesim, ir
  FAIL  gatesim  13 of 24 items passed
        fail final/test=workload: fails from seed2: BENCH FAIL STATUS.table_busy
        set with no table access under way (cycle 57, 40.320 ns)
  FAIL  ir       0 of 2 items passed
        fail drop/VDD: 5.7721 % (at most 2), 40.4 mV at
        gen_lane[3].u_lane.u_lookahead.u_lookahead_ram.u_macro (29.203, 174.096)
        fail drop/VSS: 5.996 % (at most 2), 42 mV at the same macro

Everything else passed: lock, design, bench, coverage (99.6% of lines,
99.4% of branches), mutants (29 of 30 and 20 of 20; the survivor is the
reset synchronizer's first stage stuck low), size, structure, equiv, rtl,
crossings, placement, macros, grid, routing, power, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and
goals.

============================== ==========================
Figure                         Value
============================== ==========================
Setup slack, worst             +22.4 ps
Hold slack, worst              +12.6 ps
Power on test=workload (TT)    195.4 mW
Synthesized cells              42,043
Die area                       30,782 um2
Wire length                    403,950 um
============================== ==========================

Diagnosis
---------

The gate-level runs of an earlier run of the same layout had failed
everywhere, because the testbench then required ``scan_out`` to stay low
in functional mode, which the stitched netlist does not do. With that
check gone (d58627e) the synthesized netlist passes from every start, and
the final netlist fails from one random start only. In that start the
bus-side table write request of the register file powers up high. It
survives the bus reset while the core reset is seen, as the interface
asks for a write answered before both resets, so the core writes the
undefined staging word into every copy after the release and sets
``table_busy`` with no access under way. The four-state reset check on the
synthesized netlist shows the same request (``doc/checks.rst``). The fix
needs a rule in the interface for a write request that was never posted.

The IR drop is local. From ``ir/VDD.voltage.csv`` the four look-ahead
macros sit at 32 to 39 mV, while no other point drops more than 12.8 mV
(1.8%) and the mean is 4.4 mV. Each look-ahead macro draws its 1.5 mW
through a weak path from its M4 pins to the M9 pins.

Both misses are listed in ``signoff/pending``.
