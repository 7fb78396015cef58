Kettledrum documents
====================

Kettledrum is the asymmetric multilevel outphasing controller of one
transmit chain, built as two flat ASAP7 blocks at 1.40 GHz with five and
four lanes. Its documents are:

* `Kettledrum specification <specification.html>`_, the structure,
  floorplan and clocking with the derived sizes and margins
* `Kettledrum interface <interface.html>`_, the ports, registers, stage
  edges and resets, to the bit and the cycle
* `Kettledrum design review <design_review.html>`_, the faults found in
  the plan with their fixes and covering runs
* `Kettledrum integration notes <integration.html>`_, clocks, resets,
  port budgets, bus expectations, hand-off views, the releases and the
  known weaknesses
* `Kettledrum constraints <constraints.html>`_, the clocks, port budgets
  and every timing exception with its reason
* `Kettledrum project checks <checks.html>`_, the checks beside the
  sign-off with their bad inputs and figures
