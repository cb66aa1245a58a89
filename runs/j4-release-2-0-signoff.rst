J4: release 2.0 signed off, one make signoff from an empty build folder
=======================================================================

J4 is the layout of release 2.0's RTL (commit 6695cf2 and after, with the
mends of design review R32 and R33) with the clock stage's feed of run J3,
built by ``make signoff`` in a clean worktree whose ``build/ofe`` started
empty, and signed off there.

How it ran
----------

``make signoff`` ran in five invocations in the same build folder, all at
the pinned thread counts (14, 6 for the clock stages, 7 for global route):

- At 9b4c117, from 07:28: synthesis to the repair pass 5_7, stopped at
  10:15 in the final stage. Its databases up to 5_7 have the same SHA-1
  sums as those of the scratch build B3 of run J3 (placement
  ``d8c4273a…``, global route ``19b1938e…``, 5_3 ``90a69538…``, 5_4
  ``a50a49fd…``, 5_7 ``c8c22314…``), whose 5_4 to 5_7 ran beside it at 6
  threads.
- At dd172e9, 3c022b9 and 2b6f5c0, each stopped during the new stage 5_8
  when the next change to it was ready (below).
- At f214451, from 10:47: make found every stage up to 5_7 current (their
  stamps unchanged) and ran 5_8, the final stage, the views, the sign-off
  with ``--record`` and the own checks.

The commits after f214451 change documents, ``runs/signoff.csv`` and
``signoff/pending`` only. ``signoff run signoff/ofe.toml --release`` ran
afterwards on the same build folder from the main checkout, where the
locked limits lie beside it (Release run, below).

Stage figures
-------------

The flow's own readings: estimates up to global route, then the extraction
that each pass reads and the one after its reroute (slow corner for setup,
the worst of the three corners for hold).

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - other
   * - placement
     - -0.181
     -
     - 56% utilization before the tree
   * - clock tree
     - +0.021
     - +0.037
     - the feed: 80 buffers, 196 port registers behind it at -0.023 ns from the mean (slow)
   * - global route
     - -1.205
     - -0.158
     - overflow 0; port registers of ``clk`` at most 0.479 ns from the mean, 0 over 0.5 ns
   * - detailed route
     -
     -
     - 0 router violations
   * - 5_3
     - -1.958 read, +0.055 repaired; -0.180 after its reroute
     - +0.050; +0.033
     - 555 hold buffers
   * - 5_4
     - +0.052 repaired; -0.261 after
     - +0.050; +0.033
     - 13 hold buffers
   * - 5_5
     - -0.261 read, +0.057 repaired; -0.571 after
     - +0.050; +0.017
     - 43 drivers strengthened; 29 port registers over 0.45 ns, 11 moved and 6 leaves moved, 0 left; 8 port buffers
   * - 5_6
     - +0.047 repaired; -0.280 after
     - +0.050; +0.017
     - 0 port registers over 0.45 ns
   * - 5_7
     - +0.051 repaired; -0.226 after
     - +0.051; +0.017
     - 0 port registers over 0.45 ns
   * - 5_8
     - +0.005 edited; +0.002 after
     - +0.051; +0.017
     - 3 enables, 4 SRAM outputs and 1 register buffered; 0 router and antenna violations

From 5_4 on, each extraction after a reroute read the same endpoint
missed, the enable of ``u_engine.u_fetch.gen_entry[1].u_descriptor_gate``
(-0.261, -0.250, -0.280 and -0.226 ns after 5_4 to 5_7), while each pass
read it met on its own edits. The tree builder had moved that clock gate,
and the three other descriptor gates, from beside the fetch unit's logic at
placement to the middle of their registers, 422 to 445 um away
(2152, 1493 um at placement; 2353, 1285 um after the tree), so a
``sg13g2_nor3_2`` drove 0.194 pF: 1.88 ns of slew, 1.52 ns of delay and
0.536 ns of setup time at the gate. The passes' edits on that path were
judged without the wires of the nets they changed.

Scratch trials on B3
--------------------

B3's databases were the same as J4's through 5_7, so the changes to the
repair were tried there first, each by hand with the stage's command:

- 5_8 with the enable buffers alone: three enables buffered (slack
  -0.226, +0.012 and +0.046 ns, 422 to 433 um), setup +0.004 ns and hold
  +0.017 ns after the reroute, 0 router violations. Its final database,
  judged by ``signoff run --only slack,clocks,electrical,parasitics,corners``
  (``-j 4``, its own ``--out``), passed slack (51 of 51, setup +0.004444 ns,
  hold +0.050583 ns), parasitics and corners, and failed two checks:
  ``capacitance``, ``u_pyramid.u_line0_low.u_macro/B_DOUT[17]`` at
  64.73 fF against 64 in every mode, and clock ``slew`` at the typical
  corner, 200.96 ps against 150 at
  ``u_engine.u_core.bank_read_address[15]``'s clock pin.
- The SRAM output's load reads 64.73 fF in the flow's own timer too
  (``report_net`` at the slow corner), but the passes' limit check
  (``report_check_types``) did not list it; the cause was not found.
- ``bank_read_address[15]`` was given an ``sg13g2_sdfrbpq_2`` by 5_5's
  electrical repair and legalized with its neighbours locked, which put it
  298 um from its place, 333 um from its leaf buffer and 312 um from the
  leaf's other sinks. A first rule for such registers (over 200 um from the
  driver) also took 8 registers of gated trees at 200 to 218 um, which
  the tree builder had placed so and which the sign-off passed, so the
  committed rule asks for over 250 um.

What changed in the flow
------------------------

``flow/eco_drivers.tcl``, stage 5_8, from 5_7's extraction, puts a buffer
beside three kinds of driver and reroutes the changed nets
(``flow/eco_route.tcl``):

- the driver of a clock gate enable under 0.05 ns of setup slack whose net
  runs over 100 um (``sg13g2_buf_8``);
- an SRAM output whose load at the slow corner is within 3% of the limit in
  its slow Liberty view (``sg13g2_buf_4`` beside the macro);
- a register over 250 um from its clock net's driver and over 100 um from
  the net's other registers and buffers (``sg13g2_buf_8`` on a branch of
  its own, as the clock stage does for far loads).

In J4 it buffered the enables of descriptor gates 0, 1 and 3 (slack
+0.046, -0.226 and +0.012 ns), the SRAM outputs
``u_bank2_low`` ``B_DOUT[11]`` (62.29 fF) and ``B_DOUT[6]`` (62.67 fF),
``u_line0_high`` ``B_DOUT[22]`` (63.43 fF) and ``u_line0_low``
``B_DOUT[17]`` (64.73 fF), and the clock pin of ``bank_read_address[15]``.
The Makefile's ``FINAL_FROM`` is ``5_8_eco``; ``5_9_eco`` adds a pass of
``flow/eco_fix.tcl`` on its result, which J4 did not need.

Sign-off
--------

``signoff run signoff/ofe.toml -j 12 --record`` inside ``make signoff``
(final database ``6_final.odb`` of 5_8) passed 26 checks and failed two,
``slack`` and ``clocks``, each on one item only: nothing failed under the
two rows of ``signoff/pending`` (J2's hold at the input ports and port
skew), and the command asks for such rows to be removed. Every other item
of both checks passed. ``lock`` was not applicable in that worktree, which
has no locked limits beside it. The rows are J4's in ``runs/signoff.csv``,
and ``signoff/pending`` is now empty.

.. list-table::
   :header-rows: 1

   * - figure
     - J4
     - J2
     - release 1.2 (I3)
   * - setup, slow corner, ``func`` and ``capture``
     - +0.002039 ns (``u_cluster.incoming_cells[0]`` to ``incoming_cells[12]``)
     - +0.0106 ns
     - +0.005297 ns
   * - hold, fast corner
     - +0.050583 ns (``u_tensor.memory_path[3].u_bank.read_address[4]`` to ``u_sums3`` ``B_ADDR[4]``)
     - -0.278 ns (input ports)
     - +0.05022 ns
   * - input and output ports
     - setup +2.1262 ns at ``res_tdata[10]``, output hold +0.069092 ns at ``axi_wr_wdata[27]``, hold at the input ports met
     - input hold -0.278 ns at ``axi_rd_rdata[82]``
     - met
   * - port registers of ``clk``, slow corner
     - 0.4449 ns from the mean (2.66 ns), 0 of 595 over 0.5 ns; 0.32478 ns typical, 0.26009 ns fast
     - 1.0047 ns, 177 of 595 over
     - 0.44611 ns
   * - port registers of ``pclk``
     - 0.023633 ns, 0 of 505 over 0.6 ns
     -
     -
   * - clock slew, typical corner
     - 137.18 ps at ``bank_read_address[5]``, 0 of 16,700 pins over 150
     - 101.2 ps
     - 140.8 ps
   * - slew, capacitance, fanout
     - 28 of 28; worst load 61.99 fF (``u_bank2_low`` ``B_DOUT[27]``) against 64
     - 28 of 28
     - met
   * - virus power
     - 158.9 mW
     - 160.1 mW
     - 162.0 mW
   * - static IR drop at the virus power
     - 0.960% VDD (11.5 mV), 0.849% VSS (10.2 mV)
     - 0.997%
     - 0.974% VDD, 0.910% VSS
   * - Gauss-Newton loop, cycles a feature
     - 7 and 418 on the RTL; 7 and 418 on the synthesized and final netlists (``gatesim``, every start)
     - 7 and 418
     - 7 and 418
   * - wire, vias
     - 8,804,872 um, 1,119,277
     - 8,652,557 um, 1,109,204
     -
   * - cell area, utilization
     - 2,559,142 um², 60.6%
     - 2,545,890 um²
     -

Also passed: DRC (main deck, 590 rules, 0 markers; the extra rules and
density not run, as for a design of over 10,000 cells), LVS, antenna,
routing (0 opens, shorts or rule violations), equivalence, ``rtl`` (61 of
55,408 compare points on 20,000 random cycles), structure, crossings, bench
(12 runs), gate simulation (12 runs on each netlist from four starts),
mutants (26 of 30; 19 of 20 in control), coverage (96.9% of lines, 94.2%
of branches), power, IR, constraints, exceptions and goals.

Release run
-----------

With ``signoff/pending`` emptied and J4's rows committed (6bd3e35),
``signoff run signoff/ofe.toml --release --out build/signoff/release -j 12``
from the main checkout, whose ``build/ofe`` was a link to J4's build
folder, ran from 12:19 to 12:53: ``SIGNOFF PASS ofe: 30 passed; not
applicable: frozen, rebuilt, levels, faults``. ``lock`` passed there, and
``record`` compared 22 figures with the committed rows (22 of 22 passed).
Slack and clocks passed every item with the figures above.

Own checks
----------

``make -k own-checks`` inside ``make signoff``, on the same build; all
passed:

- scan shift (``tests/scan``): 16,698 flops in 8 chains of 2,088 (0 and 1)
  and 2,087 (2 to 7), 2 lockup latches in chain 3, five clock phases of
  2,408 shift cycles, 0 failures; 20.5 ns either way outside the window,
  the latches pass their bits a cycle early or late, as they should.
- shift-clock window (``make shift-window``): ``pclk`` may lead ``clk`` by
  17.038 ns and lag it by 19.653 ns at the slow corner (18.517 and 19.845 ns
  at the fast one); J2: 16.283 and 19.691 ns.
- four-state (``tests/xprop``): 566 ``clk`` edges, 0 with an unknown control
  output, 0 access errors.
- IR maps (``make ir-map``): worst 11.52 mV on VDD, 14.40 mV at 1.25 times,
  at ``clkfeed_41`` (2,189.0, 2,233.5 um); 10.19 mV on VSS, 12.74 mV at 1.25
  times (2,339.3, 2,229.9 um), both in the strip between the top row of
  engine banks and the north edge, where the feed's branch runs. Pictures
  ``j4-ir-vdd.png`` and ``j4-ir-vss.png``. At release 1.1's twenty hot spots
  (``make hot-spots``, the specification's Power grid, Hot spots) the drop
  at 1.25 times reads 12.39 to 14.35 mV on VDD and 11.65 to 12.53 mV on VSS.
  Against release 1.2's sign-off at the same places, 18 fell (by 0.03 to
  1.87 mV) and two rose: VDD 9 (2,068.6, 2,234.5 um) from 13.94 to
  14.35 mV and VSS 8 (2,169.6, 2,230.2 um) from 12.14 to 12.53 mV, both in
  the north strip, where J4 has the feed's branch and the port registers
  that it clocks.
- per-unit power (``make unit-power``): standard cells 139.424 mW at the
  virus against 126.353 mW at the workload (138.89 mW in all at the
  workload); SRAMs 19.507 and 12.542 mW.
- floorplan check on the final database: utilization 60.6%, 15 macros,
  16,698 scan flops, 163,648 routed nets, 0 nets without a wire.
- views read-back (``make views-load``): each mode's SDC view read in plain
  OpenSTA with 563 ports delayed (``views_sdc_read`` pass in ``func``,
  ``shift`` and ``capture``); abstract with 569 signal pins and six supply
  pins a rail; setup on the slow view within -0.001 to +0.009 ns of the
  sign-off at 145 inputs and 300 outputs, hold on the fast view within
  -0.001 to +0.003 ns at 108 inputs and 300 outputs (limit +0.02 ns).

Not done
--------

- The kit's extra DRC rules and its density deck were not run on J4's GDS
  (``make drc-full``), and the block has no fill.
- The cause of the passes' limit check leaving an SRAM output over its
  capacitance limit unlisted was not found; stage 5_8 buffers such outputs
  by their load.
- Setup at +0.002039 ns is the thinnest margin of any release (release 1.2:
  +0.005297 ns), on a path of about 30 cells through the cluster unit's
  count of incoming cells, which every repair pass left near zero.
