C4: far clock loads balanced in the tree stage (two variants, not adopted)
=========================================================================

F7 found the port registers behind the clock tree's far repeaters (run C3)
up to 1.23 ns late against the mean arrival at the slow corner, which fails
port skew and hold at the input ports. C4 tried to remove that lateness
where it arises, in the tree stage (``flow/cts.tcl``), before any route. Each
variant ran ``make THREADS=6 cts`` (variant b on two threads) in a worktree
of commit 21821f9 with ``flow/cts.tcl`` changed, from F8's placement
(``3_place.odb``, copied), so that F8's own tree stage on the same
placement is the reference. Figures are ``4_cts_clocks.log`` and the repair
log of the stage, from placement parasitics; arrivals are the 15,611
registers of ``clk``, SRAMs apart, late at the slow corner.

Variants
--------

a. Before the repeaters are added, each load more than 200 um from its
   driver joins the nearest other tree net of the same root (clock port or
   clock gate output) and the same depth of buffers below it, whose driver
   is within 200 um and which has fewer than eight loads. 518 loads moved;
   1,058 repeaters were still needed (F8: 1,538).
b. Each repeater chain starts as many trunk buffers up the tree as it has
   stages, so that the chain replaces the delay of the buffers it skips,
   never above a clock gate or the root, on a net with at most eight loads.
   1,644 trunk buffers were skipped, and the chains, now starting from
   buffers farther from their loads, took 2,143 repeaters.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - F8 (present flow)
     - C4a
     - C4b
   * - register arrival, slow: min / mean / max (ns)
     - 2.479 / 2.817 / 3.570
     - 2.479 / 2.796 / 3.479
     - 2.417 / 2.936 / 3.989
   * - spread (ns)
     - 1.091
     - 1.000
     - 1.572
   * - worst clock slew, slow (ps)
     - 125.0
     - 126.5
     - 92.2
   * - clock pins over 150 um from their driver
     - 491
     - 618
     - 493
   * - SRAM lead, worst error against 0.6 ns
     - 0.152 ns (``u_bank0_high``)
     - 0.442 ns (``u_bank0_high``)
     - 0.313 ns (``u_bank0_high``)
   * - setup WNS / TNS after the stage's repair (ns)
     - -0.336 / -1.35
     - -0.322 / -1.12
     - -0.316 / -1.33
   * - hold after the stage's repair (ns)
     - 0.043
     - 0.013
     - 0.037

Decision
--------

Neither variant is taken into the flow. Variant a took 0.09 ns off the
latest arrival at the cost of the SRAM leads (one off by 0.442 ns, against
0.152 ns) and hold margin. Variant b made the latest arrival 0.42 ns later:
the buffers it climbs to stand farther from the far loads than the buffer
that drove them, so the chains grew longer than the delay they replaced.
In F8's tree the worst port register, ``u_axi_read.u_data_slice.spare_data[101]``,
gets its clock through 17 trunk buffers, three far repeaters after
``clkbuf_8_236_0_clk_regs`` (0.57 ns between them at placement parasitics)
and a leaf buffer: three stages mean the level-8 buffer stands over
1,000 um from that group of its loads. C3 traced such distances to the tree
builder moving branch buffers off the macros; this buffer's case was not
traced further. Neither variant changes where the builder puts its branch
buffers, and the post-route repair of run E4 moves the late port registers
instead.
