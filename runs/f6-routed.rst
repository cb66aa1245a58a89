F6: F4's tree database routed, repaired and signed off
======================================================

F6 takes F4's databases up to the clock tree (``4_cts.odb``; F4's flow files
are unchanged on main up to that stage, so make kept them) and runs the rest
of the flow at commit b4c5647 and later:

- global route with Metal3 and Metal5 giving up fewer tracks (adjustments
  0.25 and 0.0 against 0.35 and 0.1), since F4 overflowed by at most four
  tracks a tile on those two layers in the tile cache's top channel alone,
  with Metal3 at 46% and Metal5 at 11% of their capacity over the block
  (``make THREADS=7 global_route``, b4c5647, about 9 minutes);
- detailed routing, antenna repair and the first post-route repair round
  (``make THREADS=14 signoff``, b4c5647 with f71dba0's repair changes);
- the second repair round run by hand with the same commands as make, at
  commit 0491770, after the first attempt stopped (below): make would have
  run the first round again, since its stamp holds ``flow/eco.tcl``;
- the final stage, the views, the sign-off and the own checks by ``make -o
  build/ofe/5_4_eco.odb THREADS=14 signoff``.

A variant with Metal3 at 0.15 (same database) had no overflow either, at
-1.138 ns; the milder setting was kept.

Stage figures
-------------

Slack is the flow's own: setup at the slow corner in ``func``; hold the worst
over the loaded corners. Up to global route from estimates, afterwards from
the extraction of the routed database at the slow, typical and fast corners.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold (ns)
     - other
   * - placement (F4)
     - -0.006 / -0.01
     -
     -
   * - clock tree (F4)
     - -0.336 / -1.35
     - 0.043
     -
   * - global route
     - -1.193 / -39.89
     - -0.180
     - overflow 0 (F4: 354); Metal2 48.9%, Metal3 42.3%, Metal4 11.2%, Metal5 8.5% of capacity
   * - detailed route
     - -1.184 / -28.78
     - -0.269
     - 0 router violations after the antenna repair's reroute; 300 diodes, 5 nets still over the antenna ratio; 8,962,682 um of wire, 1,117,365 vias; 155 slew, 33 capacitance and 12 fanout pins over their limits
   * - first repair round (5_3)
     - -0.838 / -25.75
     - 0.044
     - 451 hold buffers and 35 repair buffers; 10 slew, 14 capacitance, 1 fanout pins over
   * - second repair round (5_4)
     - +0.012 / 0
     - 0.050
     - 14 resized cells, 5 repair and 6 hold buffers; 0 router violations and 0 antenna violations after its reroute; 8,987,028 um of wire, 1,120,784 vias; 6 slew and 11 capacitance pins over (below)

Cell area (without the macros' 1,824,684 um²) is 2,541,523 um² at global
route and 2,551,611 um² after the second round.

What the tools said
-------------------

- The routed extraction (``5_3_before``) read -1.184 ns where global route
  had estimated -1.193 ns; F2 read -2.857 ns against -1.294 ns, before the
  estimates were fitted (X1). Every one of the 20 worst paths starts at
  ``u_axi_read.tag_read[0]`` and runs through a chain of ``buf_1``
  repeaters into the fetch unit's descriptor words and clock gates and the
  fill unit's write data.
- The first round read the constraints after the extraction (f71dba0), so
  that the port budgets' reference pin is the one the sign-off takes: the
  guard pass printed a difference of at most 0.000 ns at every corner for
  both clocks and added no delay cell. Its hold repair added 451 buffers.
  Rerouted and extracted again, setup read -0.838 ns (TNS -25.75 ns), on
  the path from ``tag_read[0]`` to ``u_engine.u_fill.bank_write_data[204]``,
  with ``buf_1`` repeaters and a ``buf_1`` fanout buffer (0.85 ns) left by
  placement.
- The second round stopped at its first SRAM output buffer:
  ``[ERROR ODB-0440] Attempt to connect iterm
  u_engine.u_bank0_low.u_macro/B_DOUT[1] to a null net``. The first round
  had made a net named ``eco_sram_net_0``, so ``odb::dbNet_create``
  returned NULL for the second. Each round's cells and nets now carry the
  round's tag (0491770), and the round was run again by hand from the same
  extraction.
- After the second round the flow's own extraction finds six pins over the
  slew limit: five on the net of ``u_engine.u_fill._68_`` (4.16 ns at
  ``u_fill._810_/A1`` against 2.51 ns, and 2.22 ns against 0.60 ns at
  ``u_engine.u_bank0_low.u_macro/A_DIN[1]``, which it also feeds) and
  ``u_engine.u_bank3_low.u_macro/A_DIN[1]`` (0.65 ns against 0.60 ns).
  Neither round's ``repair_design`` buffered the first net; why was not
  found. Eleven pins
  are over the capacitance limit by at most 0.05 pF, the worst the result
  slice's ``out_data[61]`` register output.

Sign-off
--------

``signoff run signoff/ofe.toml -j 12 --record`` on F6's final database
(about 40 minutes) ended ``SIGNOFF FAIL ofe (not signed off): 19 passed;
failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics,
clocks; open: electrical``. ``runs/signoff.csv`` holds its figures.

- ``slack``: 51 of 51 items passed. Worst setup +0.012 ns (slow corner,
  ``func`` and ``capture``), +1.761 ns typical, +2.666 ns fast, +6.606 ns in
  ``shift``; worst hold +0.050 ns (fast), +0.092 ns typical, +0.127 ns
  slow. The flow's own extraction after the second round read the same
  +0.012 ns and +0.050 ns.
- ``electrical`` (open, row in ``signoff/pending``): at the slow corner six
  pins over slew (worst ``u_engine.u_fill._810_/A1`` 4.16 ns against
  2.507 ns) and eleven over capacitance (worst
  ``u_results.u_slice.out_data[61]`` 349.5 fF against 300 fF); at the
  typical corner one slew pin (``u_bank0_low`` ``A_DIN[1]``, 1.307 ns
  against 0.476 ns) and four capacitance pins; at the fast corner the same
  slew pin (0.765 ns against 0.38 ns). F2 had 181 and 10 at the slow
  corner.
- ``clocks``: 22 of 24 items passed; clock slew is met. Port skew failed in
  ``func`` and ``capture`` at the slow corner: 0.534 ns against 0.5 ns,
  ``u_axi_read.u_data_slice.spare_data[72]`` at 3.129 ns against a mean of
  2.595 ns, 59 of 595 port registers over.
- ``parasitics``: ``1230 of 162604 loaded nets have no or partial
  parasitics (unrouted or open?)`` at each corner, the first
  ``clknet_4_14_0_u_cluster.u_table.entry\[17\].entry_clk_far_2_1``. Each of
  the 1,538 nets of the clock tree's far repeaters (run C3) had the name of
  its repeater cell; the SPEF writes the net's internal nodes as NAME:N,
  which read as pins of the cell of that name.
- ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power``
  and ``ir`` did not judge anything: ``yosys exited with 1: ... ERROR:
  Cannot add cell `\clknet_2_0_1_clk_far_0_1' because a signal with the
  same name was already created``, the same naming fault.
- Passed: ``lock``, ``design``, ``size``, ``placement``, ``bench``,
  ``grid``, ``coverage``, ``antenna``, ``macros``, ``mutants``,
  ``corners``, ``exceptions``, ``constrained``, ``sdc``, ``routing``,
  ``lvs``, ``drc``, ``goals`` and ``slack``.

The fault is fixed at both ends (2a249f4): the clock stage names each far
repeater's net apart from its cell, and the final stage renames any net that
has an instance's name (1,538 nets on F6's ``5_4_eco.odb``, checked in a
session of its own). No sign-off has read the renamed database.

The own checks did not run. ``make signoff`` calls ``$(MAKE) -k
own-checks`` without the ``-o build/ofe/5_4_eco.odb`` of the outer make, so
the inner make found the first round's stamp changed (``flow/eco.tcl``
changed between the rounds) and began that round again; it was stopped
before it wrote a database.

What is open after F6
---------------------

- Judge the renamed final database: every check that Yosys stopped, the
  parasitics and, with the far repeaters' nets fully annotated, the clocks
  and slack again; then the own checks.
- The fill unit's net ``u_engine.u_fill._68_``, which neither repair round
  buffered, and the capacitance pins.
- Port clock skew behind the far repeaters.
- A run of ``make signoff`` from an empty build folder with the present
  flow.
