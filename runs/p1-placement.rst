P1: placement at 8.51 ns
========================

Run P1 is ``make BUILD=build/p1 place`` on commit b219163: synthesis as in
S1 (126,380 cells), floorplan, grid, timing-driven global placement at a
target density of 0.65, scan stitching, then ``repair_design``,
legalization, ``repair_timing`` and legalization again, with both corners
loaded and timing read at the slow corner in ``func``.

The outline follows from the scan-inserted cells and the macros at 53%
utilization: 3.83 mm² in a core of 3,294.24 x 2,196.18 um (die 3,313.44 x
2,256.66 um). That is larger than the plan's 2,700 x 1,800 um, because the
cells take 2.0 mm² after scan replacement against the plan's 0.75 mm²
(S1). The stitching made eight chains of 2,064 or 2,065 flops with two
lockup latches where a chain passes from ``clk`` to ``pclk``.

::

    [INFO GPL-1014] Final placement area: 2869253.06 (+3.86%)
    [INFO RSZ-0038] Inserted 487 buffers in 428 nets.
    [INFO RSZ-0040] Inserted 55 buffers.
    [INFO RSZ-0051] Resized 52 instances: 52 up, 0 up match, 0 down, 0 VT
    tns max -0.47
    wns max -0.12
    legalized HPWL        6428417.6 u

Eight endpoints fail, all in loop cycle 1 of the Gauss-Newton loop: the
Booth rows and carry-save tree of the update, from the accumulated sums
``ex`` and ``ey`` into the solver's ``sum_y`` and ``carry_y`` registers.

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
   * - ``u_engine.u_core.ey[3]``
     - ``u_engine.u_core.u_solver.sum_y[20]``
     - -0.118
   * - ``u_engine.u_core.ey[3]``
     - ``u_engine.u_core.u_solver.carry_y[21]``
     - -0.080
   * - ``u_engine.u_core.ey[3]``
     - ``u_engine.u_core.u_solver.sum_y[19]``
     - -0.062
   * - ``u_engine.u_core.ex[3]``
     - ``u_engine.u_core.u_solver.sum_y[31]``
     - -0.005

The worst slack of -0.118 ns lies within the -0.43 ns (5% of the period)
that the placement stage allows, so the RTL was not changed for it. The
SRAM read paths, expected to bind with the loop, have positive slack at
this stage. Clock tree, routing and extraction are not run, and hold is not
judged here.

Compared with P0, which placed the same netlist inside the unit regions,
P1 gains 1.1 ns of worst slack and cuts the legalized wire length from
22.6 m to 6.4 m.

Not checked in this run: the unit regions (not applied), the clock tree,
hold at either corner, routing congestion and every later stage.
