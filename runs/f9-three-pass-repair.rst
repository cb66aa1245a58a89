F9: the flow from an empty build folder, with three passes of the last repair
==============================================================================

F9 ran the flow from an empty build folder in a worktree on a new machine of
the same kind: ``make THREADS=6 cts``, ``make THREADS=7 global_route``,
``make THREADS=14 route`` and ``make THREADS=14 build/ofe/5_4_eco.odb`` at
commit 7d479eb (F8's thread counts), then the last repair's passes at later
commits, each adding to the stage files only:

- 5_5 and 5_6 at a00afa9 (``make THREADS=14 build/ofe/5_6_eco.odb``);
- 5_7, the final database and the views at 2d09c8e (``make -o
  build/ofe/5_5_eco.odb -o build/ofe/5_6_eco.odb THREADS=14
  build/ofe/5_7_eco.odb`` and ``views``). 2d09c8e changes
  ``flow/eco_fix.tcl`` only by reading ``SETUP_MARGIN``, whose default is
  the 0.02 ns that 5_5 and 5_6 ran with, so ``-o`` kept 5_5 and 5_6, which
  make would otherwise have redone with the same result;
- ``signoff run signoff/ofe.toml -j 12 --record`` at 9acff68 (pending rows
  only), beside ``make -k scan-shift four-state check-final`` and the
  workload's power run, then ``make -k own-checks``.

The run took from 17:40 to 21:46 on 2026-12-22, the own checks included.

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
   * - placement, clock tree, global route, detailed route
     - -0.006 / -0.01; -0.336 / -1.35; -1.193 / -39.89
     - ; 0.043; -0.180
     - F8's figures, each equal; overflow 0; 0 router violations
   * - first repair round (5_3)
     - -0.868 / -24.62 read, 0.051 repaired
     - 0.021 after its route
     - 517 hold buffers, as F8
   * - second repair round (5_4)
     - +0.016 / 0
     - 0.050
     - F8's figures
   * - 5_5, first port-buffer rule (stopped)
     - -0.087 / -0.24 in the stage
     - 0.050
     - the rule took every cell but a buffer as logic and judged every port: 142 buffers, 134 of them in front of input ports' hold delay cells and one at ``test_mode``; the buffer at ``res_tready`` put its path to ``frames_tracked`` at -0.087 ns. Stopped during its reroute.
   * - 5_5
     - +0.025 / 0 in the stage; -0.031 / -0.04 read from its extraction
     - 0.050; -0.084
     - as F8's 5_5 (16 drivers, 171 port registers over 0.45 ns: 29 moved, 29 leaves moved, 38 unloaded clock buffers removed, 34 hold buffers), plus 8 buffers at the ``scan_out`` ports; 60 cells changed, largest displacement 74.8 um
   * - 5_6 (from 5_5's extraction)
     - +0.029 / 0 in the stage; -0.013 / -0.01 read from its extraction
     - 0.050; 0.049
     - 0 drivers; 9 port registers over 0.45 ns: 2 moved, 4 leaves moved, 3 clock buffers removed; 2 resized, 4 pin swaps, 32 hold buffers; 0 port buffers; 34 cells changed, largest displacement 124.9 um
   * - 5_7 (from 5_6's extraction, setup margin 0.05 ns)
     - +0.029 / 0 in the stage; +0.006 / 0 read from its extraction
     - 0.050; 0.050
     - 1 driver buffered (an SRAM read-data output); 29 port registers over 0.45 ns: 20 moved, 4 leaves moved; 6 hold buffers; 7 cells changed, largest displacement 34.9 um; after it the port registers of ``clk`` lie within 0.446 ns of the mean and no pin is over a slew, capacitance or fanout limit
   * - detailed route after 5_7
     -
     -
     - 8,984,221 um of wire, 1,121,462 vias, 0 router violations, 0 antenna violations

"Read from its extraction" is a session that reads the pass's database,
then the SPEF of each corner, then the constraints, as the next pass does.
The route stage's own report of the same extraction (``report_stage
after`` in ``flow/eco_route.tcl``) reads the constraints before the
extraction is loaded, and its port paths differ: it read 5_5 at -0.151 ns,
5_6 at -0.567 ns (``res_tready`` to ``frames_tracked``, and hold -0.249 ns
at the ``axi_wr_wdata`` outputs) and 5_7 at -0.156 ns, where the reading
above gives -0.031, -0.013 and +0.006 ns. That report is kept as it is in
this run; it is not the figure that the passes act on.

The port-buffer rule
--------------------

F8's sign-off found the eight ``scan_out`` ports meeting logic. The cause:
the ports leave the scan-out AND gates that the RTL instantiates
(``rtl/ofe_scan_out.sv``), and no stage puts a buffer there; they meet the
AND gates already in the placed database. The rule added to
``flow/eco_fix.tcl`` lists each port net with a cell pin other than a
buffer's, a delay cell's or an antenna diode's, leaving out the clocks and
the ports that case analysis holds in every mode (``scan_en``,
``test_mode``), and gives it a buffer beside the port. Read on F9's 5_4
database it found the eight ``scan_out`` ports alone (and not, for one, ``res_tready``,
which meets a hold delay cell). On a bad input made from that database (the
buffer it had just added at ``scan_out[3]`` taken out again, and the input
buffer of ``pix_tvalid`` removed so that the port meets a NAND gate) it
found those two ports and added two buffers; a second call found none. The
rule's first version, which took a delay cell for logic and judged every
port, is the stopped 5_5 in the table.

Sign-off
--------

``SIGNOFF PASS ofe: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` (21:13 to 21:35; ``runs/signoff.csv`` holds its figures,
written by ``--record``). The pending list held only the project's own
``ir_map`` row.

- ``slack`` (51 of 51): setup +0.0058 ns at the slow corner in ``func``
  and ``capture``, ``res_tready`` to ``frames_tracked[10]``; hold
  +0.0500 ns at the fast corner (``shift``), +0.1003 ns slow and
  +0.1046 ns typical; recovery 2.758 ns, removal 0.723 ns. F8: setup
  -0.051 ns, hold -0.084 ns.
- ``clocks`` (24 of 24): port skew 0.446 ns of ``clk`` at the slow corner
  (``u_results.u_slice.out_data[48]`` at 3.066 ns against a mean of
  2.621 ns), 0 of 595 port registers over 0.5 ns; ``pclk`` 0.129 ns;
  clock slew 140.7 ps against 150 ps. F8: 0.537 ns, 3 over.
- ``electrical`` (28 of 28): 0 pins over slew, capacitance or fanout; the
  nearest, ``u_engine.u_bank2_low.u_macro/B_DOUT[0]`` at 63.71 fF against
  64 fF and ``u_engine.u_bank1_high.u_macro/A_DIN[27]`` at 0.577 ns against
  0.595 ns, both slow; every port buffered. F8: the 8 ``scan_out`` ports.
- ``ir``: 1.023% (12.3 mV) on VDD and 0.965% (11.6 mV) on VSS against
  1.6%; ``power`` 162.0 mW (standard cells 142.5 mW, SRAMs 19.5 mW).
- ``lvs`` (413,301 instances, 163,194 nets, 571 ports, 0 opens, 0
  shorts), ``drc`` (590 KLayout rules, 0 markers; the kit's extra rules and
  density not run, as the command does for a design of over 10,000 cells),
  ``antenna``, ``routing``, ``rtl``, ``equiv``, ``gatesim``, ``crossings``,
  ``parasitics``, ``structure``, ``size`` (127,503 cells), ``goals`` (418
  cycles a feature, a 7-cycle loop, die 7,477,308 um2) and the rest passed.

The margins are thin: 5.8 ps of setup and 0.29 fF of capacitance.

Release run
-----------

``signoff run signoff/ofe.toml --release --out build/signoff/release -j 10``
on the same build folder at 9acff68, from 21:46 to 22:14 while the own
checks ran: ``SIGNOFF PASS ofe: 30 passed; not applicable: frozen, rebuilt,
levels, faults``. Under the release bars nothing may be open; its
``record`` check compared the figures with the committed
``runs/signoff.csv`` (21 of 21 items passed), and every figure equals the
first run's.

Own checks
----------

Run by ``make -k scan-shift four-state check-final`` and the workload's
power run beside the sign-off, then ``make -k own-checks``; all passed:

- scan shift through the final netlist (Verilator): 16,679 flops in 8
  chains of 2,085 (one of 2,084), 2 lockup latches, the pattern back after
  each chain's length in phase and with either clock a quarter late; 0
  failures.
- four-state (Icarus, synthesized netlist): 566 clk edges, 0 unknown
  control outputs, 0 access errors.
- IR map at 1.25 times the virus power: VDD 15.35 mV at (2090.9, 2029.9)
  um, among the fill unit's registers; VSS 14.47 mV at (2216.4, 1603.1)
  um, at ``clkbuf_6_61_0_clk_regs``; against 24 mV (pictures
  ``f9-ir-vdd.png`` and ``f9-ir-vss.png``, drawn by ``tests/power/ir_map.py``
  from the sign-off's voltage files).
- per-unit power: the virus above the workload in every unit's standard
  cells (142.50 mW against 129.22 mW in all; the nearest ratios 1.00 in
  ``u_registers``, ``u_core_reset`` and ``u_apb_reset``, and 1.01 in
  ``u_results`` and ``u_scan_out``); the SRAMs apart, 19.50 against 12.54 mW.
- floorplan check on the final database: utilization 60.5%, 15 macros,
  162,710 routed nets, 0 nets of two or more pins without a wire.
- views read back (``make views-load``): the LEF (569 signal pins, 6 VDD
  and 6 VSS pins) and the slow Liberty load as a macro; the port arcs of the
  read-back top differ from the sign-off's by 0.056 to 0.283 ns, each
  within its allowance.

The layout picture ``f9-routed.png`` is drawn by ``flow/image.py`` from
``6_final.def``.

Still open
----------

- F9 is not one ``make signoff`` from an empty folder at one commit: its
  stages ran under make at 7d479eb, a00afa9 and 2d09c8e, with ``-o`` for
  5_5 and 5_6 at the last (see the top). The stage files of each commit
  give the same stages, but the thread counts differ from stage to stage,
  and a single run at one ``THREADS`` has not been made.
- The last repair needed three passes; each pass's moves of port registers
  and hold buffers are judged without the changed nets' wires, and the
  third read +0.006 ns where it had repaired to +0.029 ns. The route
  stage's own after-report reads port paths wrongly (above).
- The margins at sign-off are 5.8 ps of setup, 50 ps of hold and 0.29 fF
  at the nearest capacitance pin.
