F1: first full sign-off run
===========================

``make final THREADS=12`` rebuilt the design from a clean build folder at
commit 0f428f6 (synthesis to GDS in 2 h 28 min). Every stage gave the
figures of the runs before it (setup 0.014 ns and hold 0.013 ns after the
tree, -1.294 ns and -0.111 ns from global routes, zero router violations,
8 antenna nets), so the database is the R1 database built again. Then
``signoff run signoff/ofe.toml -j 10 --record`` judged it in every mode
(``func``, ``shift``, ``capture``) at the slow, typical and fast corners,
with the virus run as the power workload and the six taps per rail as the
power sources. The run had not ended when this record was written: its DRC
was still running, so it gave no verdict, and it recorded no figures in
``runs/signoff.csv``. Every other check had printed its result, and those
are given here.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or first failing item
   * - lock, design, bench, coverage, mutants
     - pass
     - bench runs took 61 s on the loaded machine; mutants 26 of 30 and 19 of 20
   * - gatesim, equiv, placement, grid, macros, routing, lvs
     - pass
     - equiv compared in functional mode (scan_en and test_mode at 0)
   * - parasitics, corners, sdc, constrained, exceptions, power
     - pass
     - virus power 148.85 mW summed over the run's instance table
   * - size
     - open (listed)
     - 126,330 cells without buffers and ties, at most 93,000
   * - structure
     - fail
     - 42 constant outputs and 2 unread inputs not listed
   * - crossings
     - fail
     - the ``other`` entry for the reset ports matched nothing
   * - antenna
     - fail
     - 8 nets, worst ratio 378.19 against 200 on Metal3
   * - electrical
     - fail
     - 339 pins over the slew limit at the slow corner (worst 5.055 ns against
       2.507 ns), 35 over their capacitance limit (worst 213.8 fF against 64 fF
       at SRAM read data)
   * - slack
     - fail
     - setup -2.664 ns in ``func`` and ``capture`` at the slow corner (266
       endpoints, 398.6 ns in all); hold -0.116 ns (slow), -0.014 ns (typical),
       -0.087 ns (fast)
   * - clocks
     - fail
     - clock slew 231 ps against 150 ps at the typical corner, at 2 pins
   * - ir
     - fail
     - 2.22% on VDD (26.7 mV) and 2.27% on VSS (27.2 mV), at most 1.6%
   * - rtl
     - fail
     - 138 registers differ and 144 are undecided; 775 registers of the RTL
       found no partner by name
   * - drc
     - not finished
     - no marker from the decks that ended: the main deck's front-end and
       back-end parts, the well check and five of the six parts of the extra
       rules; the extra part with the latch-up rule LU.c, started at 09:42,
       was still running at 12:40, when the run was stopped

Causes
------

Structure and crossings were configuration faults, not design faults. The
constant outputs are the AXI fields that the interface fixes (16-byte
aligned INCR bursts of 16-byte beats, every write strobe set, at most 4 read
and 40 write beats) and the unread inputs are the two low APB address bits,
which the interface ignores; all are now listed under ``[[allow]]``. In the
test modes ``rst_n`` and ``presetn`` are held at 1 by case analysis, so no
reset crossing exists there and the second reset entry is removed.
A partial run on the same database with the corrected configuration (V1,
``--only structure,crossings``) passes both: 42 constant outputs and 2
unread inputs listed, 8 of 8 crossing items.

Setup is lost on size-1 cells that drive long routed wires. The worst path
starts at ``u_tensor.u_writer.bank[1]``, whose flop takes 1.22 ns, and an
``inv_1`` after it takes 2.16 ns. With extracted parasitics the slow corner
reads 1.4 ns worse than the global-route estimate of G2. The hold misses are
at SRAM data inputs of ``u_bank1_high``, whose clock lead is off by 0.41 ns
(C2), and at one scan input at the typical corner, which the flow does not
repair.

The slew misses sit on one net of the AXI read slice, ``_001987_``, with 132
loads. It is the output of a ``nor2b`` whose other input is a tie-high, so it
is constant, and ``repair_design`` never buffers it. The capacitance misses
are SRAM read-data pins (``B_DOUT``, limit 64 fF) that drive long wires.

The worst IR drop is in the north-east corner, at the SRAM row of the
engine's upper banks, the point farthest from the taps on the south and west
edges (pictures ``runs/f1-ir-vdd.png`` and ``runs/f1-ir-vss.png``, scale to
33.4 mV, with the worst drop at 1.25 times the virus power).

The rtl check compares the final netlist with the RTL register by register.
Of the 138 registers whose next state differs, 113 are in the pyramid's
framer, 12 in its writer and 10 in the level-1 builder; 775 registers of
the RTL found no partner by name although the synthesis script keeps flop
names ahead of mapping. The cause has not been found. The equivalence of the
final netlist with the synthesized one (equiv) passes, so the difference, if
real, lies between the RTL and synthesis.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain of the final netlist
     - pass: 8 chains of 2,065 and 2,064 flops, pattern seen after the chain
       length in all three clock phases
   * - four-state simulation of the synthesized netlist (Icarus)
     - pass: 566 clk edges, no unknown control output
   * - floorplan and scan check on the final database
     - pass except the unit regions (listed): utilization 58.8%, 156,881
       routed nets, none of two or more pins without a wire
   * - IR map at 1.25 times the virus power
     - fail: 33.37 mV on VDD and 34.02 mV on VSS, against 24 mV
   * - per-unit power, virus against workload
     - fail: the virus draws less than the workload in ``u_axi_read`` (3.621
       against 3.645 mW), ``u_predictor`` (1.358 against 1.373 mW) and the
       engine's SRAMs (12.262 against 12.288 mW); the workload's power run
       gave 132.58 mW
   * - loop bound and throughput from the run's figures
     - not run: the run's report had not been written

Not run: the stricter antenna deck that ``signoff help closing`` gives for
macro pins, and any timing repair on the routed database (see E1).
