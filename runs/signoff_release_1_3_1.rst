Release 1.3.1
=============

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
87dcfa9 with an empty ``HOME``. For each block in turn it removed the
build and rebuilt it from its own sources (for ``kettledrum`` the 1.0
layout, the ECO of 1.1 and the metal-only change of 1.2, for
``kettledrum4`` the whole flow at four lanes), built the GDS and the
hand-off views, the scan description among them, ran ``signoff run`` with
``--release`` and then every project check. It took 65 minutes
on 8 threads.

Release 1.3.1 changes no layout, and every DEF came out bit for bit: the
five-lane 1.0 final DEF has sha256 636b0f4b5480, the 1.1 DEF
201f6494edc6, the 1.2 DEF 13d6a3b136e7 and the derivative's final DEF
99254dd92bde.

Verdict
-------

::

  kettledrum: SIGNOFF PASS kettledrum: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  kettledrum4: SIGNOFF PASS kettledrum4: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  sign-off and project checks: 0 failed (each block)

``record`` passed 24 of 24 items for each block, so the main figures lie
within 2% of ``runs/signoff.csv`` and are those of release 1.3. ``lock``
did not apply in the clone, which has no locked copy of the limits beside
it.

Scan description
----------------

``make views`` wrote ``kettledrum.scan`` and ``kettledrum4.scan`` from the
release databases, and ``make views-readback`` traced them again in the
hand-off netlists. The five-lane description is byte for byte the one
written in the working repository.

=============================== ======================== ========================
Figure                          ``kettledrum`` (1.2)     ``kettledrum4`` (1.3)
=============================== ======================== ========================
Chains                          24                       20
Lengths                         15 to 804                13 to 762
Flops in chains                 11,331                   9,316
Link cells, buffers/inverters   400 / 410                378 / 462
Parity changes                  11,741                   9,778
Outside the chains              235 (214 spare, 1 clock  205 (187 spare, 18 not a
                                tied, 20 not a scan      scan flop)
                                flop)
Macros                          25                       20
Scan read-back                  SCAN READBACK PASS, 0    SCAN READBACK PASS, 0
                                faults                   faults
Scan shift, flops flushed       11,331                   9,316
Loaded flops read right         11,331 of 11,331         9,316 of 9,316
=============================== ======================== ========================

::

  FIGURE scan_chains 24
  FIGURE scan_elements 11331
  FIGURE scan_link_cells 810
  FIGURE scan_parity_changes 11741
  FIGURE scan_readback_faults 0
  SCAN READBACK PASS

Two points were settled before this run. The writer's first version
named the ``clk_sm`` chain (chain 22 at five lanes, 18 at four) by its
master clock, ``clk_core``. Taking each flop's clock as the timer names
it then stopped the writer (``chain 22 has flops of the domains
clk_core, clk_sm``), because the master clock passes the divide gate
beside the clock generated there, so every flop behind it sees both. The
writer now takes the generated clock, and the chain reads ``clk_sm``.
The first scan shift with the description read eight flops a chain after
the load (192 and 160). Reading every chained flop cost 5 s more of
model build at four lanes (80 to 85 s) and nothing in the run, so the
check now reads all of them.

Project checks
--------------

=================== ==== ============================================ ============================================
Check               Exit kettledrum (1.2)                             kettledrum4 (1.3)
=================== ==== ============================================ ============================================
``check``           0    floorplan and scan targets                   floorplan and scan targets
``scan-shift``      0    24 chains flushed, 11,331 flops loaded and   20 chains flushed, 9,316 flops loaded and
                         read right                                   read right
``reset-x``         0    reset settles, first table read ERROR        the same at four lanes
``reset-x-synth``   0    the same on the synthesized netlist          the same on the synthesized netlist
``flow-gate``       0    FLOW GATE PASS                               FLOW GATE PASS
``clock-report``    0    CLOCK REPORT PASS                            CLOCK REPORT PASS
``idle-power``      0    1.95% of full load                           2.17% of full load
``equiv``           0    synthesized netlist equivalent to the RTL    synthesized netlist equivalent to the RTL
``equiv-final``     0    routed 1.2 netlist equivalent to the RTL     routed netlist equivalent to the RTL
``views-readback``  0    READBACK PASS, SCAN READBACK PASS            READBACK PASS, SCAN READBACK PASS
=================== ==== ============================================ ============================================

Bad inputs
----------

From the working repository at the same sources, on both blocks, each
bad-input target of the scan description refused its input:

=========================== ============================================= ==========================================
Target                      Bad input                                     Result on both blocks
=========================== ============================================= ==========================================
``scan-readback-bad``       flops 1 and 2 of chain 0 swapped              exit 1, ``FAIL chain 0: element .. (flop
                                                                          1) instance ...``
``scan-readback-bad``       parity_in of flop 3 of chain 0 flipped        exit 1, ``FAIL chain 0: ... parity_in 1,
                                                                          netlist 0``
``scan-description-bad``    scan input of flop 2 of chain 0 left open in  writer stops, no file, ``chain 0 breaks
                            a copy of the release database                after`` flop 1
``checks-bad``              both parities of flop 1 of chain 0 flipped    exit 1, ``scan_loaded_flops_wrong 1``
                                                                          (read wrong, unload right)
=========================== ============================================= ==========================================

``checks-bad`` also still refused the cut link, the swapped scan inputs
and the reset fault on both blocks, and the cut after the used spare on
the five-lane block.

Continuous integration
----------------------

``bash .ci/run`` on a clean clone of the same commit, with an empty
``HOME``, passed all 19 steps in 24.2 minutes, the derivative's scan
shift (119 s) among them::

  === scan-shift passed in 138 s
  === scan-shift4 passed in 119 s
  === reset-x passed in 7 s
  ci: 19 passed, 0 failed

Not run here
------------

``views-readback-bad``, ``views-bad``, ``check-bad``,
``clock-report-bad``, ``idle-power-bad``, ``equiv-final-bad`` and
``flow-gate-bad`` were not run again, since their inputs are unchanged
from release 1.3 (``runs/signoff_release_1_3.rst``). The two scan
targets that ``views-readback-bad`` runs were run on their own.
