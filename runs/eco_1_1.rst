eco_1_1: the ECO of release 1.1 on the routed 1.0 layout
========================================================

Release 1.1 adds one flop to the bus register file, so that a
``TBL_RDATA_LO`` read before any ``TBL_ADDR`` write since ``hresetn`` ends
with ERROR (design review row 24). The change went in as an ECO on the
routed 1.0 database, with ``make eco`` on 8 threads. The stage first
checked that the rebuilt 1.0 DEF has the released hash
(``636b0f4b5480...``), so it started from the released layout.

Finding the change
------------------

Synthesis of the patched RTL gives a netlist whose cell mix differs from
the 1.0 netlist all over the block (for example 2,332 against 2,194
``FAx1_ASAP7_75t_L``), although only the register file changed. The
released cones could not be matched by shape, so ``flow/eco_cones.py``
compares functions. It took 420 candidates, the registers whose cone
reaches the new register or whose cone inputs differ, and every output,
and proved each equal or different with an SMT solver, registers matched
by name:

::

    registers added 1: u_regfile.table_addr_valid
    points compared 420, changed 5: u_ahb_slave.state[0] u_ahb_slave.state[1]
        u_ahb_slave.state[2] u_regfile.read_req hresp
    cone cells 93, sinks 5, new registers 1

The 415 other candidates are shadow and staging registers whose write
enable depends on the new flag only through a term that a write never
meets, and ``hreadyout``, which is low for a refused table read both as a
stall and as an ERROR. An earlier comparison with the equivalence checker
on the whole netlists ended undecided, because it found no partner for
the new register.

The patch
---------

======================== ========================================================
Item                     Count
======================== ========================================================
Cone cells added         93, placed at the mean of their neighbours and legalized
Registers added          1, ``DFFHQNx1`` on the ``hclk`` leaf of a bus register
1.0 cells removed        21 (19 gates, 2 repair inverters), all left driving nothing
1.0 cells resized, moved 0, 0
Spare cells added        592, and 160 tie cells (specification, Spare cells)
Nets routed again        307 in the stage, 578 by sign-off's count
Router DRC after fill    0, antennas 0, wiring faults 0
Run time                 2 min 20 s for the stage, 25 s for the synthesis
======================== ========================================================

Sign-off counts more rerouted nets than the stage because the router
also moved some wires of untouched nets next to the new pins. The
incremental global route left an overflow of 9 after its first pass and
1 track on one edge at the end, and detailed routing finished with no
violation.

The first run connected the new cones to the ``hresetn`` port net ahead
of its hold buffers. That loaded the port's hold chain and took 30 ps
from the ``hresetn`` to ``hreadyout`` path (``hclk`` setup +7.5 ps in
the stage). The stage now follows the port's buffers to the input buffer
and joins the new loads after it, where the 1.0 logic reads the port.
A second early fault was a tie cell and its net with the same name, which
made sign-off's netlist reader stop; tie nets are now named ``_low_``.

Timing
------

The stage's figures on its own extraction, worst slack in ps:

=================== ======= ======= ======= ===============================
Check               Before  Routed  After   Sign-off, 1.1
=================== ======= ======= ======= ===============================
``clk_core`` setup  +39.0   +39.0   +39.0   +46.6 (worst setup of all)
``hclk`` setup      +37.1   +22.3   +22.3   +67.6 (worst bus output)
Hold SS             +20.2   +20.1   +19.8   +19.0
Hold FF             +2.2    +2.2    +2.2    +8.7
=================== ======= ======= ======= ===============================

Before is the 1.0 layout and after the 1.1 layout after the stage's
repair, which found nothing to mend: it added, resized and moved no
cell. The ``hclk`` figure of the stage is that clock's worst path,
``hresetn`` to ``hreadyout``, whose input buffer now has three more
loads. The stage times port delays against its own clock arrivals, and
sign-off against the mean register arrival, so sign-off reads the bus
ports better. Sign-off reads the same setup and hold slack as on 1.0,
with ``hresetn`` to ``hresp`` the worst bus output at +67.6 ps.

Frozen items
------------

Sign-off's frozen check against the 1.0 DEF passes on ports, pins, pin
order, outline, placement and clock tree, with these exceptions
(``signoff/kettledrum_eco.toml``):

* the 21 removed cells, listed by name in the configuration and in the
  stage's ``changes.rpt``, each of which drove nothing once the cones of
  ``u_ahb_slave.state``, ``u_regfile.read_req`` and ``hresp`` were
  rebuilt;
* ``u_regfile.table_addr_valid``, the one new register, on a leaf of the
  ``hclk`` tree;
* the 215 spare flops, new sinks with their clock pins tied low.

The stage is deterministic at 8 threads: run again after a change to the
script's metal path, it wrote the same DEF (sha256 ``201f6494edc6...``).

Bad inputs
----------

* The base hash: with one digit of ``eco/base.sha256`` changed, the
  stage's guard reports ``build/kettledrum/final/kettledrum.def: FAILED``
  and exits 1, so the stage does not start.
* The spare flops: the floorplan check with ``--spares 'u_regfile.*'``,
  which names 498 chained bus flops as spares, fails both its chain items
  (``11330 of 11047 scan flops are in a chain`` and ``498 spare scan
  flops (u_regfile.*) are in no chain``). The scan shift with the same
  pattern counts 11,047 scan flops against the chains' 11,330 and exits 1
  (``MISS the chains hold 11330 flops, the netlist has 11047 scan
  flops``).
* The first-read run of design review row 24 fails on the 1.0 RTL
  (``make first-read-bad``: first-read misses 2, one unknown response
  cycle) and passes on the 1.1 RTL and netlist.

Not done
--------

The new register is not in a scan chain, so stuck-at faults in its cone
are not reached by scan. The spare flops are outside the chains too, by
design.
