F8: the whole flow from an empty build folder, with the last repair stage
=========================================================================

F8 ran the flow from an empty build folder in a worktree: ``make THREADS=6
cts``, ``make THREADS=7 global_route``, ``make THREADS=14 route`` and ``make
THREADS=14 build/ofe/5_4_eco.odb`` at commit 36e9b9b (the thread counts of
F4's and F6's stages), then, at commit 21821f9 (the last repair stage,
2e66d4c, added; no earlier stage's files changed), ``make THREADS=14 views``
and ``signoff run signoff/ofe.toml -j 12 --record``. It ran from 11:30 to
16:45 on 2026-12-22. The project's own checks were not run.

Stage figures
-------------

Slack is the flow's own, setup at the slow corner in ``func``, hold the
worst over the loaded corners; up to global route from estimates, after it
from the extraction at the slow, typical and fast corners.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold (ns)
     - other
   * - synthesis
     -
     -
     - 128,180 cells (F3's count)
   * - placement
     - -0.006 / -0.01
     -
     - F4's figures
   * - clock tree
     - -0.336 / -1.35
     - 0.043
     - F4's figures; 1,538 far repeaters; registers of ``clk`` 2.479 to 3.570 ns, mean 2.817 ns
   * - global route
     - -1.193 / -39.89
     - -0.180
     - overflow 0, F6's figures
   * - detailed route
     -
     -
     - 8,962,682 um of wire, 1,117,365 vias, F6's figures; 0 router violations
   * - first repair round (5_3)
     - -0.868 / -24.62
     - 0.021
     - 517 hold buffers (F6: 451); 9 slew, 14 capacitance, 1 fanout pins over
   * - second repair round (5_4)
     - +0.016 / 0
     - 0.050
     - 6 slew and 11 capacitance pins over, as F6
   * - last repair (5_5), in the stage
     - +0.025 / 0
     - 0.050
     - 16 drivers strengthened; 171 port registers of ``clk`` over 0.45 ns: 29 moved, 29 leaves moved (17 up their chain), 0 left; 38 unloaded clock buffers removed; 34 hold buffers; 0 fanout pins over; 52 cells changed, largest displacement 74.8 um
   * - last repair (5_5), rerouted and extracted
     - -0.140 / -0.45
     - -0.084
     - 0 slew, capacitance or fanout pins over in the flow's reading; 0 antenna violations; 8,981,521 um, 1,121,201 vias

The flow from empty reproduced F4's placement and tree figures and F6's
global and detailed route figures at the same thread counts. The first
repair round differs from F6's, whose flow files were older.

Sign-off
--------

``SIGNOFF OPEN ofe (not signed off): 26 passed; open: slack, clocks,
electrical``, each on its row in ``signoff/pending``. ``runs/signoff.csv``
holds its figures (written by ``--record``).

- ``slack`` (46 of 51 items): setup -0.0507 ns at the slow corner in
  ``func`` and ``capture``, ``u_axi_read.tag_read[1]`` to
  ``u_engine.u_fetch.gen_entry[0].u_descriptor_gate.u_cell/GATE``, 4
  endpoints; hold -0.0841 ns at the fast corner in every mode,
  ``u_cluster.u_table.read_flow_x_sum[16]`` to the scan input of
  ``u_engine.u_bank0_low.read_data[7]``, 5 endpoints. F7: setup +0.012 ns,
  hold -0.258 ns.
- ``clocks`` (22 of 24): port skew 0.537 ns against 0.5 ns at the slow
  corner, 3 of 595 port registers over, the worst
  ``u_axi_read.u_data_slice.spare_data[125]`` at 3.158 ns against a mean of
  2.621 ns. F7: 1.054 ns, 121 over.
- ``electrical`` (27 of 28): slew and capacitance now pass (F7: 6 and 11
  pins). The item that fails is ``port_buffers``: ``8 ports meet logic with
  no buffer or pad between: scan_out[0], scan_out[1], scan_out[2],
  scan_out[3], scan_out[4] and 3 more``. F7's record names only the slew
  and capacitance pins; the cause of the unbuffered scan-out ports was not
  traced.
- Passed: ``lock``, ``design``, ``size``, ``structure``, ``placement``,
  ``bench``, ``grid``, ``equiv``, ``antenna``, ``coverage``, ``macros``,
  ``gatesim``, ``crossings``, ``parasitics``, ``mutants``, ``corners``,
  ``power`` (161.98 mW), ``exceptions``, ``constrained``, ``sdc``, ``ir``
  (1.024% VDD, 0.964% VSS), ``rtl``, ``routing``, ``lvs``, ``drc`` and
  ``goals``.

Open after F8
-------------

- The setup and hold misses after the last repair's reroute: the stage
  judged +0.025 and +0.050 ns with its changed nets unextracted, and the
  reroute took 0.165 ns of setup and 0.134 ns of hold.
- The three port registers still over 0.5 ns, and the scan-out ports left
  without a buffer.
- The own checks on F8, and a layout picture of F8.
