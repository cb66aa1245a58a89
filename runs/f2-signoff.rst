F2: full sign-off run of the repaired layout
============================================

``make signoff THREADS=8`` at commit b6d7a31, on the build folder of F1 and
E3: every stage up to the routed database was up to date, so it ran the
final stage on E3's ``5_4_eco.odb`` (filler cells, final database, netlist,
GDS), then ``signoff run signoff/ofe.toml -j 12 --record`` and the
project's own checks. The sign-off judged the design in every mode
(``func``, ``shift``, ``capture``) at the slow, typical and fast corners,
with the virus run as the power workload and the six taps per rail as the
power sources. The run took 3,080 s, and its verdict is::

    SIGNOFF OPEN ofe (not signed off): 23 passed; open: size, rtl, ir, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every check that fails is listed in ``signoff/pending``, and the run wrote
its 18 figures to ``runs/signoff.csv``. A first attempt at the commit before
(b0aa5c6) was stopped after seven minutes: its antenna check passed and
flagged the pending antenna row as one under which nothing fails, so the
row was removed (b6d7a31) and the run started again.

The kit's extra DRC rules were left out (``[decks] extra_rules = false``,
as a release of over 10,000 cells leaves them out); the run notes it. In
F1 their latch-up part had run for three hours without a result. Density
was not checked (no fill).

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or first failing item
   * - lock, design, structure, crossings, placement, grid, macros
     - pass
     - 42 constant outputs and 2 unread inputs, as listed
   * - bench, coverage, mutants, gatesim, equiv
     - pass
     - bench runs took 53 s on the shared machine (over 40 s, noted);
       gatesim 20 of 20
   * - antenna, routing, lvs, drc
     - pass
     - no antenna net; DRC main deck (front and back end) and well check
       without a marker; LVS 11 of 11
   * - parasitics, corners, power, sdc, constrained, exceptions, goals
     - pass
     - virus power 148.93 mW; loop 7 cycles, 418 cycles a feature
   * - size
     - open (listed)
     - 126,330 cells without buffers and ties, at most 93,000
   * - slack
     - open (listed)
     - setup -0.488 ns in ``func`` and ``capture`` at the slow corner, 12
       endpoints, 3.375 ns in all, from ``u_engine.u_core.dx[10]`` to
       ``u_engine.u_core.bank_read_address[16]``; hold met at every corner
       (0.067 ns)
   * - electrical
     - open (listed)
     - 181 pins over the slew limit at the slow corner (99 typical, 47 fast),
       worst ``u_engine.u_bank1_low.u_macro/B_ADDR[1]`` at 1.23 ns against
       0.595 ns; 10 pins over their capacitance limit at the slow corner, worst
       ``place36650/X`` at 347.2 fF against 300 fF
   * - clocks
     - open (listed)
     - clock slew 233.7 ps against 150 ps at the typical corner, at 2 pins,
       the worst ``u_cluster.record_data[62]``
   * - ir
     - open (listed)
     - 2.23% on VDD (26.7 mV) and 2.27% on VSS (27.3 mV), at most 1.6%
   * - rtl
     - open (listed)
     - 906 of 16,647 registers' next states differ from the RTL: 117 by a
       counterexample (113 in the pyramid's framer), 789 without a partner
       by name; 144 undecided; 72 SRAM inputs unmatched

Against F1
----------

.. list-table::
   :header-rows: 1

   * -
     - F1 (routed, no repair)
     - F2 (after E3's two repair rounds)
   * - setup WNS, slow corner (ns)
     - -2.664
     - -0.488
   * - setup endpoints missing, TNS (ns)
     - 266, -398.6
     - 12, -3.375
   * - hold, worst corner (ns)
     - -0.116
     - 0.067
   * - antenna nets
     - 8
     - 0
   * - slew pins over, slow corner
     - 339 (worst 5.055 ns)
     - 181 (worst 3.073 ns on a logic pin, 1.23 ns on an SRAM pin)
   * - capacitance pins over, slow corner
     - 35 (worst 213.8 fF at 64 fF)
     - 10 (worst 347.2 fF at 300 fF)
   * - virus power (mW)
     - 148.85
     - 148.93
   * - static drop VDD / VSS
     - 2.22% / 2.27%
     - 2.23% / 2.27%
   * - registers differing from the RTL
     - 913
     - 906
   * - DRC
     - not finished (extra rules running)
     - pass, extra rules left out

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
     - pass except the unit regions (listed): utilization 58.9%, 157,224
       routed nets, none of two or more pins without a wire
   * - IR map at 1.25 times the virus power
     - fail: 33.38 mV on VDD and 34.09 mV on VSS against 24 mV, the worst at
       the engine's north-east SRAM row (pictures ``runs/f2-ir-vdd.png`` and
       ``runs/f2-ir-vss.png``)
   * - per-unit power, virus against workload
     - fail: the virus draws less than the workload in ``u_axi_read`` (3.622
       against 3.645 mW), ``u_predictor`` (1.358 against 1.373 mW) and the
       engine's SRAMs (12.240 against 12.265 mW); the workload's power run
       gave 132.65 mW
   * - loop bound and throughput from the run's figures
     - pass: ``bench_loop_cycles`` 7 (at most 10), ``bench_cycles_per_feature``
       418 (at most 420)

Causes of what is open
----------------------

The setup misses are in the engine core's address arithmetic, and the
repair rounds judge the nets they change without wire estimates (E3). The
slew misses are mostly SRAM address, BIST address and BIST enable inputs
driven by small buffers some 370 um away, which ``repair_design`` leaves.
Among the capacitance misses, the repair stage's own report of the same
database lists five output-port buffers, three buffers of earlier repairs
and two engine registers, each driving a long wire. The two clock pins sit about 490 um from the level-8
clock buffer that drives them. IR drop, RTL comparison, size and the per-unit
virus power are as in F1: the repair changed neither the grid, the
synthesis nor the bench.

The routed layout of F2 is ``runs/f2-routed.png``.
