C1: clock tree, SRAM taps and repair
=====================================

The tree was built on the placed database of the wider tile-cache floorplan
(``make cts``, commit efd06d1) with the 60 SRAM clock pins set aside, at most
eight sinks a leaf, buffers every 200 um and ``sg13g2_buf_4`` to ``_16``.
It has 3,675 buffers; the register tree of ``clk`` is 14 to 15 buffers deep.
Arrival at the 15,449 registers of ``clk`` at the slow corner, from
placement parasitics::

    clk registers 15449: arrival min 2.699, 5% 2.851, mean 3.066, 95% 3.261, max 3.479 ns

Each SRAM then got one ``sg13g2_buf_8`` beside its clock pins. A first tap
was chosen from an estimate, and ``flow/sram_tune.tcl`` chose again among
the four best estimates of the ungated tree nets within 900 um, by
measuring each. Its lead over the mean arrival at the SRAM's wrapper
registers after the repair below (``sram_clock::report`` in
``4_3_cts.log``), against the 0.6 ns wanted:

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead (ns)
   * - tile cache, banks 0 to 3, low half
     - 0.65, 0.63, 0.67, 0.70
   * - tile cache, banks 0 to 3, high half
     - 0.15, 0.34, 0.66, 0.82
   * - line buffers ``line0_high``, ``line0_low``, ``line1``
     - 0.60, 0.59, 0.60
   * - tensor sums 0 to 3
     - 0.28, 0.24, 0.59, 0.61

Ten of the fifteen are within 0.15 ns. For the other five no candidate among
the four tried had the right arrival; the hold repair below covers their
inputs instead.

Repair (``flow/cts_repair.tcl``) read the SDC again with the tree built,
buffered ``scan_en`` and ``test_mode`` (2,992 buffers in three nets), gave
each of the 4,510 low and 1,232 high tie loads its own tie cell, and
repaired setup and then hold with ``scan_en`` free, so that the shift paths
were repaired too.

.. list-table::
   :header-rows: 1

   * - func, slow corner (setup) and fast corner (hold)
     - before repair
     - after repair
   * - setup WNS / TNS (ns)
     - -0.52 / -17.2 (placement, P2)
     - -0.094 / -0.27
   * - hold endpoints violating
     - 2,597
     - none (worst 0.023 ns)
   * - hold buffers
     -
     - 2,334 (+0.9% area)
   * - utilization
     - 55%
     - 58%

What failed or was left: the roots of eleven small gated trees drive 16 to
32 clock buffers, over the fanout limit of eight (``report_check_types``);
one data net in the AXI read slice has 132 loads and 5 ns of slew, which
``repair_design`` did not take up with the case analysis lifted; and four
SRAM B_DOUT pins see 0.07 pF against their 0.06 pF limit.
