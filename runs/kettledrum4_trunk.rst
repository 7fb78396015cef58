Four lanes: trunk with the control gate padded
==============================================

Runs of ``make BLOCK=kettledrum4 cts`` on the first placed layout, at
commit d3434ba and then with the trunk script of 23d97a2.

At four lanes the trunk has five ends. The lane gates lie at 26.4, 60.2,
136.6 and 170.9 um and pair off by position, (0, 1) and (2, 3), each pair
on one buffer midway between its gates. The two forks sit at 43.3 and
153.7 um, 75 um of wire from the split at the die centre on either side.
The control gate lies at (88.8, 101.1) um, 13 um from the split, and has
no partner, so with the five-lane rule its branch buffer stands beside
it. The design review expected it about 50 ps early (row 34).

The first run measured it 9.9 ps ahead of the latest lane gate, well
inside the 25 ps of the specification but more than half a pad::

  gate clock pin                          late_ps
  gen_lane[0].u_lane_gate.u_icg/CLK         171.3
  gen_lane[1].u_lane_gate.u_icg/CLK         172.7
  gen_lane[2].u_lane_gate.u_icg/CLK         172.4
  gen_lane[3].u_lane_gate.u_icg/CLK         171.0
  u_ctrl_gate.u_icg/CLK                     162.8

The strong trunk buffers and the double-width M6 and M7 wires make the
75 um of the pairs' forks cost about 8 ps, not 50.

Two ways of padding
-------------------

A pad buffer (the regional pad cell, ``BUFx2``) ahead of the control gate
overshot: it added 19.3 ps and left the gate 9.4 ps late (182.1 ps), so
the spread of the gates stayed at 11 ps.

Moving the control gate's branch buffer beside the nearer fork, 58 um
away, makes its clock run the pairs' trunk wire and come back. The gate
then arrives among the lane gates::

  gate     before_ps  after_ps branch
  control      163.7     174.3 moved beside the nearest fork
  lane0        172.4     172.1 as built
  lane1        173.8     173.5 as built
  lane2        173.3     174.3 as built
  lane3        171.9     172.9 as built

The trunk script now measures every gate's arrival once the regional
trees are built and moves the branch buffer of a gate without a partner
beside the nearest fork if that gate is more than half a pad (7.5 ps)
ahead of the latest gate. The divide gate behind the control gate moves
with it, and the regional padding then brings every region to the
latest region's mean register arrival as before.

========================= ======== ========= =========== ========
Trunk                     Control  Gate      Setup SS    Hold FF
                          gate ps  spread ps ps          ps
========================= ======== ========= =========== ========
five-lane rule            162.8    9.9       +20.4       +10.1
pad ahead of the gate     182.1    11.1      +32.9       +10.6
branch beside the fork    173.2    2.4       +32.2       +10.0
========================= ======== ========= =========== ========

The slacks are the clock tree stage's own, with propagated clocks before
routing. At five lanes the control gate arrives 5.6 ps ahead of the
latest gate, under half a pad, so its branch stays as built and the
five-lane cts, route and final DEFs kept their hashes when rebuilt.

On the routed layout the clock report (``make clock-report
BLOCK=kettledrum4``) gives a gate spread of 6.8 ps at SS and at FF, with
the control gate named among the five regional gates
(``runs/clock_report_kettledrum4_ss.txt``).
