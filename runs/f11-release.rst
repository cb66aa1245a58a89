F11: make release from an empty build folder, in two invocations
=================================================================

F11 is ``make release`` in a clean worktree with an empty build folder:
release 1.0's flow, views, sign-off and own checks, with release 1.1's copy
and synthesis beside them, then the ECO, its views, its sign-off with the
release bars and its own checks. It ran in two invocations of the same
target in the same build folder:

1. at commit b2d907f, from 09:11:00 on 2026-12-23 until it was stopped by
   hand at about 14:55, during release 1.0's sign-off and the ECO's route,
   since the session that ran it had to end;
2. at commit 516b756, from 15:13:47 to 17:15:24 the same day, to its end;
   make printed no error message (its exit status was not captured, but a
   failing step of make prints one).

Between the two commits no input of a stage changed: b2d907f to 516b756
changed ``make release``'s recipe (the ECO is signed off once, with
``--release``, in place of a ``--record`` run and then a ``--release``
run), the CI script and the run records. The second invocation rebuilt no
stage of release 1.0 (their content stamps matched) and went on from the
ECO's route, whose output the stop had left missing; the two sign-off
runs, which a stop discards, ran again in full. So F11 is one make target
from an empty folder, run in two pieces, not one uninterrupted run.

Thread counts were the Makefile's (14, 6 for the clock tree stages, 7 for
global routing, 8 for the ECO's stages; 12 for each sign-off run). For the
first hour, two runs of ``.ci/run`` shared the machine at ``nice 19``; the
second invocation had the machine to itself.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stages
     - ended (log written)
     - minutes
   * - synthesis of release 1.0 and, beside it, the ECO's copy and its synthesis
     - 09:13:45
     - 3
   * - floorplan, macros, power grid
     - 09:14:20
     - 1
   * - placement (global, scan stitching, detailed)
     - 09:33:21
     - 19
   * - clock tree, taps, tree repair
     - 10:19:12
     - 46
   * - global route
     - 10:27:28
     - 8
   * - detailed route
     - 11:34:57
     - 67
   * - first repair round (5_3: extraction, repair, route)
     - 12:19:41
     - 45
   * - second repair round (5_4)
     - 13:03:03
     - 43
   * - last repair, pass 5_5
     - 13:46:21
     - 43
   * - pass 5_6
     - 14:12:29
     - 26
   * - pass 5_7
     - 14:38:24
     - 26
   * - final stage and GDS of release 1.0
     - 14:39:32
     - 1
   * - views of release 1.0 (abstract, extraction, three Liberty views)
     - 14:43:02
     - 4
   * - the ECO's edit (``flow/eco_bank_reset.tcl``), beside the views
     - 14:41:04
     - 2
   * - stopped by hand (the partial ``ofe_eco/7_eco.odb`` deleted)
     - about 14:55
     -
   * - second invocation started, at 516b756
     - 15:13:47
     -
   * - the ECO's route (``flow/eco_route.tcl``), beside release 1.0's sign-off
     - 15:51:00
     - 37
   * - the ECO's region check, final stage, GDS and views
     - 16:01:30
     - 10
   * - release 1.0's sign-off (``signoff run signoff/ofe.toml -j 12 --record``)
     - 16:06:23
     - 53
   * - release 1.0's own checks
     - 16:18:47
     - 12
   * - the ECO's sign-off (``signoff run signoff/ofe_eco.toml -j 12 --release``)
     - 16:59:28
     - 41
   * - the ECO's own checks; make ends
     - 17:15:24
     - 16

To release 1.0's views the first invocation took 5 h 32 min, where F10's
``make signoff`` took 3 h 17 min for the whole flow, the views, the
sign-off and the own checks. The stages are the same and gave the same
figures (below); the cause of the difference in time was not traced (the
machine is a new one of the same kind, and the two CI runs took part of it
in the first hour). The second invocation took 2 h 2 min. The two together
ran for 7 h 46 min, of which about 30 min (the first sign-off's 12 minutes
and the first try at the ECO's route) were lost with the stop. One
uninterrupted ``make release`` at this pace needs about 7 h 15 min, more
than one session's working time here.

Stage figures against F9
------------------------

Each figure that the stage logs print equals the one in F9's table
(``f9-three-pass-repair.rst``), which F10 repeated:

- placement: setup -0.006 / -0.01 ns; clock tree: -0.336 / -1.35 ns, hold
  0.043 ns; global route: -1.193 / -39.89 ns, hold -0.180 ns; detailed
  route: 0 violations;
- 5_3: -0.868 / -24.62 ns read from its extraction, 0.051 ns repaired,
  hold 0.021 ns after its route;
- 5_4: +0.016 ns / 0 after its route, hold 0.050 ns;
- 5_5: 16 drivers, 171 port registers over 0.45 ns, 29 moved, 29 leaves
  moved, 34 hold buffers; +0.025 ns in the stage; the route stage's own
  report -0.151 ns; read from its extraction by 5_6: -0.031 / -0.04 ns,
  hold -0.084 ns;
- 5_6: 0 drivers, 9 port registers over 0.45 ns, 2 moved, 4 leaves moved,
  32 hold buffers, largest displacement 124.9 um; +0.029 ns in the stage;
  read from its extraction by 5_7: -0.013 / -0.01 ns, hold 0.049 ns;
- 5_7: 1 driver buffered, 29 port registers over 0.45 ns, 20 moved,
  4 leaves moved, 6 hold buffers, largest displacement 34.9 um; the route
  stage's own report -0.156 ns; after its route 8,984,221 um of wire,
  1,121,462 vias, 0 antenna violations.

The ECO's edit on this run's final database printed E5's lines: 438 bank
flops, 109 reset nets left, 25 reset buffers removed, 76 tie groups and
tie cells, 18 inverters and 89 fillers replaced, 201 nets touched and 107
wires destroyed. Release 1.0's sign-off (``signoff run signoff/ofe.toml
-j 12 --record``) had passed ``lock``, ``design``, ``size``,
``structure``, ``placement``, ``bench``, ``grid``, ``equiv``, ``antenna``
and ``coverage`` (``frozen`` and ``rebuilt`` not applicable) when the run
was stopped.

SHA-1 sums of the stage files, for a later run to compare with (F9's and
F10's sums were not recorded)::

    02251962d0e9f3182ed5af82decb5016435933cd  ofe/1_synth.v
    16d28cb44a4c21d7298e54ba2a097189d7ec34e4  ofe_eco/1_synth.v
    323159a2c4a4ec3fecdb41f8d87ae14f223e5c92  ofe/3_place.odb
    2ea7e4eba502e92ce099fde09f6ab232eb06ad89  ofe/4_cts.odb
    1561eddb3eb4e73f505d5c379ab00ae7541cc105  ofe/5_1_grt.odb
    1358bfc22d6b1f35992e85864748f41349f8f316  ofe/5_2_route.odb
    37770bf10a5aaa128fec1ce78d421af1045d5c37  ofe/5_3_eco.odb
    20be4bce260194ca9f91592ff887242d46f2e22f  ofe/5_4_eco.odb
    f525e79743462522ace1ff9c438ead34620a04dc  ofe/5_5_eco.odb
    3b4cce89f812b15fa1ef74961567d7d5797680db  ofe/5_6_eco.odb
    bc29e7a368ce53d83302cdf523ecc9719bb795ef  ofe/5_7_eco.odb
    520bf3e3b168f4201f56309af9230904e3bffe49  ofe/6_final.odb
    3279ac2963f3edf35abda1838f8e2b67fdf140c6  ofe/6_final.def
    304d0467204025cc7ec1771c80a621b11fff32f8  ofe/6_final.v
    84a4dda5d301b4ff9195fbf349dae019f0861515  ofe/ofe.lef
    d37a03cf10ad11dc831c796cbb8e2abfb1754150  ofe/ofe_pins.csv

F10's record says that 4_cts.odb differed in its bytes between F9 and F10
while the later databases were equal.

Second invocation: route and views of the ECO
---------------------------------------------

The ECO's route went from 410 to 0 violations in four passes (410, 86, 79,
0), with 0 antenna violations, as in E5; it ended with 8,985,456 um of
wire and 1,121,761 vias (release 1.0: 8,984,221 um and 1,121,462). The region check (``flow/eco_bank_check.tcl``) printed E5's lines::

    region slow max worst slack +6.612 ns against +0.000 ns: met
    region typ  max worst slack +7.388 ns against +0.000 ns: met
    region typ  min worst slack +0.291 ns against +0.000 ns: met
    region fast min worst slack +0.168 ns against +0.000 ns: met

Sign-off of release 1.0
-----------------------

``signoff run signoff/ofe.toml -j 12 --record`` inside ``make signoff``::

    SIGNOFF PASS ofe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The item counts are F10's (slack 51, clocks 24, electrical 28, lvs 11, drc
3 of 3; ``rtl`` 7 of 7, with 61 of 55,348 compare points on random
cycles). Its ``--record`` rewrote the ``ofe`` rows of ``runs/signoff.csv``
and the file was left unchanged, byte for byte: each of the 19 figures
(setup +0.005821 ns, hold +0.050044 ns, power 162 mW, 127,503 synthesized
cells, cell area 2.5531e+06 um², wire 8.9842e+06 um and the rest) equals
F10's. The own checks, ``make -k own-checks``, all passed with F10's
figures:

- scan shift: 16,679 flops in 8 chains (seven of 2,085, one of 2,084), 2
  lockup latches, 0 failures in phase and with either clock a quarter late;
- four-state: 566 ``clk`` edges, 0 unknown control outputs, 0 access
  errors;
- IR map: VDD 12.28 mV (15.35 mV at 1.25 times), VSS 11.58 mV (14.47 mV),
  against 24 mV;
- per-unit power: virus 142.495 mW against the workload's 129.224 mW of
  standard cells, above it in every unit;
- final floorplan check: utilization 60.5%, 162,710 routed nets, 0 without
  a wire;
- views read back: 569 signal pins, port arcs within their allowance
  (differences 0.056 to 0.283 ns).

Sign-off of release 1.1
-----------------------

``signoff run signoff/ofe_eco.toml -j 12 --release`` inside ``make
eco-signoff``::

    PASS  frozen       5 of 5 items passed, 748 s
            note: placement: frozen.except allows 25 changes
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ofe_eco: 31 passed; not applicable: rebuilt, levels, faults

The report names the run a release with nothing left unrun. Its ``record``
check compared the figures with the committed ``ofe_eco`` rows (E5's) and
passed 21 of 21. The ECO's figures from this run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (this run)
     - release 1.1 (this run)
   * - cells added, removed, resized, moved
     -
     - 94, 25, 0, 0
   * - nets rerouted
     -
     - 267 (goal 300)
   * - setup slack, slow corner
     - +0.005821 ns
     - +0.005954 ns
   * - hold slack
     - +0.050044 ns
     - +0.050037 ns
   * - port skew
     - 0.445727 ns
     - 0.445745 ns
   * - electrical
     - 28 of 28
     - 28 of 28
   * - static IR drop, sign-off ``ir``
     - 1.023%
     - 1.023%
   * - IR map at 1.25 times the virus power
     - 15.35 mV VDD, 14.47 mV VSS
     - 15.35 mV VDD, 14.47 mV VSS
   * - virus power, standard cells against the workload
     - 142.495 against 129.224 mW
     - 142.495 against 129.223 mW
   * - synthesized cells
     - 127,503
     - 127,372 (the changed RTL alone)
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - line and branch coverage
     - 96.95%, 94.24%
     - 96.94%, 94.24%

Every figure equals E5's (on F10's database): the same hold and port-skew
shifts of 7 and 18 fs, whose cause E5 records. The ECO's own checks,
``make -k eco-own-checks``, all passed on the ECO's database:

- scan shift: the same 8 chains, chain 3 with 438 flops without a reset
  state, 0 failures in each of the three clock phases;
- four-state on the ECO's final netlist: 566 ``clk`` edges, 0 unknown
  control outputs, 0 access errors;
- IR map: VDD 12.28 mV (15.35 mV at 1.25 times), VSS 11.57 mV (14.47 mV),
  against 24 mV;
- per-unit power: standard cells 142.495 mW (virus) against 129.223 mW
  (workload), the virus above in every unit;
- final floorplan check: utilization 60.5%, 15 macros, chains of 2,085
  and 2,084, 162,779 routed nets, 0 without a wire;
- views read back: 569 signal pins, port arcs within their allowance
  (differences 0.056 to 0.283 ns).

SHA-1 sums of the ECO's files. Release 1.0's files kept the sums above,
and the ECO's LEF abstract and pin table equal release 1.0's::

    9115a8bfe0221fbb1693ed8b3db1172e085e425c  ofe_eco/7_1_repair.odb
    31a4e21cad9ec4fb40a54ac73937033e68abbd9b  ofe_eco/7_eco.odb
    5178eb32be013018f399257f167c41c4c2833e00  ofe_eco/6_final.odb
    afd28228e46af4569a49a30ea433ffb70775c897  ofe_eco/6_final.def
    21be522a5c9a48f7e263610149dc6ca72336f720  ofe_eco/6_final.v
    84a4dda5d301b4ff9195fbf349dae019f0861515  ofe_eco/ofe.lef
    d37a03cf10ad11dc831c796cbb8e2abfb1754150  ofe_eco/ofe_pins.csv

What was not run or not shown
-----------------------------

- No single uninterrupted ``make release`` from an empty folder: F11 ran
  in two invocations (above).
- Release 1.0's rebuilt ``6_final.odb`` was not compared byte for byte
  with F10's, whose sums were never recorded; the comparison stands on
  F10's committed sign-off figures, which this run's ``--record`` wrote
  again unchanged, and on the stage figures.
- The sign-off left out the kit's extra DRC rules and density for a
  design of this size, as it did for release 1.0 (see the README's Open
  list, D1).
- Design review R22 is still open: no zero-delay run shows it. Run E6
  (``e6-reset-order.rst``) later timed the order in which ``presetn``
  reaches the three flops that decide it on this run's two databases.
