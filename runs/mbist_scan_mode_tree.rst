Release 2.0: slew on the scan_mode tree
=======================================

The first route of the derivative (DEF sha256 ``e7151f26000a``) failed
sign-off's electrical check at SS in both modes::

    fail slew/func/SS: 10 pins over; worst _051020_/B 0.3822 ns (at most 0.32)

Every pin over the limit was on the ``scan_mode`` tree, which holds the
macro enables and selects the clock at both root muxes. The place stage
had buffered that tree (``rebuffer685`` an INVx4 driving 9 loads about
60 um away), and the timing repair of the clock tree stage then sized it
down to INVx1. Case analysis holds ``scan_mode`` in both modes, so no
path runs through the tree, the repair sized it for area alone, and no
later design repair looks at a net that is constant. The five-lane block
passed only because its tree happened to keep larger cells.

Fixes
-----

We took the fixes in four runs of both blocks, each judged with
``signoff run ... --only slack,electrical``. All are release 2.0 settings
(``CASE_PORT_TREES``, ``ROOT_SELECT_BESIDE``), so the 1.x flows are
unchanged.

* The buffers and inverters of the ``scan_mode`` tree are kept from timing
  repair (``dont_touch``) once the design repair has built them. They are
  released while the port buffers go in, so ``scan_mode`` keeps its port
  buffer. The derivative then failed at 5 pins, worst
  ``u_core_mux.u_clock_ao/B2`` at 0.329 ns.
* The tree is repaired again at global route, with 20% of the slew limit
  in hand. This moved the failure to the select inverters of the root
  muxes: ``u_core_mux.u_select_inv/Y`` at 0.342 ns. Those are RTL cells
  that repair must not resize, placed about 90 um from their muxes.
* The clock trunk places each select inverter beside its mux. The long
  wire moved to the tree's net into both corners, and the derivative failed
  at 5 pins again (0.330 ns), since repair still saw no slew on a net that
  case analysis holds.
* The repair of the tree lifts the case values of ``scan_mode`` in both
  modes and reads the constraints again afterwards. It then found the one
  slow net and buffered it.

Result
------

=============================== ================== ======================
Layout                          ``kettledrum``     ``kettledrum4``
=============================== ================== ======================
DEF sha256                      ``b45f6fb014ae``   ``5cf7a0f3078c``
Sign-off electrical             pass               pass (slew 0.266 ns)
Sign-off setup / hold           +24.7 / +11.9 ps   +40.9 / +12.2 ps
Flow setup / hold, ``clk_core`` +27.7 / +12.5 ps   +39.8 / +12.1 ps
Global-route overflow           44 tracks          13 tracks
Router DRC after fill           0                  0
=============================== ================== ======================

The five-lane layout of the third fix (``f77085e1bc3e``) passed slack and
electrical at +27.3 / +11.9 ps, and the fourth fix changed it again. The
whole sign-off runs of both blocks are in ``signoff_2_0``. The 1.0, 1.1,
1.2 and 1.3 DEFs were rebuilt after the change with their released
hashes.

Not checked here: the routed slew of the tree at FF and TT beyond what
sign-off reports, and whether the 20% margin is more than the tree needs.
