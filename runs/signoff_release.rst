Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
3b709a1, which holds the record of ``signoff_lanes5``. It removed the
build, rebuilt the block from RTL to GDS and the hand-off views, ran
``signoff run signoff/kettledrum.toml --release`` and then every project
check. The rebuilt final DEF has the same sha256 (636b0f4b5480) as the
layout of ``lanes5_m2``, so the release is that layout.

Verdict
-------

::

  SIGNOFF PASS kettledrum: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Under the release bars nothing may be open and the main figures must lie
within 2% of ``runs/signoff.csv``::

  PASS  record       24 of 24 items passed, 0 s
  PASS  slack        42 of 42 items passed, 327 s
  PASS  clocks       16 of 16 items passed, 1073 s
  PASS  drc          3 of 3 items passed, 884 s
  PASS  ir           2 of 2 items passed
  ir drop/VDD 1.5546 % (at most 2), 10.9 mV at gen_lane[4].u_lane.u_lookahead.u_lookahead_ram.u_macro
  ir drop/VSS 1.51 % (at most 2), 10.6 mV at gen_lane[0].u_lane.u_lookahead.u_lookahead_ram.u_macro
  figures: ... synth_cells=52969 die_area_um2=38074 ... power_mw=245.93 period_ns=0.714
           setup_slack_ns=0.046593 hold_slack_ns=0.008653 ...

``lock`` did not apply in the clone, because the command compares the
limits with a locked copy beside the repository and the clone had none.
The same limits file passed ``lock`` in ``signoff_lanes5``, run from the
working repository. The other checks that do not apply are as in
``signoff_lanes5``.

Project checks
--------------

Every project check then ran on the rebuilt layout and passed, as
``make signoff`` printed at its end::

  step             exit
  signoff          0
  check            0
  scan-shift       0
  reset-x          0
  reset-x-synth    0
  flow-gate        0
  clock-report     0
  idle-power       0
  equiv            0
  equiv-final      0
  views-readback   0
  sign-off and project checks: 0 failed

Their figures equal those of ``signoff_lanes5`` and ``lanes5_m2``, since the
layout is the same: ``clk_core`` insertion 358.4 ps and skew 46.2 ps at SS,
idle power 1.95% of full load, no scan chain failing, the routed netlist
equivalent to the RTL, and every view read back with every budget met.
The whole target took 54 minutes on 8 threads, with a CI run of
``bash .ci/run`` on another clean clone beside it (nine steps passed in
21 minutes).
