Release 2.0: whole sign-off runs and clock reports
==================================================

``signoff run signoff/kettledrum.toml`` and ``signoff run
signoff/kettledrum4.toml`` were run whole on the layouts of record after
the ``scan_mode`` tree fix (run ``mbist_scan_mode_tree``), one at a time.
The first whole run of the derivative failed only ``record``, because
``runs/signoff.csv`` still held the 1.3 figures (44,508 synthesized cells
against 42,174, 5.19e5 um of wire against 4.26e5). Both blocks were then
run with ``--record``, which wrote their 2.0 figures into that file.

Sign-off
--------

=============================== ======================= =======================
Figure                          ``kettledrum``          ``kettledrum4``
=============================== ======================= =======================
DEF sha256                      ``a8fa4a4dc869``        ``5cf7a0f3078c``
Verdict                         SIGNOFF PASS, 29 checks SIGNOFF PASS, 28 checks
Setup at SS / hold at FF        +30.6 / +12.0 ps        +40.9 / +12.2 ps
Synthesized cells               55,795                  44,508
Die                             38,998 um2              31,122 um2
IR drop                         1.59%                   1.45%
Mutants caught                  29 of 30, 20 of 20      30 of 30, 20 of 20
Line and branch coverage        100% and 100%           100% and 100%
=============================== ======================= =======================

The five-lane whole run with ``--record`` (SIGNOFF PASS, 28 checks, setup
+24.7 ps, hold +11.9 ps, IR 1.59%) judged the layout ``b45f6fb014ae``.
The clock trunk fix below changed that layout, and the five-lane column
comes from the whole run on ``a8fa4a4dc869``, whose ``record`` check
passed against the figures recorded on ``b45f6fb014ae``. The derivative's
column is its ``--record`` run, with ``record`` not applicable. Its
layout is the same before and after the trunk fix, which changes only a
tree that has an unloaded leaf.

Clock report
------------

``make clock-report`` fails on both blocks, on the ``clk_core`` skew at SS
(and ``clk_scan`` in shift, which runs the same tree)::

    FAIL clock_skew_clk_core_ss_ps 62.4 above 60        (kettledrum)
    FAIL clock_skew_clk_core_ss_ps 64.8 above 60        (kettledrum4)

============================================ ================ ================
Figure at SS (FF)                            ``kettledrum``   ``kettledrum4``
============================================ ================ ================
``clk_core`` insertion, limit 380 ps         375.3 (243.9)    349.5 (227.0)
``clk_sm`` insertion, limit 450 ps           446.9 (282.3)    416.9 (259.4)
``clk_core`` skew, limit 60 ps               62.4 (38.9)      64.8 (40.3)
``hclk`` skew                                11.1 (9.9)       12.6 (12.0)
Regional gate arrivals, limit 25 ps          10.1 (9.6)       3.0 (2.3)
Port registers from their mean, limit 25 ps  18.7 (13.7)      18.9 (11.6)
Gate enable setup / hold                     +278.2 / +240.5  +284.3 / +235.2
============================================ ================ ================

The skew is the control region's. Its registers arrive about 30 ps after
the lanes' at SS (five lanes: control mean 360.1 ps, lanes 320.5 to
336.6 ps; four lanes: 334.5 ps against 296.5 to 316.4 ps). The trunk pads
balanced the regions within 13 ps on the clock tree stage's placement
estimates (five lanes: control 369.6 ps, lanes 358.4 to 371.0 ps), and
extraction then took 30 to 40 ps off each lane but only about 10 ps off
the control region, whose leaf nets run along the narrow spine. The pads
follow estimates that do not hold for that region. Global-route
parasitics are no better a basis: at global route the five-lane
``clk_core`` registers read 381.5 to 469.2 ps (mean 403.3 ps), further
from the extracted figures than the placement estimate. The pads must
therefore follow extracted arrivals, by a scripted ECO on the routed
database that moves pads between the control region and the lanes and
reroutes their nets. That stage is not written yet.

The first clock report of the five-lane layout could not run at all: a
leaf buffer of the control tree drove nothing, because the trunk moves
the divide gate off the leaf that the tree builder gave it. The trunk now
removes such a buffer, which changed the five-lane layout only.

Other checks
------------

On both layouts of record, ``make check``, ``make scan-shift`` (with every
word of every macro unchanged through a scan load: 5,280 and 4,224
words), ``make flow-gate``, ``make equiv-final``, ``make idle-power``,
``make views`` and ``make views-readback`` (READBACK PASS, SCAN READBACK
PASS) passed. Idle power is 2.05% of full load at five lanes (1.31 of
64.0 mW) and 2.29% at four (1.18 of 51.5 mW). ``make reset-x`` and ``make
reset-x-synth`` passed on the derivative; on the five-lane RTL
``reset-x`` passed in CI. ``make checks-bad`` refused every bad input on
the five-lane layout, the new scan-hold case included. ``make equiv`` ran
in CI only. Pictures of the routed 2.0 blocks were not made.

Resolution
----------

The trunk ECO stage of run ``trunk_eco_2_0`` sets the pads on the routed
layout. On its layouts the clock report passes on both blocks (skew 41.2
and 41.8 ps) and the whole sign-off runs pass again; the release run
``signoff_release_2_0`` judges those layouts.
