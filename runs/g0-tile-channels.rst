G0: global route on the plan's tile-cache floorplan
====================================================

Trial global routes of the P1 floorplan, after the clock tree (``flow/cts.tcl``)
and before its timing repair. Two layer adjustments were tried, each with the
tie-cell and ``scan_en`` buffering and the macro-input diodes of
``flow/global_route.tcl`` and 15 congestion iterations. Both finished with
congestion::

    [WARNING GRT-0115] Global routing finished with congestion.

.. list-table::
   :header-rows: 1

   * - adjustment (Metal2, Metal3, Metal4, Metal5)
     - total overflow
     - overflow on gcells of zero capacity
   * - 0.3, 0.3, 0.3, 0.3
     - 9,389
     - 8,762
   * - 0.5, 0.35, 0.1, 0.1
     - 6,729
     - 6,188

Most of the overflow lies on vertical edges over the eight tile-cache macros
(x 2,000 to 3,300 um, y 1,440 to 2,200 um), where the macros' obstructions
leave Metal2 and Metal4 no tracks, and the rest on the west mouths of the two
tile-cache channels and in the 40 um gap between the two columns. A trace of
the routed database found 3,262 nets with a pin in the upper channel and
2,972 in the lower one. Only 362 and 465 of them leave the tile-cache block,
so the channels were full of local wiring, and the nets that had to leave
could do so only through the west mouth or the gap between the columns,
since the channels end at the core's east edge.

The first attempt, with 0.65, 0.5, 0.15 and 0.15 and 50 iterations, was
stopped after 11 iterations at about a minute each.

Fix
---

``flow/floorplan.py`` now gives the tile-cache channels 120 um of rows
(140 um between the pin edges, from 80) and sets the two columns 160 um
apart (from 40). The block grows from about 1,450 x 750 um to 1,570 x
870 um, still clear of the line buffers. The same trials also showed two
tie nets with 2,221 and 6,491 loads and ``scan_en`` with 16,587, all
unbuffered because they are constant in ``func``; ``flow/cts_repair.tcl``
now gives each tie load its own tie cell and buffers ``scan_en`` and
``test_mode`` with the case analysis lifted.

Not checked: timing at global route, which read -1.66 ns (setup) and
-1.99 ns (hold) before any repair after the tree.
