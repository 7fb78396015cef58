Release 2.0
===========

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
aba3fb2 (``HOME`` not emptied). It emptied the build folder of every
level and built the six layouts, the five-lane 1.x levels one after the
other in their shared folder and the other folders side by side, each
flow on 8 threads. It then ran ``signoff run --release`` on each level in
turn, each with its own configuration, while the project checks ran
beside: every project check on the two 2.0 blocks, and the released DEF
hash on each 1.x level. The run took 80 minutes; memory in use
peaked at 26 GB.

The first attempt was stopped after its build phase. The 2.0 settings
that the top make exports (the trunk ECO among them) had reached the
1.0 flow through the environment, and its DEF missed the released hash,
so the 1.1 and 1.2 builds refused to start from it. The target now
removes those settings before it starts the levels (commit a9bd695),
and in this run every 1.x DEF came out with its released hash.

Verdict
-------

::

  kettledrum/2.0: SIGNOFF PASS kettledrum: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  kettledrum4/2.0: SIGNOFF PASS kettledrum4: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  kettledrum/1.0: SIGNOFF PASS kettledrum-1.0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  kettledrum/1.1: SIGNOFF PASS kettledrum-1.1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  kettledrum/1.2: SIGNOFF PASS kettledrum-1.2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  kettledrum4/1.3: SIGNOFF PASS kettledrum4-1.3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  commit: aba3fb2e8d5c
  time: 4809 s
  ALL LEVELS SIGNED OFF

========== ======== ===================== ========================= ================
Level      Verdict  DEF sha256            Configuration             Checks
========== ======== ===================== ========================= ================
2.0        PASS     ``b54c56145a8f``      ``kettledrum.toml``       11 of 11 pass
2.0, four  PASS     ``296c1003e599``      ``kettledrum4.toml``      11 of 11 pass
1.0        PASS     ``636b0f4b5480``      ``kettledrum_1_0.toml``   hash OK
1.1        PASS     ``201f6494edc6``      ``kettledrum_eco.toml``   hash OK
1.2        PASS     ``13d6a3b136e7``      ``kettledrum_1_2.toml``   hash OK
1.3, four  PASS     ``99254dd92bde``      ``kettledrum4_1_3.toml``  hash OK
========== ======== ===================== ========================= ================

Each level's ``record`` passed 24 of 24 items against its own rows of
``runs/signoff.csv``. The 1.x rows are those recorded at each release
(commits 3b709a1, b82f8b2, 20f0134 and 02c70ca) under the level's own
name, and the 2.0 rows those of run ``trunk_eco_2_0``. ``lock`` did not
apply in the clone, which has no locked copy of the limits beside it.

2.0 figures
-----------

Both 2.0 sign-off runs gave the figures of run ``trunk_eco_2_0`` exactly:

=============================== ====================== ======================
Figure                          ``kettledrum``         ``kettledrum4``
=============================== ====================== ======================
Setup at SS / hold              +23.4 / +12.0 ps       +23.0 / +10.6 ps
Synthesized cells               55,795                 44,508
Wire length                     638,770 um             519,480 um
Power at full load, TT          248.4 mW               198.9 mW
IR drop VDD / VSS               1.59% / 1.54%          1.45% / 1.40%
=============================== ====================== ======================

Project checks on the 2.0 blocks, each exit 0:

=================== ====================================== ======================================
Check               ``kettledrum``                         ``kettledrum4``
=================== ====================================== ======================================
``check``           utilization 61.7%, column slack        utilization 62.2%, column slack
                    12.75 um, SLVT 18.1% routed            30.72 um, SLVT 19.5% routed
``scan-shift``      24 chains, 11,739 flops loaded and     20 chains, 9,650 flops loaded and
                    read, 5,280 macro words unchanged      read, 4,224 macro words unchanged
``reset-x``         pass                                   pass
``reset-x-synth``   pass                                   pass
``flow-gate``       pass                                   pass
``clock-report``    PASS, ``clk_core`` skew 41.2 ps        PASS, ``clk_core`` skew 41.8 ps
``idle-power``      2.05% (1.31 of 64.0 mW)                2.30% (1.18 of 51.5 mW)
``equiv``           equivalent                             equivalent
``equiv-final``     equivalent                             equivalent
``views-readback``  READBACK PASS, SCAN READBACK PASS      READBACK PASS, SCAN READBACK PASS
``mbist-routed``    3 of 3 cases, 20,508 cycles            3 of 3 cases, 20,508 cycles
=================== ====================================== ======================================

The release run does not run the bad-input targets. On the five-lane 2.0
layout in the working repository, ``clock-report-bad``, ``checks-bad``
(the scan-hold cut ties 21 inputs and changes 3,964 words),
``idle-power-bad``, ``equiv-final-bad``, ``flow-gate-bad``,
``mbist-routed-bad`` and ``views-readback-bad`` each refused its bad
input after this run. ``layout-hash-bad`` refused a changed copy of the
1.0 DEF. The bad-input targets were not run on the 2.0 derivative's
released layout; ``mbist-routed-bad`` was, and refused its input.
