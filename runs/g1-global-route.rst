G1: global route of the full design
====================================

``make global_route`` on the C1 database: a diode (``sg13g2_antennanp``)
beside each of the 4,648 SRAM inputs, ``repair_design`` from placement
parasitics in ``func`` (34 slew, 104 fanout and 4 capacitance misses,
215 buffers), then global routing on Metal2 to Metal5 with adjustments of
0.5, 0.35, 0.1 and 0.1 and 15 congestion iterations. It took 5.5 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          691202        319512           46.23%             0 /  2 / 218
    Metal3         1183016        536236           45.33%             3 /  0 / 189
    Metal4         1280221        167284           13.07%             1 /  2 / 379
    Metal5         1616661        159187            9.85%             4 /  0 / 506
    Total          4771100       1182219           24.78%             8 /  4 / 1292
    [INFO GRT-0018] Total wirelength: 11569744 um

.. list-table::
   :header-rows: 1

   * - figure
     - G0 (plan's channels)
     - G1
   * - overflow
     - 6,729
     - 1,292
   * - overflow on gcells of zero capacity
     - 6,188
     - 1,003

The tile cache no longer overflows. What remains lies at the east end of
the line-buffer block (x 800 to 1,600 um, y 0 to 800 um), where the tensor
unit's four sums macros share a channel that ends at the core's west edge,
the same dead end that G0 showed in the tile cache. The overflow per gcell
edge is at most 4, so the detailed router was started on it.

Slack from global-route parasitics, ``func``, before any repair at this
stage: setup -2.118 ns (TNS -231.8 ns) at the slow corner, hold -0.303 ns
at the fast corner. The worst setup paths run through size-1 cells that
now drive long wires (an ``inv_1`` of 1.15 ns and a ``nor2b_1`` of 2.1 ns in
the tensor unit's descriptor fetch, for instance), and the reset tree has a
``buf_1`` of 1.47 ns. Repair at this stage (``repair_design`` under
incremental global routing) ran 25 minutes without finishing its first
pass, and the antenna repair found 368 violations, inserted 233 jumpers
and 292 diodes and then spent 20 minutes rerouting 1,051 nets, so both were
stopped and left to the routed database.

Left open: the timing above, six clock nets over the fanout limit of eight,
19 capacitance misses (SRAM ``B_DOUT`` pins among them), and one net in the
AXI read slice (132 loads, 5.5 ns of slew) that ``repair_design`` leaves
alone in every stage so far, for a reason not yet found.
