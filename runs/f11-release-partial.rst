F11: make release from an empty build folder, stopped during the sign-off
=========================================================================

F11 is ``make release`` in a clean worktree of commit b2d907f with an empty
build folder: release 1.0's flow, views, sign-off and own checks, with
release 1.1's copy and synthesis beside them, then the ECO, its views, its
sign-off and own checks. It started at 09:11:00 on 2026-12-23 and was
stopped by hand at about 14:55, during release 1.0's sign-off and the
ECO's route, since the session that ran it had to end: the rest of the run
did not fit. No sign-off ended, so F11 decides nothing about either
release; it gives the stage figures of release 1.0 rebuilt from empty,
which equal F9's (and so F10's), the ECO's edit on that database, which
equals E5's, and the time that a whole ``make release`` needs on this
machine.

Thread counts were the Makefile's (14, 6 for the clock tree stages, 7 for
global routing, 8 for the ECO's stages). For the first hour, two runs of
``.ci/run`` shared the machine at ``nice 19``.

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

To release 1.0's views the run took 5 h 32 min, where F10's ``make signoff`` took 3 h 17 min for the whole
flow, the views, the sign-off and the own checks. The stages are the same
and gave the same figures (below); the cause of the difference in time was
not traced (the machine is a new one of the same kind, and the two CI runs
took part of it in the first hour). At this pace a whole ``make release``
needs about 6 h 30 min (its last hour and a half being the ECO's route,
final stage and views beside release 1.0's sign-off and own checks, then
the ECO's sign-off and own checks), more than one session's working time
here.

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

What was not run
----------------

The rest of release 1.0's sign-off and its own checks; the ECO's route,
region check, final stage and views; the ECO's sign-off and its own checks. So the
rebuilt release 1.0 ``6_final.odb`` was not compared with F10's, and no
sign-off of either release came from this run; release 1.1's sign-off
stands on E5 (on F10's database). The stages keep their content stamps, so
``make release`` in the same build folder goes on from the first stage
whose output is missing, with the same inputs; such a resumed run is not
one uninterrupted run from an empty folder, and would be recorded as what
it is.
