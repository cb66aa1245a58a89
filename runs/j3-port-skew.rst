J3: port skew at the global route, and layouts of release 2.0's mended RTL
==========================================================================

Run J2's sign-off failed port skew (1.0047 ns against 0.5 ns) and hold at
the input ports (-0.278 ns). Both come from the same registers: the input
ports' budgets count from the reference register at the mean arrival, so a
port register whose clock arrives late by more than its input path loses
hold. J3 finds the cause on J2's placement, tries fixes at the clock stage
and at global route, and builds the mended RTL through global routing
four times. No layout of J3 was routed in detail or signed off.

Port skew: cause
----------------

Run J2's port registers of ``clk`` that missed the 0.5 ns limit are the read
master's data slice (``u_axi_read.u_data_slice``) and the result slice
(``u_results.u_slice``), placed beside their north pins in the 47 um strip
between the top row of engine banks (y 2072 to 2209 um) and the north edge
(2257 um). Their clock comes from level-8 branch buffers that the tree
builder left in the channel between ``u_bank3`` and ``u_bank2`` (y 1478 to
1618 um), through the clock stage's far repeaters, so each wire crosses one
or two banks. The placement estimate takes those wires straight; the global
router takes them round the banks. On one such path (J2's placement, the
tree of ``flow/cts.tcl`` as in J2):

.. list-table:: ``clkbuf_8_247_0_clk_regs`` to ``spare_data[8]``, slow corner
   :header-rows: 1

   * - net driver
     - load, placement estimate (pF)
     - load, global route (pF)
     - stage delay, global route (ns)
   * - ``clkbuf_8_247_0_clk_regs`` (2153, 1580)
     - 0.114
     - 0.282
     - 0.171
   * - ``..._far_0_1`` (2093, 1943)
     - 0.072
     - 0.198
     - 0.392
   * - ``..._far_0_2`` (2028, 2234)
     - 0.045
     - 0.047
     - 0.270

The clock stage's own reading (placement estimate) put that register
0.30 ns after the mean, the global routes 0.77 ns, and J2's first repair
pass read 0.89 ns on the extraction. Every later fix of J2 was made on the
routed database, where each reroute of a moved leaf put other leaves off
again (5_7 read 42 registers over 0.45 ns, 5_8 193).

Trials on J2's placement (its ``3_place.odb``), each judged by the port
skew of ``clk`` at the slow and fast corners against the mean of all its
registers, as the sign-off measures it:

.. list-table::
   :header-rows: 1

   * - trial
     - placement estimate (ns)
     - global route (ns)
     - kept
   * - J2's tree
     - 0.619 (30 over 0.5)
     - 0.729 (78 over)
     -
   * - port registers moved at the clock stage, 0.35 ns limit, two passes
     - 0.348
     - 0.766 (56 over)
     - yes
   * - the same, then two passes at global route on its routes
     -
     - 0.588, then 0.418
     - yes
   * - a third pass at global route
     -
     - 0.458
     - no
   * - far repeaters as ``sg13g2_buf_16`` instead of ``buf_8``
     - 0.500 (0 over)
     - 0.654 (73 over)
     - yes
   * - far repeaters along a channel clear of the banks
     - 0.949 (145 over)
     - 1.070 (160 over)
     - no
   * - chains of far repeaters moved one to three levels up the tree
     -
     - 0.766 to 0.794
     - no
   * - a feed of its own for the leaves behind the banks (``flow/clock_feed.tcl``)
     - 0.243 (0 over)
     - 0.388 (0 over)
     - yes

The feed serves the leaves of the ungated register tree that lie in a
channel between two rows of banks, or in the strip above the top row, and
whose wire from the tree crosses a bank: on J2's placement 71 leaves in the
channel between ``u_bank1`` and ``u_bank0``, 8 in the strip and 2 in the
channel between ``u_bank3`` and ``u_bank2``, with 256 port registers behind
them. A trunk of ``sg13g2_buf_16`` cells every 250 um runs from the tree
net driven nearest its foot, below the bottom row, up the channel between
the two columns of banks. Each band's branch is padded to the trunk's full
depth (four stages) and split west and east of the trunk in balance, eight
leaves at most a node. The source then moves up or down the tree to the net
whose arrival brings the fed port registers' mean offset nearest zero at the
slow corner. On J2's placement the fed port registers' mean offset was
-0.058 ns on the estimate and -0.040 ns (slow) and -0.027 ns (fast) on the
global routes, 63 buffers were added and 90 far repeaters left without
loads were removed.

On placement B the first form of the feed also took the leaves of the
tree's short branch that drives the clock gates, and a cluster table
register behind such a gate (``u_cluster.u_table.entry[5]``) then arrived
1.325 ns after the mean on the estimate, since the gated tree below the
gate is balanced against that short branch. The feed now takes only leaves
of the register tree (``clkbuf_leaf_*_clk_regs``) that drive no clock gate.
On J2's placement it takes the same 81 leaves as before, with the same
figures.

The channel paths made the estimate agree with the routes but added
repeaters, so the registers arrived later still. Moving whole chains up the
tree loaded the upper nets with their long wires and delayed every branch
below them.

The trials ran by hand in scratch folders with the stage scripts of the
working tree at the time (4 to 8 threads), the reports through
``port_skew::report`` (``flow/port_skew.tcl``). The passes at global route
are ``runs/j3-grt-passes.tcl``, sourced after ``global_route`` in
``flow/global_route.tcl``. Most of their moves were a leaf buffer's input
moved up its chain of far repeaters (44 of 45 in one pass), since no branch
near the strip arrives near the mean, and that move leaves the whole
crossing to one unbuffered wire whose delay the prediction does not count.

Layouts of the mended RTL through global routing
------------------------------------------------

Four builds from an empty build folder under make (``make place``, then
``make views`` stopped after global routing, or for B3 during detailed
routing).
Placement A is of the RTL with the R32 mend and the request after the load
only; placement B of the RTL of commit 6695cf2.

.. list-table::
   :header-rows: 1

   * - build
     - clock stage
     - global route: overflow
     - port skew on the routes (ns)
     - after the two passes (ns)
   * - A
     - J2's, port registers moved at 0.25 ns, three passes
     - 0
     - 0.754 (15 over 0.5)
     - 0.650, then 0.517 (16 over)
   * - B1
     - far repeaters ``buf_16``, port registers moved at 0.35 ns
     - 3,436 (between ``u_bank3`` and ``u_bank2``)
     - 1.304 (299 over)
     - 2.316, then 2.335
   * - B2
     - J2's
     - 0
     - 0.699 (145 over)
     - 0.614 (61 over), then 0.754 (55 over)
   * - B3
     - the feed (``flow/clock_feed.tcl``)
     - 0
     - 0.479 (0 over)
     - no passes

B3 is placement B with the committed clock stage. The feed took 75 leaves
(13 in the channel between ``u_bank3`` and ``u_bank2``, 55 between
``u_bank1`` and ``u_bank0``, 7 in the strip) with 196 port registers
behind them, whose mean offset was -0.198 ns on the estimate from the first
source and -0.023 ns (slow) and 0.000 ns (fast) after its source moved one
level down the tree. The clock stage's repair ended at setup +0.021 ns and
hold +0.037 ns on the estimate, and the global route read setup -1.205 ns,
hold -0.158 ns and port skew 0.479 ns with no port register over 0.5 ns.
B3's detailed route ended with 0 router violations (2 antenna nets left for
the repair rounds). On the extraction that its first repair round made of
the routed database (``5_3_before_*.spef``, read by hand with
``port_skew::report`` before any repair), the port registers of ``clk``
were 0.503 ns from the mean at worst, 2 over 0.5 ns, against J2's 0.893 ns
and 172 over 0.45 ns at its first reading after routing. Setup read
-1.958 ns and hold -0.171 ns there, before repair (J2's first round read
-2.825 ns). The repair rounds and the sign-off of B3 had not run when this
record was written.

B1 and B2 share a placement, so B1's overflow came from its larger far
repeaters or from its moves at the clock stage, which were not separated.
B2's global route read setup -1.083 ns and hold -0.348 ns after the passes.
With the passes lowering the count over the limit but not the worst, and
B1 showing that a crowded channel can turn them into a loss, the committed
flow moves nothing at global route and reads the arrivals there. The
moves of ``flow/eco_fix.tcl`` on the routed database are as in J2.

What is committed
-----------------

- ``flow/port_skew.tcl``: the port-skew procedures, taken out of
  ``flow/eco_fix.tcl``, which sources them, with ``port_skew::report``.
  The clock stage (``flow/cts_taps.tcl``) and the global route stage report
  the worst port register of each clock and the count over 0.5 ns.
- ``flow/clock_feed.tcl``: the feed, built by the clock stage
  (``flow/cts_taps.tcl``) before the SRAM taps are measured, and its source
  tuned twice on the placement estimate.
- The Makefile ends the repair at 5_7 (``FINAL_FROM``, or ``5_8_eco`` for
  one more pass of ``flow/eco_fix.tcl`` with no listed driver). J2's 5_8
  listed one of J2's SRAM pins and 5_9 named six of J2's buffers, so both
  left the build; they run at commit 5caecf8.

Not done
--------

No layout of J3 was routed in detail, extracted or signed off, so no
figure of J3 stands for a sign-off check. The feed was judged on the
estimate and the global routes of J2's placement and of placement B (B3),
and on B3's extraction before repair. Its effect on hold and setup after repair, its clock
slew and its share of the IR drop were not measured, and the two port
registers over 0.5 ns on B3's extraction were left to the repair passes,
which had not run.
