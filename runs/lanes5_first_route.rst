Five lanes: first route
=======================

The placed layout of ``lanes5_first_place`` taken through the scripted
``clk_core`` trunk, routing and the final database with the flow as it
stood at four lanes (58ae6a3).

Result
------

The layout routed clean and met setup and hold in both modes, but the
trunk's padding left ``clk_core`` far over its insertion budget.

========================== ===================
Item                       Value
========================== ===================
Setup, clk_core, SS        +25.7 ps
Setup, clk_sm, SS          +87.8 ps
Worst hold (shift, FF)     +11.3 ps
Router violations          0 (0 after fill)
Antenna violations         0
Global route overflow      1 track after the last incremental route
Area of cells and macros   24,083 um2
========================== ===================

The flow's clock report of the clock tree stage gave these arrivals at SS::

  trunk pin                  late_ps
  branch_0/Y                   497.1
  trunk_0/Y                    372.2

  clock       sinks    min_ps   mean_ps    max_ps   skew_ps
  clk_core    10841     647.0     655.2     696.0      49.0

Diagnosis
---------

At four lanes ``trunk_0`` drove the trunk at 82.7 ps. Here it stood at
372 ps, beside a mux at 22 ps. The timer's worst arrival on that pin came
from the shift mode::

   20.7 2526.9 v clk_scan_port_buffer6384/Y (BUFx12f_ASAP7_75t_SL)
   66.4 2593.3 ^ rebuffer959/Y (INVx1_ASAP7_75t_R)
  180.0 2773.3 v rebuffer960/Y (INVx1_ASAP7_75t_R)
  108.4 2881.7 v u_core_mux.u_clock_ao/Y (AO22x2_ASAP7_75t_SL)

In the functional mode ``clk_scan`` stops at both root muxes, so the
placement repair treats it as a data net. It drove the long wire from the
southwest corner to the bus mux, which the placer had put at mid height,
through two ``INVx1`` cells, and ``clk_scan`` reached the core mux 290 ps
after ``clk_core``. The trunk script measures each region's arrival as the
latest over every scene, so it balanced the shift mode. Padded on those
figures, the functional ``clk_core`` registers spread from 298 to 395 ps at
SS, 96 ps of skew.

Fix
---

The trunk script now removes every buffer and inverter between the
``clk_scan`` port and the two root muxes, puts the bus mux at the centroid
of its registers, drives the core mux from a port buffer beside the pin,
and carries ``clk_scan`` to the bus mux on trunk buffers (98305f3). The
shift arrival then follows the functional one through the core mux by a
constant, so the padding balances both modes alike. The next run is
``lanes5_trunk``.
