I3: release 1.2, TopMetal1 straps widened to 23 um
===================================================

I3 finished the measurement that run I2 began (specification, Release
1.2) and built release 1.2 on release 1.1's final database: the clock-buffer
moves were judged again, routed, and dropped, the TopMetal1 straps were
widened, each width was timed and analysed before one was chosen, and
the chosen change was built with make and signed off.

Machine, folders and commits
----------------------------

The machine and the build folder were I2's: releases 1.0 and 1.1 rebuilt
there by I2's ``make -k -j2 views eco-views eco-synth`` at 759fb8b, with
F11's SHA-1 sums (``i2-hot-spots.rst``), and their final databases still
read ``520bf3e3…`` (1.0) and ``5178eb32…`` (1.1) in this run. Every stage of
release 1.2 ran under make in a worktree whose build-relevant files (every
tracked file of ``flow/``, ``eco/``, ``signoff/``, ``constraints/`` and the
``Makefile``) were compared byte for byte with the main checkout's before
each make invocation; release 1.2's stages ran with the files of commit
a150fc6, the sign-off with ``--record`` with those too, and the sign-off with
``--release`` with those of c6caaf6, which adds the recorded rows; the
record targets that later commits added or changed (``eco2-timing`` with
the SRAM leads, ``eco2-image``) ran with the Makefile of the last commit
of this run.
Scratch trials ran by hand in folders of their own under
``/var/cache/ofe-dev``.

The moves, judged again
-----------------------

``flow/spread_moves.py`` was changed to keep each move's clock nets:
``flow/clock_query.tcl`` now lists the pins of each cluster buffer's input
and output nets (``nets.tsv``), and a place is taken only where neither
net's rectilinear spanning tree changes by more than 15 um (``WIRE_UM``).
``make spread-trial`` with that bound kept VDD 10's three moves
(``clkbuf_6_62_0`` 3.8 um, ``clkbuf_leaf_789`` 3.8 um,
``clknet_8_231_0_clk_regs_far_1_2`` 18.6 um), 0.81 mV at VDD 10 in the
quick analysis; every other spot had no move that gained.

Those three moves were made and routed by make (the ECO's first stage,
``flow/eco_clock_spread.tcl`` then ``flow/eco_route.tcl``, 8 threads): the
query found the same 481 buffers in 68 clusters, 12 fillers were replaced,
5 nets rerouted from 117 violations to 0. Read with
``flow/eco_timing.tcl`` before any repair, hold missed by 0.066 ns at the
fast corner, at ``u_engine.u_bank1_high.u_macro/A_DIN[3]`` and other data
inputs of that SRAM (the read's five worst endpoints were all its). The 3.8 um move of ``clkbuf_6_62_0`` had left its
input net ``clknet_5_31_0_clk_regs`` as long between its pins (+7.6 um of
spanning tree), but the router gave that net new wires: 1,471 um in
release 1.1, 1,799 um after. The SRAM's clock buffer on that net now
arrived at 2.815 ns where it had at 2.656 ns, and the SRAM's clock lead
fell from 0.614 to 0.459 ns (the route stage's SRAM report). So a short
move does not keep a long net's route. By step 6 the move was dropped
before any repair: ``spread_moves.py`` now leaves a buffer whose input or
output net spans more than 800 um (``NET_UM``) where it is, and the make
run of that stage was stopped.

``make spread-trial`` again (``WIRE_UM=15 NET_UM=800``): 5 variants; VDD 10
with its two remaining moves and VDD 3 with four each gain 0.00 mV; VDD 1
(2 buffers without a run that keeps their nets, 3 on nets over 800 um),
VDD 2 and VSS 1 (6 and 2), VDD 7, VSS 2 and VSS 4 have none, and the other
spots have no cluster buffer within 40 um. ``eco/clock_spread_moves.tsv``
holds no move. The trial's steps were run once more by hand after the
table was committed (``flow/spread_trial.sh`` with the same settings and 3
jobs where make gives 10, then ``flow/spread_keep.py``): the table that
they wrote equals the committed one but for the name of the trial's
folder in its first line.

The straps
----------

79% to 95% of every spot's drop lies in the collector and the strap
(I2). The collector cannot widen with the outline and taps frozen; the
straps can, on TopMetal1, which holds only the grid. ``flow/eco_straps.py``
grows each 20 um strap of both rails about its centre, keeping 3 um from
any shape that it does not touch. Each width was built on a scratch copy
of release 1.1's final database and analysed by the quick analysis
(``flow/ir_quick.tcl`` with release 1.1's instance powers), and the widths
in the table's first rows were also extracted as the views are
(``flow/views_extract.tcl``) and timed with ``flow/eco_timing.tcl``; TopMetal1's
share of the die is ``flow/tm1_density.py``'s:

.. list-table::
   :header-rows: 1

   * - width
     - VDD / VSS maximum (mV)
     - worst setup (ns)
     - worst hold (ns)
     - clock mean arrival, slow corner
     - TopMetal1
   * - 20 um (release 1.1)
     - 15.35 / 14.47
     - +0.00609
     - +0.05005
     -
     - 39.6%
   * - 23 um
     - 14.60 / 13.65
     - +0.00535
     - +0.05022
     - +0.46 ps (at most +2.29 ps)
     - 45.1%
   * - 25 um
     - 14.17 / 13.23
     - +0.00427
     - +0.05003
     - not read
     - not read
   * - 30 um
     - 13.28 / 12.41
     - +0.003
     - +0.050
     - +2.44 ps (at most +7.22 ps)
     - 57.1%
   * - 34 um
     - 12.82 / 11.92
     - not timed
     - not timed
     - not read
     - 63.7%
   * - 40 um
     - 12.32 / 11.34
     - not timed
     - not timed
     - not read
     - 73.7%: ``tm1_density.py`` fails it (the kit's TM1.d, 70%)

A first build at 30 um (commit 7011de3) was signed off with
``signoff run signoff/ofe_eco2.toml -j 12 --record`` (its rows were not
kept): ``SIGNOFF FAIL``, 28 passed, with setup +0.002931 ns
(``u_engine.u_core.ex[2]`` to ``u_engine.u_core.u_solver.carry_x[36]``,
3 ps under release 1.1's +0.005954), hold +0.050216 ns, ``drc`` failing on
two TM1.b markers at (737.08, 97.96) and (737.08, 199.60) um, and
``goals`` failing on ``nets_rerouted`` 2 against a bound of 0. The markers
lay between the grown VDD strap at x 742.86 um and a 22 um VDD piece at x
714.29 to 736.29 um below the line-buffer channel's strap, 1.57 um apart:
the script kept its distance only from other nets' shapes. It now keeps 3
um from every shape that a strap does not touch. The two nets rerouted
are VDD and VSS, whose DEF wiring differs (the sign-off's ``frozen`` copies,
66 lines); every layer from Metal1 to TopVia1 was unchanged.

The two worst paths at 30 um lost 3 and 5 ps along their wires (every
stage 0 to 1 ps slower), and the clock's mean arrival moved by 2.44 ps.
Three ways to keep the wider metal off them were tried at 30 um and
dropped: keeping it off the Metal5 wires of the clock nets and of the 90
nets on the four setup paths within 0.05 ns of failing left the worst
path at +0.003 ns and the mean arrival at +2.06 ps; keeping it off all
their wires, Metal1 to Metal5, kept timing at release 1.1's (+0.006 /
+0.050 ns, mean +0.30 ps) but left out 30% of the new metal, and the quick
analysis of those straps, cut into about a hundred pieces each, read 16.44
/ 14.17 mV (pieces abutting the strap), 15.43 / 14.17 mV (pieces
overlapping it by 1 um) and 15.36 / 14.58 mV (the strap as a row of boxes),
no better than release 1.1, a result that was not traced; the same
straps split once into two overlapping boxes read 13.45 / 12.41 mV against
13.28 / 12.41 mV whole. Widening only the straps east of x 1,550 um (33
of 64) read 13.75 / 12.69 mV with setup still +0.003 ns, since the
solver's path lies there. Release 1.2's straps are one box each, at 23 um,
the widest width tried within the 1 ps of step 6.

The release build
-----------------

With the files of commit a150fc6, ``make eco2-final eco2-views`` ran from
04:23:59 to 04:28:04 on 2026-12-24 (the straps, the final stage, GDS and
views, 8 threads for the final stage)::

    eco_straps: 64 straps grown to at most 23 um, 408084 um2 of TopMetal1 added (5.6% of the core)
    [INFO DPL-0001] Placed 0 filler instances.
    [INFO ANT-0002] Found 0 net violations.

The 64 are the 30 regular straps of each rail, one more VDD strap in each
macro channel, and the two west collectors, which grow by 1.0 and 1.9 um
where their neighbours allow. The final database equals the straps'
output byte for byte (``416035a6…``), and equals the 23 um scratch copy
that the table's row came from. The pin table, both netlists and the
three SDC views equal release 1.1's byte for byte; the LEF abstract
differs in the 64 TopMetal1 obstruction rectangles of the straps.

``make eco2-except``: 0 cells added, removed, resized or moved, 0
registers reclocked, an empty except list, equal to the configuration's.
``make eco2-density``: TopMetal1 39.6% (1.1) and 45.1% (1.2).
``make eco2-timing`` (views' extraction): setup +0.00535 ns, hold
+0.05022 ns, as the scratch copy's. ``make eco2-arrivals``: the clock's mean
arrival at the 15,611 ``clk`` register pins moved by +0.46 ps at the slow
corner (2.6206 to 2.6210 ns), ``pclk``'s by +0.14 ps; the largest change
at one register pin was +2.29 ps. At the fast corner the means moved by +0.16
and +0.05 ps, each pin by -0.81 to +0.95 ps.

Sign-off
--------

``signoff run signoff/ofe_eco2.toml -j 12 --record`` (04:29 to 05:01,
with the files of commit a150fc6; its rows are commit c6caaf6's
``runs/signoff.csv``)::

    PASS  lock, design, size, structure, bench, antenna, equiv, grid, placement,
          coverage, macros, parasitics, electrical (28 of 28), slack (51 of 51),
          corners, gatesim, frozen (18 of 18), crossings, mutants, power, exceptions,
          clocks (24 of 24), constrained, sdc, ir, routing, rtl, lvs, drc, goals (8 of 8)
    N/A   rebuilt, levels, faults; record: 19 figures were written to runs/signoff.csv
    SIGNOFF PASS ofe_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

``make eco2-signoff`` at the files of commit c6caaf6 (05:01 to 05:33): the
views and except list were up to date, then ``signoff run
signoff/ofe_eco2.toml -j 12 --release``::

    PASS  every check of the run above, with the same figures (setup +0.005297 ns,
          hold +0.05022 ns, IR 0.97358% / 0.91017%, power 162.02 mW)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ofe_eco2: 31 passed; not applicable: rebuilt, levels, faults

The report names the run a release with nothing unrun, and its ``record``
check compared the figures with the rows of the ``--record`` run. Then the
own checks on release 1.2's database (``make eco2-own-checks``, run by the
same target):

- scan shift (``tests/scan``): 16,679 flops in 8 chains (seven of 2,085,
  one of 2,084), 2 lockup latches, the pattern back after each chain's
  length in phase and with either clock a quarter late, 0 failures: PASS;
- four-state (``tests/xprop``, final netlist): 566 ``clk`` edges, 0
  unknown control outputs, 0 access errors: PASS;
- IR map: VDD 11.68 mV (14.60 mV at 1.25 times) at ``clkbuf_8_246_0``,
  VSS 10.92 mV (13.65 mV) at ``clkbuf_6_61_0``, against 24 mV: PASS;
- per-unit power: the virus's standard cells 142.516 mW against the
  workload's 129.240 mW, above it in every unit: PASS;
- final floorplan check: utilization 60.5%, 162,779 routed nets, 0
  without a wire: PASS;
- views read back: 569 signal pins, 6 supply pins a rail, port arcs
  within their allowance: PASS.

``make eco2-signoff`` ended without an error.

Release 1.2 against release 1.1 (F11's sign-off) and the bars of step 6:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (F11)
     - release 1.2 (I3)
   * - setup, every mode and corner
     - +0.005954 ns
     - +0.005297 ns, ``res_tready`` to ``frames_tracked[10]`` (bar +0.004954)
   * - hold, every mode and corner
     - +0.050037 ns
     - +0.05022 ns at the fast corner, ``u_engine.u_bank1_high.u_macro/A_DIN[3]`` (bar +0.049037)
   * - port skew (``clk``, slow corner)
     - 0.446 ns
     - 0.44611 ns, 0 of 595 over
   * - clock slew
     - 140.7 ps
     - 140.8 ps
   * - electrical
     - met, 63.71 fF nearest of 64 fF
     - met, 63.77 fF nearest of 64 fF; fanout 8 at most
   * - SRAM clock leads (``make eco2-timing``)
     - 0.370 to 0.784 ns
     - each within 1 ps of 1.1's (0.370 to 0.783 ns)
   * - mean clock arrival, ``clk``, slow / fast
     - 2.6206 / 1.1566 ns
     - 2.6210 / 1.1567 ns
   * - IR at the virus power (sign-off ``ir``)
     - 1.0231% VDD, 0.9645% VSS
     - 0.97358% VDD (11.7 mV at ``clkbuf_8_246_0``), 0.91017% VSS (10.9 mV at ``clkbuf_6_61_0``)
   * - IR at 1.25 times (``make eco2-hot-spots``)
     - 15.35 mV VDD, 14.47 mV VSS
     - 14.60 mV VDD, 13.65 mV VSS
   * - power of the virus
     - 162.0 mW
     - 162.02 mW
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 2
   * - DRC, LVS, antenna, routing
     - clean
     - clean

Hot spots
---------

The 20 hot spots of release 1.1 (I2), read at the same places from release
1.2's sign-off (``make eco2-hot-spots``, ``flow/ir_spots.py`` on the
sign-off's ``ir`` and ``power`` folders), at 1.25 times the virus power;
"expected" is the quick analysis of the widened database with release
1.1's instance powers (``make spread-expected``), the figure that this
run expected before the sign-off:

.. list-table::
   :header-rows: 1

   * - spot
     - 1.1 (mV)
     - 1.1 strap part (mV)
     - expected (mV)
     - 1.2 (mV)
     - 1.2 strap part (mV)
     - fall (mV)
   * - VDD 1
     - 15.35
     - 5.19
     - 14.60
     - 14.60
     - 4.48
     - 0.75
   * - VDD 2
     - 14.99
     - 5.06
     - 14.30
     - 14.30
     - 4.40
     - 0.69
   * - VDD 3
     - 14.95
     - 7.60
     - 14.25
     - 14.26
     - 5.35
     - 0.69
   * - VDD 4
     - 14.89
     - 5.05
     - 14.14
     - 14.15
     - 4.35
     - 0.74
   * - VDD 5
     - 14.82
     - 4.98
     - 14.08
     - 14.08
     - 4.26
     - 0.74
   * - VDD 6
     - 14.80
     - 5.39
     - 14.05
     - 14.05
     - 4.70
     - 0.75
   * - VDD 7
     - 14.73
     - 4.73
     - 14.04
     - 14.04
     - 4.07
     - 0.69
   * - VDD 8
     - 14.72
     - 5.12
     - 13.98
     - 13.98
     - 4.40
     - 0.74
   * - VDD 9
     - 14.69
     - 5.12
     - 13.94
     - 13.94
     - 4.40
     - 0.75
   * - VDD 10
     - 14.68
     - 5.57
     - 13.97
     - 13.97
     - 4.93
     - 0.71
   * - VSS 1
     - 14.47
     - 4.79
     - 13.65
     - 13.65
     - 4.10
     - 0.82
   * - VSS 2
     - 13.58
     - 4.92
     - 12.76
     - 12.76
     - 4.22
     - 0.82
   * - VSS 3
     - 13.58
     - 5.28
     - 12.75
     - 12.76
     - 4.53
     - 0.82
   * - VSS 4
     - 13.55
     - 5.28
     - 12.69
     - 12.70
     - 4.53
     - 0.85
   * - VSS 5
     - 13.49
     - 5.28
     - 12.63
     - 12.63
     - 4.53
     - 0.86
   * - VSS 6
     - 13.13
     - 5.06
     - 12.26
     - 12.27
     - 4.31
     - 0.86
   * - VSS 7
     - 13.01
     - 5.06
     - 12.15
     - 12.15
     - 4.31
     - 0.86
   * - VSS 8
     - 13.00
     - 5.35
     - 12.14
     - 12.14
     - 4.61
     - 0.86
   * - VSS 9
     - 13.00
     - 6.67
     - 12.09
     - 12.09
     - 5.91
     - 0.91
   * - VSS 10
     - 12.98
     - 6.67
     - 12.07
     - 12.08
     - 5.91
     - 0.90

Every spot fell by 0.69 to 0.91 mV, within 0.01 mV of the expected
figure. The strap part carries the fall (0.64 to 0.76 mV), the collector
part falls by 0.03 to 0.15 mV and the local part stays within 0.02 mV.
VDD 3 is the exception in the split: its nearest VDD strap by the script's
reading is x 1,709.0 um in release 1.2 where it was x 1,599.7 um in 1.1,
so its parts (4.14 / 7.60 / 3.22 mV before, 5.69 / 5.35 / 3.21 mV after)
are not comparable part by part; its total fell by 0.69 mV. The maxima are 14.60 mV (VDD 1, now at
``clkbuf_8_246_0``) and 13.65 mV (VSS 1). The maps of release 1.2 are
``i3-ir-vdd.png`` and ``i3-ir-vss.png`` (``tests/power/ir_map.py`` on the
sign-off's voltages). ``make eco2-hot-spots`` ran on the ``--release``
run's folder; the ``--record`` run's gave the same 20 figures. The final
layout is ``i3-routed.png`` (``make eco2-image``, ``flow/image.py``).

CI
--

``.ci/run`` on a clean clone of commit ce3f78d, in a bare environment
(``env -i``, an empty HOME, ``nice``), exited 0 in about 12 minutes; it
now runs ``signoff run signoff/ofe_eco2.toml --only lock,design`` too. The
commits after ce3f78d change documents and records only.

Bad inputs
----------

- ``flow/eco2_except.py --compare`` on a copy of the configuration whose
  except list names ``clkbuf_6_62_0_clk_regs``: ``FAIL ... missing []
  (0), extra ['clkbuf_6_62_0_clk_regs'] (1)``, exit 1.
- ``flow/eco2_except.py`` with a moves table naming that buffer, on
  release 1.2's database where it did not move: ``FAIL moves not found``.
- ``flow/eco_straps.py`` on a database whose straps are already wider than
  20 um: ``FAIL no TopMetal1 strap of VDD or VSS found``.
- ``flow/tm1_density.py`` on the 40 um copy: ``FAIL TopMetal1 density
  73.7% is outside 25% to 70%``.
- The 30 um build: the sign-off's ``drc`` found the TM1.b notches that the
  first version of ``eco_straps.py`` left (above).

Not done
--------

- ``make release-1.2`` has not run as one command, nor from an empty
  build folder: I2's ``make -k -j2 views eco-views eco-synth`` at 759fb8b
  rebuilt releases 1.0 and 1.1, and I3's ``make eco2-final eco2-views``,
  ``make eco2-signoff`` and the record targets went on from them with make's
  content stamps. The target's own path from an empty folder, and its time,
  are not measured.
- Releases 1.0 and 1.1 were not signed off again in I2 or I3; F11's
  sign-offs of both stand, and their databases equal F11's.
- No clock buffer was moved. The collector part of each spot (up to 8.67
  mV) is set by the frozen taps and outline and was not changed.
- Straps of 24 um, between the 23 um chosen and the 25 um that misses the
  1 ps bar, were not tried. Straps kept off the critical wires were
  dropped on a quick analysis whose reading of straps cut into many boxes
  was not traced.
- The kit's density deck (``make drc-full``) was not run on release 1.2's
  GDS; TopMetal1's density comes from ``flow/tm1_density.py``.
- The currents of the supply pins in the integration notes are F9's and
  were not measured again for release 1.2.
- The hold repair that the routed trial of VDD 10's moves needed was not
  run, since the move was dropped.
