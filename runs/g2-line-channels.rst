P3, C2, G2: wider line-buffer channels and split clock roots
=============================================================

G1 left 1,292 overflow at the open end of the line-buffer block, where the
tensor unit's four sums macros share a channel closed by the core's west
edge. The line-buffer block now gets the same 120 um of channel rows and
160 um between its columns as the tile cache (``flow/floorplan.py``), which
moves its second column 120 um east and its top 120 um north, still clear
of the tile cache. The C1 tree had also left the roots of small gated
trees with 16 to 32 loads; ``flow/cts_taps.tcl`` now splits the loads of
any clock buffer with more than eight among copies of it placed at each
group's centre (22 copies).

The three stages ran with ``make global_route`` from a clean build folder,
on the flow of this commit.

.. list-table::
   :header-rows: 1

   * - figure
     - P2, C1, G1
     - P3, C2, G2
   * - placed setup WNS / TNS (ns)
     - -0.524 / -17.24
     - -0.39 / -3.24
   * - after the tree: setup WNS / TNS (ns)
     - -0.094 / -0.27
     - 0.014 / 0
   * - after the tree: hold (ns), hold buffers
     - 0.023, 2,334
     - 0.013, 2,480
   * - clock nets over eight loads
     - 6
     - 0
   * - SRAM leads within 0.15 ns of 0.6 ns
     - 10 of 15
     - 11 of 15
   * - global-route overflow
     - 1,292
     - 0
   * - global-route wire length (m)
     - 11.57
     - 11.26
   * - setup / hold from global routes (ns)
     - -2.118 / -0.303
     - -1.294 / -0.111
   * - utilization after global route
     - 59%
     - 59%

::

    Metal2          691153        321429           46.51%             0 /  0 /  0
    Metal3         1181673        510363           43.19%             0 /  0 /  0
    Metal4         1280375        156375           12.21%             0 /  0 /  0
    Metal5         1618774        157210            9.71%             0 /  0 /  0
    Total          4771975       1145377           24.00%             0 /  0 /  0

The SRAM leads after the repair of C2 are 0.13 (bank 0 high), 0.26
(bank 1 high), 0.44 (sums 3) and 0.80 ns (sums 0), and 0.47 to 0.70 ns for
the other eleven. The clock arrivals at the 15,449 registers of ``clk``
span 2.81 to 3.28 ns between the 5th and 95th percentiles (C2, placement
parasitics).

Left open: setup from global routes is -1.294 ns (TNS -131 ns), to be
repaired on the routed database; 11 pins are over their capacitance limit;
the AXI read-slice net with 132 loads still has 5.45 ns of slew.
