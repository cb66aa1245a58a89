Runs
====

Each run that decided something has a record beside this table. Slack is
setup at the slow corner in ``func``, with 0.26 ns of setup uncertainty and
5% derates, from placement parasitics up to C1 and in Q1, T1, S3 and C3,
from global routes in G1 to G3, I1 and F3, and from extracted parasitics in
F1, E1 to E3, F2, X1, F6, F7, F8, F9, F10, F11, I3, J4 and E4's routed trial (E4's second trial gives
the timer's reading inside the stage); hold is the worst hold slack at the
fast corner, and in E3, F2, X1, C3, G3, F6, F7, F8, F9, F10, F11, I3 and E4 the worst over the
slow, typical and fast corners.
Area is the standard-cell area without the macros
(1,824,684 um²).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um²)
     - record
   * - S1
     - de44eef
     - synthesis
     -
     -
     -
     -
     -
     - 1,767,843
     - ``s1-first-synthesis.rst``
   * - M1
     - d495e88
     - bench and mutants on the RTL
     -
     -
     -
     -
     -
     -
     - ``m1-mutants.rst``
   * - P0
     - de44eef
     - placement with unit regions
     - -1.215
     - -700.98
     - not run
     - not run
     - not run
     - 2,302,566
     - ``p0-unit-regions.rst``
   * - P1
     - b219163
     - placement
     - -0.118
     - -0.47
     - not run
     - not run
     - not run
     - 2,124,650
     - ``p1-placement.rst``
   * - G0
     - b219163
     - global route trials after the tree
     - -1.660
     -
     - -1.967
     - 6,729
     - not run
     -
     - ``g0-tile-channels.rst``
   * - P2
     - efd06d1
     - placement, wider tile-cache channels
     - -0.524
     - -17.24
     - not run
     -
     - not run
     - 2,124,459
     - ``c1-clock-tree.rst``
   * - C1
     - efd06d1
     - clock tree, SRAM taps, repair
     - -0.094
     - -0.27
     - 0.023
     -
     - not run
     - 2,396,109
     - ``c1-clock-tree.rst``
   * - G1
     - 191eab4
     - global route
     - -2.118
     - -231.79
     - -0.303
     - 1,292
     - not run
     - 2,423,229
     - ``g1-global-route.rst``
   * - P3
     - 321b4ea
     - placement, wider line-buffer channels
     - -0.39
     - -3.24
     - not run
     -
     - not run
     - 2,121,602
     - ``g2-line-channels.rst``
   * - C2
     - 321b4ea
     - clock tree with split roots, SRAM taps, repair
     - 0.014
     - 0
     - 0.013
     -
     - not run
     - 2,400,254
     - ``g2-line-channels.rst``
   * - G2
     - 321b4ea
     - global route
     - -1.294
     - -131.25
     - -0.111
     - 0
     - not run
     - 2,427,348
     - ``g2-line-channels.rst``
   * - M2
     - 6777708
     - bench, mutants and coverage on the RTL
     -
     -
     -
     -
     -
     -
     - ``m2-bench-coverage.rst``
   * - R1
     - 321b4ea
     - detailed route, fill, GDS
     - not timed
     -
     - not timed
     - 0
     - 0 router violations
     -
     - ``r1-detailed-route.rst``
   * - M3
     - 0f428f6
     - the M2 survivors on copies of the RTL
     -
     -
     -
     -
     -
     -
     - ``m3-survivors.rst``
   * - F1
     - 0f428f6
     - full sign-off of the rebuilt R1 database
     - -2.664
     - -398.6
     - -0.087
     - 0
     - not finished
     -
     - ``f1-signoff.rst``
   * - V1
     - d51e9ce
     - structure and crossings on the F1 database
     -
     -
     -
     -
     -
     -
     - ``f1-signoff.rst``
   * - E1
     - uncommitted (see record)
     - post-route repair, stopped in detailed routing
     - -0.207 (own estimate)
     - -0.8
     - 0.050
     -
     - not routed
     -
     - ``e1-post-route-repair.rst``
   * - E2
     - 87d65e7
     - post-route repair, routed, own extraction
     - -1.242
     - -24.72
     - 0.045
     -
     - 0 router violations, 1 antenna net
     -
     - ``e1-post-route-repair.rst``
   * - E3
     - b0aa5c6
     - two post-route repair rounds, routed, own extraction
     - -0.732
     - -6.20
     - 0.049
     -
     - 0 router violations, 0 antenna nets
     -
     - ``e3-two-round-repair.rst``
   * - F2
     - b6d7a31
     - full sign-off of E3's database (SIGNOFF OPEN)
     - -0.488
     - -3.375
     - 0.067
     - 0
     - pass (extra rules left out)
     - 2,435,290
     - ``f2-signoff.rst``
   * - H1
     - 0c3cbe1
     - hand-off views of F2's final database, read back as a macro
     -
     -
     -
     -
     -
     -
     - ``h1-views.rst``
   * - M4
     - 1800271
     - whole tracked frames on the RTL, their boxes, events and moved slot bases
     -
     -
     -
     -
     -
     -
     - ``m4-top-level-boxes.rst``
   * - V2
     - d91e1c8
     - power of the virus and the workload on F2's final layout
     -
     -
     -
     -
     -
     -
     - ``v2-virus-power.rst``
   * - S3
     - f58480b
     - placement, SRAM input drivers and port buffers at their pins
     - -0.350
     - -5.20
     - not run
     - not run
     - not run
     - 2,172,945
     - ``s3-macro-drivers.rst``
   * - C3
     - dc36827
     - clock tree with repeaters at far loads, SRAM taps, repair
     - 0.033
     - 0
     - -0.047
     -
     - not run
     - 2,466,994
     - ``c3-clock-slew.rst``
   * - G3
     - dc36827
     - global route of S3 and C3
     - -1.695
     - -94.96
     - -0.227
     - 0
     - not run
     - 2,493,165
     - ``s3-macro-drivers.rst``
   * - Q1
     - 3b8c21f
     - synthesis keeping every register, RTL check on its netlist, placement
     - 0.013
     - 0
     - not run
     -
     - not run
     - 2,125,802
     - ``q1-rtl-equivalence.rst``
   * - X1
     - 1adc4c7
     - estimates against extraction on F2's routed database; one repair
       round with Steiner estimates, routed outside the flow
     - -1.414
     - -167.84
     - 0.021
     -
     - 0 router violations, 21 antenna nets (no antenna pass)
     -
     - ``x1-estimate-correlation.rst``
   * - I1
     - 2caa955
     - new grid on F2's final layout, sign-off power and IR (pass); floorplan to global route
     - -1.478
     - -197.37
     - -0.203
     - 5
     - grid alone clean (main rules from Metal1 up)
     - 2,427,348
     - ``i1-power-grid.rst``
   * - F3
     - 8e2deb0
     - every change since F2, through global route (outline grown, so kept for its stage figures)
     - -1.834
     - -27.42
     - -0.111
     - 0
     - not run
     - 2,533,884
     - ``f3-integrated-flow.rst``
   * - F4
     - 72b44f3
     - F3's netlist on the frozen outline, through global route (overflow, detailed routing stopped)
     - -1.587
     - -47.97
     - -0.671
     - 354
     - not run
     - 2,541,523
     - ``f4-frozen-outline.rst``
   * - F5a
     - 36ff2fd
     - every macro channel blocked for global placement; stopped in the clock tree stage (no SRAM clock tap)
     - -0.447 (placed)
     - -25.50
     -
     -
     - not run
     - 2,247,127
     - ``f5-channel-blockages.rst``
   * - F5b
     - side branch
     - the tile cache's channels blocked for global placement, through global route (overflow)
     - -1.020
     - -26.96
     - -0.058
     - 4,239
     - not run
     - 2,541,724
     - ``f5-channel-blockages.rst``
   * - F6
     - b4c5647 to 0491770
     - F4's tree database: global route without overflow, detailed route, two repair rounds, final, views and sign-off
     - +0.012
     - 0
     - 0.050
     - 0
     - clean (sign-off ``drc``)
     - 2,551,611
     - ``f6-routed.rst``
   * - F7
     - 36e9b9b
     - F6's last repair database, nets renamed apart from instances, final, views and sign-off
     - +0.012
     - 0
     - -0.258
     - 0
     - clean (sign-off ``drc``)
     - 2,551,611
     - ``f7-renamed-signoff.rst``
   * - E4
     - 36e9b9b and the last repair's files
     - the last repair on F7's database: trial 1 routed and discarded, trial 2 repair only
     - -0.095 (trial 1); +0.021 in the stage (trial 2)
     - -0.22 (trial 1)
     - -0.007 (trial 1); +0.050 in the stage (trial 2)
     -
     - 0 router violations (trial 1)
     -
     - ``e4-port-skew-repair.rst``
   * - C4
     - 21821f9 with ``flow/cts.tcl`` changed
     - two tree-stage variants for far clock loads on F8's placement, not adopted
     - -0.322 (a), -0.316 (b)
     - -1.12, -1.33
     - 0.013, 0.037
     -
     - not run
     -
     - ``c4-far-load-balance.rst``
   * - F8
     - 36e9b9b, then 21821f9
     - the whole flow from an empty build folder with the last repair stage, views and sign-off
     - -0.051
     - -0.134
     - -0.084
     - 0
     - clean (sign-off ``drc``)
     - 2,552,450
     - ``f8-empty-build.rst``
   * - F9
     - 7d479eb, then a00afa9, 2d09c8e and 9acff68
     - the whole flow from an empty build folder with three passes of the last repair, views, sign-off (``SIGNOFF PASS``) and the own checks (all pass)
     - +0.006
     - 0
     - +0.050
     - 0
     - clean (sign-off ``drc``)
     - 2,553,109
     - ``f9-three-pass-repair.rst``
   * - F10
     - 2927193
     - one ``make signoff`` from an empty build folder: the whole flow, views, sign-off (``SIGNOFF PASS``) and the own checks (all pass), with the layout of F9
     - +0.006
     - 0
     - +0.050
     - 0
     - clean (sign-off ``drc``)
     - 2,553,109
     - ``f10-one-command.rst``
   * - D1
     - 9acff68 (F9's GDS)
     - the sign-off's ``drc`` check with the kit's extra rules and density rules turned on: extra rules clean, density under the kit's minimums on Activ, Metal1 to Metal5 and TopMetal2 (no fill)
     -
     -
     -
     -
     - 0 markers from the main and extra decks; 149 density markers
     -
     - ``d1-extra-rules-density.rst``
   * - E5
     - b1c79cc and 49eb4a2, on F10's final database
     - release 1.1's ECO (the committed bank without reset), two trials: the first failed ``equiv`` and ``rtl`` at the nine bits held inverted, the second passed every check but ``record``, and ``SIGNOFF PASS`` (30 passed) with ``--record``; the bench run ``commit_reset`` fails on the 1.0 RTL
     - +0.006
     - 0
     - +0.050
     - 0
     - clean (sign-off ``drc``)
     - 2,553,577
     - ``e5-bank-reset-eco.rst``
   * - E6
     - df517b4, on F11's databases
     - review R22: the order in which ``presetn`` reaches the bank's copy enable, timed at three corners on both releases: ``commit_copy`` falls 63 to 192 ps before the idle term can rise; the script fails on a derated copy flop
     - not run
     - not run
     - not run
     - not run
     - not run
     -
     - ``e6-reset-order.rst``
   * - F11
     - b2d907f, then 516b756
     - ``make release`` from an empty build folder, in two invocations (the first stopped for want of time, the second going on from the ECO's route): ``SIGNOFF PASS`` for release 1.0 (29 passed) and for release 1.1 with ``--release`` (31 passed), every own check passing on both databases; every figure equal to F10's and E5's (the columns give release 1.1's)
     - +0.006
     - 0
     - +0.050
     - 0
     - clean (sign-off ``drc``)
     - 2,553,577
     - ``f11-release.rst``
   * - I2
     - 759fb8b rebuilt, scripts of this run's commit
     - releases 1.0 and 1.1 rebuilt to their views with F11's sums; release 1.1's hot spots from the sign-off's ``power`` and ``ir`` checks alone; 15 clock-buffer moves kept by a quick IR trial (VSS maximum 14.47 to 13.61 mV at 1.25 times, VDD 15.35 mV unchanged); the ECO's first stage on a scratch copy; no release
     - not run
     - not run
     - not run
     - not run
     - not run
     -
     - ``i2-hot-spots.rst``
   * - I3
     - a150fc6 (stages), c6caaf6 (sign-off rows)
     - release 1.2: release 1.1's TopMetal1 straps widened from 20 to 23 um (no clock-buffer move, no cell or net below TopMetal1 changed); ``SIGNOFF PASS`` with ``signoff/ofe_eco2.toml`` (30 passed); IR at 1.25 times 14.60 / 13.65 mV against 15.35 / 14.47 mV; widths of 25 and 30 um cost 1.8 and 3.0 ps of setup
     - +0.005
     - 0
     - +0.050
     - not run
     - clean (sign-off ``drc``)
     - 2,553,577
     - ``i3-release-1-2.rst``
   * - J1
     - b141811 and the review's probes
     - review of release 2.0's RTL changes on the bench; found R32 (920 cycles at row 4 with frames back to back) and R33 (a reset order at the bank load)
     - not run
     - not run
     - not run
     - not run
     - not run
     -
     - ``j1-review-probe.rst``
   * - J2
     - 5caecf8 (stages 5_8 and 5_9 at 67f2405)
     - release 2.0's layout of the RTL before the R32 and R33 mends; ``SIGNOFF FAIL`` with 26 passed (input-port hold -0.278 ns, port skew 1.0047 ns)
     - +0.011
     -
     - -0.278
     - 0
     - clean (sign-off ``drc``)
     -
     - ``j2-release-2-0.rst``
   * - J3
     - 6695cf2 and its working tree
     - port skew's cause on J2's placement and trials at the clock stage and global route; the clock stage's feed for the leaves behind the engine banks (0.73 to 0.39 ns on J2's placement at global route); the mended RTL through global routing four times, port skew on the routes 0.48 ns with the feed (B3), 0.70 to 1.30 ns without; no layout signed off
     - -1.205 (global route, B3)
     -
     - -0.158 (B3)
     - 0 (B3), 3,436 (B1)
     - not run
     -
     - ``j3-port-skew.rst``
   * - J4
     - 9b4c117 to 5_7, f214451 from 5_8
     - release 2.0 signed off: ``make signoff`` from an empty build folder, with the repair stage 5_8 (``flow/eco_drivers.tcl``) added on the way; ``SIGNOFF PASS`` with ``--release``, every own check passing (port skew 0.4449 ns, clock slew 137.18 ps, IR 0.960%)
     - +0.002
     -
     - +0.051
     - 0
     - clean (sign-off ``drc``)
     - 2,559,142
     - ``j4-release-2-0-signoff.rst``
   * - L1
     - 6695cf2
     - bench ``virus`` against a fixed read latency, 418 cycles a feature up to 45 cycles, 834 at 120
     - not run
     - not run
     - not run
     - not run
     - not run
     -
     - ``l1-read-latency.rst``
   * - T1
     - 5364f76
     - placement, read-address path of loop cycle 3 shortened
     - -0.801
     - -44.21
     - not run
     - not run
     - not run
     - 2,132,671
     - ``t1-address-path.rst``

``signoff.csv`` is written by the sign-off command's ``--record``; it holds
the figures of release 1.0's last recorded sign-off, F10's, which are equal to F9's, those of release 1.1 (``ofe_eco`` rows, E5's) and those of release 1.2 (``ofe_eco2`` rows, I3's). The layout pictures (``f2-routed.png``
to ``f9-routed.png``) are drawn by ``flow/image.py`` from the final DEF, and
the IR maps (``f2-ir-vdd.png`` to ``f9-ir-vss.png``, and I2's and I3's) by
``tests/power/ir_map.py`` from the run's voltage files. The current of each
supply pin in the integration notes is summed from F9's IR solution by
``h1-tap-current.py`` (F2's before it).
