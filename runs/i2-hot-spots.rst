I2: hot spots of release 1.1 and the trial of clock-buffer moves
================================================================

I2 is the first two steps of release 1.2 (specification, Release 1.2):
the virus hot spots of release 1.1, measured before any edit, and the
candidate moves of the clock buffers at each, judged on scratch copies of
release 1.1's final database by the quick IR analysis. It also ran the
ECO's first stage with the kept moves on a scratch copy, and its detailed
route, as a first trial. No release was made.

Rebuild of releases 1.0 and 1.1
-------------------------------

The machine was a new one with an empty build folder. At commit 759fb8b, in
a clean worktree, ``make -k -j2 views eco-views eco-synth`` rebuilt release
1.0's flow and views and release 1.1's copy, synthesis, ECO and views,
from 20:11:55 to 23:29:33 on 2026-12-23 (3 h 18 min), with the Makefile's
thread counts and the machine to itself. Stage logs ended at:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
   * - synthesis (both releases)
     - 20:13:24
   * - floorplan, macros, grid
     - 20:13:43
   * - placement
     - 20:23:06
   * - clock tree, taps, tree repair
     - 20:46:57
   * - global route
     - 20:51:42
   * - detailed route
     - 21:28:48
   * - repair rounds 5_3 and 5_4
     - 21:55:38, 22:21:09
   * - last repair passes 5_5, 5_6, 5_7
     - 22:44:21, 22:57:42, 23:09:45
   * - release 1.0's final stage, GDS and views
     - 23:12:08
   * - release 1.1's edit, route, region check, final stage and GDS
     - 23:11:04, 23:24:30, 23:26:21, 23:27:00
   * - release 1.1's views
     - 23:29:33

Every stage file has the SHA-1 sum that F11 recorded
(``f11-release.rst``), but ``ofe/4_cts.odb``, which reads
``c3bd6c2f0f92d162bc2373cc826a1f0f6e02ce05`` against F11's ``2ea7e4eb…``;
F10 saw the same difference in that file alone, and every later database
is equal. The final databases::

    520bf3e3b168f4201f56309af9230904e3bffe49  ofe/6_final.odb      (release 1.0, as F11)
    5178eb32be013018f399257f167c41c4c2833e00  ofe_eco/6_final.odb  (release 1.1, as F11)

The stage figures that the logs print are F11's: placement -0.006 ns,
clock tree -0.336 / -1.35 ns with hold 0.043 ns, global route -1.193 /
-39.89 ns with hold -0.180 ns; release 1.1's region check +6.612 ns (slow
setup) and +0.168 ns (fast hold). Neither release was signed off in I2.

Hot spots of release 1.1
------------------------

``signoff run signoff/ofe_eco.toml --only power,ir --out
build/signoff/ofe_eco_ir -j 12`` (the first line of ``make hot-spots``)::

    PASS  power        4 of 4 items passed, 497 s
    PASS  ir           2 of 2 items passed, 869 s
            note: static, with ideal supplies: VDD at the 6 points of power.sources; VSS at the 6 points of power.sources
    figures: power_mw=162
    SIGNOFF PARTIAL ofe_eco (not signed off): 2 passed; not run: ...

with ``drop/VDD`` 1.0231% (12.3 mV at ``ANTENNA_150``, 2,082.48, 2,029.86
um) and ``drop/VSS`` 0.9645% (11.6 mV at ``clkbuf_6_61_0_clk_regs``,
2,216.4, 1,603.11 um). ``tests/power/ir_map.py`` then gives 15.35 / 14.47
mV at 1.25 times, F11's figures (``i2-ir-vdd.png``, ``i2-ir-vss.png``).
``flow/ir_spots.py`` found ten spots a rail; the specification (Power
grid, Hot spots) holds the table with each spot's place, what lies
beneath, the drop split into collector, strap and local parts, the clock
buffers within 40 um and the trial's figure. In short:

- every spot lies in the tile cache's west column, between y 1,350 and
  2,235 um, 1,300 to 2,200 um from the south taps;
- 79% to 95% of each spot's drop is the collector and strap parts; the
  local part is 0.69 to 3.22 mV;
- clock buffers draw 14% to 88% of the cells' power within 40 um of a
  spot; the VSS worst (14.47 mV) has eight of them, 0.303 mW, 61%.

The four buffers that I1 named below bank 2 (``clkbuf_8_252_0`` and the
others) are not at that place in this layout: the tree was rebuilt since
F2, and the cluster there is now ``clkbuf_6_61_0`` (0.096 mW),
``clkbuf_6_60_0`` and six smaller buffers.

The quick analysis
------------------

``flow/ir_quick.tcl`` runs OpenROAD's ``analyze_power_grid`` on the
database fed at its own six taps a rail, with each instance's power from
the sign-off's ``power/instances.tsv`` and no Liberty. On the unchanged
database it gave the sign-off's drop at all 20 spots to the hundredth of a
millivolt (``agreement.tsv``: largest difference 0.00 mV). One analysis
runs on one thread; the trial's 13 ran ten side by side in about eight
minutes.

The clusters
------------

``flow/clock_clusters.tcl`` (the query of ``flow/clock_query.tcl``) took
the clock buffers from the clock ports through buffers and inverters:
2,307 buffers, 54.28 mW at the typical corner from their loads at the
clock's frequency, with the views' typical extraction. At a bound of 0.25
mW of clock buffers within 40 um it found 113 buffers in 13 clusters; at
0.15 mW, the bound of the trial, 481 in 68. The densest lies in the
line-buffer channel (0.43 mW within 40 um), where no spot is. Free runs
are runs of abutting filler cells at least a buffer wide, listed within
60 um of each buffer.

Candidate moves
---------------

``make spread-trial`` (``flow/spread_trial.sh`` with ``CLUSTER_MW=0.15``):
for each spot with cluster buffers within 40 um, each such buffer goes to
a free run in another row within 60 um, the run furthest from the spot
(south first between equals); one variant moves every such buffer
("all"), the other keeps levels 0 to 4 of the tree ("kept"). Each variant
ran alone on a scratch copy, and the drop was read at every spot::

    variant      moved  before  after  gain   worst other spot
    VDD_1_all    2      15.35   15.50  -0.15  +0.35 VSS 5
    VDD_2_kept   5      14.99   14.45   0.54  +0.01 VDD 3
    VDD_3_all    8      14.95   13.29   1.66  +0.01 VDD 4
    VDD_3_kept   7      14.95   14.33   0.62  +0.01 VDD 4
    VDD_10_kept  3      14.68   13.87   0.81  +0.00
    VSS_1_kept   5      14.47   13.61   0.86  +0.01 VDD 3
    VSS_4_all    2      13.55   13.69  -0.14  +0.29 VSS 5

(The two variants are the same where no buffer of level 0 to 4 is near;
VDD 2 and VSS 1 share their cluster and their moves.) ``flow/spread_keep.py``
kept, per spot, the "kept" variant where it gains 0.3 mV and no other spot
rises by more than 0.05 mV: VDD 2 / VSS 1 (5 buffers), VDD 3 (7, keeping
``clkbuf_3_6_1``, a level-3 buffer whose move gave 1.04 mV more) and VDD
10 (3), 15 moves in all, written to ``eco/clock_spread_moves.tsv``. VDD 1
and VSS 4 get none: their three largest buffers have no free run within
60 um, and the two that can move raise the spot itself and VSS 5.

The same trial with moves of at most 30 um (``SPREAD_REACH=30``) gained
0.63 mV at VDD 10 and nothing at VDD 2 and VSS 1, where only one buffer
found a run within 30 um; at VDD 3 it raised the spot by 0.98 mV, a
cause that was not traced. So the moves kept are 47 to 60 um long.

All 15 kept moves at once (``combined60``, quick analysis): VDD 2 14.45,
VDD 3 14.33, VDD 7 14.50, VDD 10 13.87, VSS 1 13.61, VSS 2 13.39, VSS 3
13.38 mV, every other spot within 0.01 mV of its 1.1 figure
(``i2-trial-ir-vdd.png``, ``i2-trial-ir-vss.png``). The rail maxima
become 15.35 mV (VDD, unchanged, at VDD 1) and 13.61 mV (VSS, from
14.47), so the sign-off's ``ir`` figure, set by VDD, would not change.

First stage of the ECO, on a scratch copy
-----------------------------------------

``flow/eco_clock_spread.tcl`` with the 15 moves on release 1.1's final
database (``START_DB``, ``SPREAD_MOVES`` a table equal to
``eco/clock_spread_moves.tsv``, ``THREADS=4``, by hand into a scratch
folder): the query printed the same
481 buffers in 68 clusters, every move named a buffer of a cluster and
landed on fillers alone, 56 fillers were replaced, 23 clock nets lost
their wires, and the incremental global route printed no message and
wrote no congestion report file (neither did release 1.1's edit in this
run's rebuild). A reading
of each GCell's use in the channel below bank 2 was not made.

Bad inputs: a moves table that puts ``clkbuf_6_61_0`` on
``clkbuf_6_60_0``'s place stopped the script (``eco_clock_spread: the
place of clkbuf_6_61_0_clk_regs at (2240.16, 1602.72) holds
clkbuf_6_60_0_clk_regs, not a filler``, exit 1), and a trial whose two
spots send one buffer to two places stopped ``flow/spread_keep.py``
(``FAIL b1 goes to two places``, exit 1).

``make hot-spots`` (at about 00:35 on 2026-12-24) and ``make
spread-trial`` (00:51 to 01:05), run again in the same build folder with
the scripts of commit 6343500, found the same 20 spots, printed the same summary, and the moves that
they kept equalled ``eco/clock_spread_moves.tsv`` (the target's ``diff``
passed).

The route (``flow/eco_route.tcl``, ``THREADS=8``, by hand) went from 377
to 0 violations with 0 antenna violations. The 23 nets grew from 9,063 to
10,727 um of wire in all; the longest growths were the nets that feed
and leave the moved level-5 and level-6 buffers (``clknet_5_31_0``
+383 um, ``clknet_6_61_0`` +284 um, to 2,158 um). The route stage's own
after-report, which reads the constraints before the extraction and
misreads port paths (F9), gave -0.166 ns setup and -0.176 ns hold, where
release 1.1's reads -0.156 and +0.039 ns. Read as the repair passes read
it (``flow/eco_timing.tcl``: the extraction before the constraints, func,
three corners):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - trial, routed, before any repair
   * - setup, worst over the corners
     - +0.006 ns
     - +0.001 ns
   * - hold, worst over the corners
     - +0.050 ns
     - -0.176 ns (fast corner)
   * - hold at the typical corner
     - +0.105 ns
     - -0.035 ns

Every hold miss captures under ``clkbuf_6_61_0``, the level-6 buffer that
moved 47 um south: its three level-8 loads ``clkbuf_8_244_0``, ``_246_0``
and ``_247_0`` now take 0.60 to 0.64 ns each at the fast corner, at the
end of a 2.2 mm net, so their registers are clocked late against paths
launched from other branches (``u_engine.u_core.context_q`` to
``bank_read_address[15]``, -0.176 ns; ``axi_rd_rdata[6]`` to
``u_axi_read.u_data_slice.spare_data[6]``, -0.162 ns). The kept moves as
they stand therefore lose timing, and by step 5 of Release 1.2 that move
is to be made shorter or dropped before any repair.

A second trial left ``clkbuf_6_61_0`` in place (14 moves, the same
scripts, into another scratch folder). In the quick analysis VSS 1 then
reads 14.41 mV and VDD 2 14.99 mV: the cluster below bank 2 gains 0.06
and 0.00 mV without that buffer's move, under the 0.3 mV bar, while VDD 3
(14.33) and VDD 10 (13.87 mV) keep their gains. Routed (0 violations)
and read the same way, setup was +0.004 ns and hold -0.081 ns at the fast
corner, now at ``u_engine.u_bank1_high.u_macro/A_DIN[3]``: that SRAM's
clock buffer ``sram_clock_buffer_2`` hangs on ``clknet_5_31_0``, the net
that also feeds the moved ``clkbuf_6_62_0`` (VDD 10) and grew by 383 um,
and it now takes 0.333 ns at the fast corner, so the SRAM is clocked
later and its data inputs miss hold. Both level-6 moves, the ones that
carry the gains at VSS 1, VDD 2 and VDD 10, thus give timing away through
the nets around them, before any repair; the seven moves at VDD 3 were
not judged alone.

A third trial made VDD 3's seven moves alone (the quick analysis: 0.62 mV
at VDD 3). Nine clock nets were rerouted (68, 3, 2 and then 0
violations), and read the same way the layout gave setup +0.004 ns and
hold +0.032 ns (fast corner, at the scan input of
``u_engine.u_core.read_valid[2]``), against release 1.1's +0.006 and
+0.050 ns: no miss, but 2 ps of setup and 18 ps of hold given away before
any repair, outside the bar of 1 ps in step 5 of Release 1.2.

Not done
--------

- The moves are not settled: the level-6 moves at VSS 1 / VDD 2 and VDD 10
  miss hold once routed, and without them only VDD 3's and part of VDD 10's
  gains may stand, which lower neither rail's maximum; VDD 3's moves alone
  give away 2 ps of setup and 18 ps of hold once routed. VDD 10's moves
  without ``clkbuf_6_62_0``, and shorter moves, are not yet tried.
- The ECO's repair passes, final stage, GDS, views, sign-off configuration
  and goals, release 1.2 and its make target: not built (specification,
  Release 1.2, lists what remains).
- Straps or vias on TopMetal1 or TopVia1 at the spots were not analysed.
- Neither release was signed off in this run; F11's sign-offs stand.
