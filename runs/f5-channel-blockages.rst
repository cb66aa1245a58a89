F5: soft blockages over the macro channels for global placement
================================================================

F4's global route overflowed 354 times in the tile cache's top channel,
between ``u_engine.u_bank1_low`` and ``u_engine.u_bank0_low``, where
global placement had put cells at 73% density, much of it logic that does
not talk to the macros. F5 tried the cure that keeps global placement out
of the channels: a soft placement blockage over every gap of at most 200 um
between two macros, made by ``channel_blockages`` in ``flow/place.tcl``
before ``global_placement`` and destroyed right after it, so that the pin
drivers, repair buffers and the clock tree could still go there. Both
variants ran from an empty build folder (synthesis included) in worktrees
of their own; the flow is otherwise F4's.

- F5a, commit 36ff2fd, ``make THREADS=10 signoff``: every channel between
  macros, 29 blockages (the tile cache, the line buffers and the tensor
  sums, and the squares where two channels cross).
- F5b, the same procedure limited to the tile cache's macros (a filter on
  the 256x32 master in ``channel_blockages``), ``make THREADS=5
  global_route``. This variant was a commit on a side branch and did not
  land; the revert on main (e465613) removes both.

Global placement honoured the soft blockages: in F5a its fixed area rose
from 2,336,180 to 3,091,636 um² and the placer raised its target density
from 0.65 to 0.68 (GPL-0302). ``runs/f5-channel-density.py`` measured the
cell density in each channel after global placement and the pin drivers
(``3_1_global.odb``) and, for F4, at global route:

.. list-table::
   :header-rows: 1

   * - channel (um)
     - F4 at global route
     - F5a after global placement
     - F5b after global placement
   * - tile cache, bank1/bank0 low (1738-2441, 1932-2072)
     - 82.6%
     - 2.3%
     - 2.7%
   * - tile cache, bank3/bank2 low (1738-2441, 1478-1618)
     - 81.7%
     - 2.7%
     - 2.6%
   * - tile cache, bank1/bank0 high (2601-3303, 1932-2072)
     - 43.6%
     - 2.4%
     - 2.5%
   * - line buffers, low/high (10-695, 892-1032)
     - 58.1%
     - 2.8%
     - 43.3%
   * - tensor sums 1/0 (10-695, 273-412)
     - 55.2%
     - 2.9%
     - 48.2%

.. list-table::
   :header-rows: 1

   * - figure
     - F4
     - F5a
     - F5b
   * - placed setup WNS / TNS (ns)
     - -0.006 / -0.01
     - -0.447 / -25.50
     - -0.057 / -0.23
   * - after the tree: setup WNS (ns), hold (ns)
     - -0.336, 0.043
     - stopped
     - +0.034, 0.041
   * - global route: setup WNS / TNS (ns), hold (ns)
     - -1.587 / -47.97, -0.671
     - not reached
     - -1.020 / -26.96, -0.058
   * - global-route overflow (Metal2 / Metal3 / Metal4 / Metal5)
     - 354 (1 / 137 / 5 / 211)
     - not reached
     - 4,239 (794 / 501 / 2,176 / 768)

What the tools said
-------------------

- F5a, placement: the worst paths were the engine core's solver sums
  (``u_engine.u_core.ex[7]`` to ``u_solver.sum_x[29]``, -0.447 ns) and the
  read path of the tensor sums (``u_tensor.u_sums0.u_macro`` to
  ``u_sums0.read_data[2]``, -0.409 ns), whose registers were pushed out of
  the channel that the macro's pins face.
- F5a, clock tree: ``Error: cts.tcl, 119 no tap for target 2.149 ns near
  (352345, 404570)``, at the tensor sums' channel: the SRAM clock hook found
  no clock tap near the macro, since no register stood in the channel.
  The run stopped there.
- F5b, global route: the overflow moved from the channel to the upper bank
  row and the north strip above it (x 1,600 to 2,400 um, y 2,000 to
  2,250 um), mostly vertical (1,365 of 2,260 reported tiles). Cell density
  in the 40 um strip north of ``u_bank0_low`` rose from 0 to 33% in F4 to
  37 to 58%, with repair wire buffers (54 in one 100 um bin) and
  ``u_axi_read`` registers. The tile cache's fill and write-data logic,
  which feeds the macros' data inputs in the channels, was placed west of
  the tile cache instead, so the read data from the north ports ran west
  and back east across the bank row.

Conclusion
----------

The logic that crowds the tile channels is partly logic that belongs there:
the fill and write-data logic of the tile cache. Emptying the channels moved
the congestion to the bank row and the north strip, and emptying every
channel broke the SRAM clock taps and cost 0.44 ns at placement. The
blockages were reverted (e465613). The overflow was taken up at global route
instead, from F4's tree database (run F6, ``f6-routed.rst``).
