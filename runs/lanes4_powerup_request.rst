Four lanes: table write request at power-up
===========================================

The first whole sign-off run failed gatesim on the final netlist from one
random start (``runs/signoff_first.rst``)::

  fail final/test=workload: fails from seed2: BENCH FAIL STATUS.table_busy
  set with no table access under way (cycle 57, 40.320 ns)

The four-state reset check on the synthesized netlist had the same cause,
with ``rail_clk`` unknown to the end of the run.

Cause
-----

The register file held its table write request through ``hresetn`` for as
long as the core reset was seen, so that a write answered before both
resets would still be applied after the core's release. At power-up both
resets are asserted and the request has no defined value. From a start
with the request high, the core wrote the undefined staging word into
every copy after the release and set ``table_busy`` with no access under
way. No rule can tell a posted request from a power-up value, so the
outcome under both resets has to change.

Fix
---

RTL e24d0f5: ``hresetn`` now withdraws the request on its eighth cycle
whatever the core's state. A running core has taken the word by then and
completes it, so ``hresetn`` alone keeps its outcome. Under both resets a
write is dropped unless the core has already finished it. The interface
specification (Resets, Both resets) gives the outcome: each lane's copy
holds its old or the new word, the copies can differ, and ``table_busy``
clears within 40 ``hclk`` cycles after the later release. The testbench's
reset sweep checks exactly that per lane (e609648), and four RTL faults in
``tests/cases/table_*.patch`` make its new checks fail.

Results
-------

The flow was rebuilt from synthesis with ``make final`` (5 minutes on 8
threads). Sign-off was run with ``--only gatesim,slack,clocks``, the
function groups with ``--only lock,design,bench,coverage,mutants``, and the
reset check with ``make reset-x-synth``.

=============================== ======================= =======================
Item                            Before                  After
=============================== ======================= =======================
gatesim, final netlist          13 of 24 runs pass      24 of 24 runs pass
reset-x-synth, settled unknown  1 (``rail_clk``)        0
bench, coverage, mutants        pass                    pass (99.6% lines, 99.4% branches, 29 of 30)
Setup slack (sign-off, SS)      +22.4 ps                +37.1 ps
Hold slack (sign-off, FF)       +12.6 ps                +11.8 ps
=============================== ======================= =======================

The testbench of this run holds ``hresetn`` for its specified 16 cycles at
bring-up, which the gatesim run above did not yet have. The whole
sign-off run after it covers both.
