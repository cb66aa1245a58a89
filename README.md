# Chetwynd-OFE

Chetwynd-OFE is the motion-based overtaking-vehicle detector of a forward and
blind-spot camera chip. It builds a three-level pyramid of each 640 x 480
luma frame, tracks 4,800 features on an 80 x 60 grid back into the previous
frame with pyramidal Lucas-Kanade, compares each flow vector with the motion
that a road-plane homography predicts, and merges the outlying vectors into
at most 32 boxes a frame. The block `ofe` is one flat hard macro in IHP
SG13G2 with 15 two-port SRAMs, clocked at 117.5 MHz, with an APB register
file at 50 MHz, AXI4 read and write masters toward DRAM, a pixel stream in
and a result stream out.

![routed layout](runs/f9-routed.png)

Three releases are built from this repository, each an ECO on the one
before and each signed off with its own configuration: 1.0 (runs F9, F10,
F11), 1.1 (E5, F11) and 1.2 (I3), the latest, whose wider supply straps
lower the worst static drop at 1.25 times the virus power from 15.35 to
14.60 mV. The sections Release 1.0 to Release 1.2 below give each; the
table here is release 1.0's.

The block is signed off: run F9 ran the whole flow from an empty build
folder and the sign-off command judged its layout `SIGNOFF PASS` (29 checks
passed, none pending), and the project's own checks all passed on it
(`runs/f9-three-pass-repair.rst`). F9's stages ran under make at commits
7d479eb (synthesis to the second repair round), a00afa9 (the last repair's
first two passes) and 2d09c8e (its third pass, the final database and the
views); the sign-off and the own checks ran at 9acff68. Those commits
change only the last repair stage, documents, records and pending rows.
Run F10 then ran the whole of it as one `make signoff` from an empty build
folder in a clean worktree of commit 2927193 (`runs/f10-one-command.rst`):
`SIGNOFF PASS`, 29 passed, every own check passing, and the same layout as
F9's, byte for byte in every database and view apart from file dates, with
the same sign-off figures. Commits after 2927193 change documents, records
and the `drc-full` target only. The picture is
F9's routed layout; the IR maps at 1.25 times the virus power are
[runs/f9-ir-vdd.png](runs/f9-ir-vdd.png) and
[runs/f9-ir-vss.png](runs/f9-ir-vss.png). The table gives each target of
the specification against the figure of the run named beside it (runs are
recorded in [runs/](runs/); the sign-off's figures of F9 are in
`runs/signoff.csv`).

| target | limit | measured | run |
|---|---|---|---|
| throughput, cycles a feature at four lanes | at most 420 | 418 (sign-off `goals`), with a memory that answers reads in one cycle | F9, bench of a50142c |
| Gauss-Newton loop | at most 10 cycles | 7 (sign-off `goals`) | F9, bench of a50142c |
| virus AXI read / write port busy | functional maximum | 58% / 11% | F9, V2 (`+test=virus`) |
| bench runs on the RTL | all pass, under 40 s together | 10 of 10 in 32.2 s (65.5 s before the adder tree change, same load) | bench of a50142c |
| whole tracked frames against the model (boxes, summary, events, moved slot bases) | pass | pass, `clusters` and `slot_moves` | M4 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | F9, M4, T1 |
| line and branch coverage | 90% each | 96.9% of lines, 94.2% of branches | F9 |
| synthesized size | 267,000 logic cells (1.5 x 178,000) | 127,503 cells (sign-off `size`) | F9 |
| die area (frozen outline) | at most 7,478,000 um² | 7,477,308 um² | F9 |
| SRAM clock lead over its registers | about 0.6 ns | 8 of 15 within 0.06 ns of 0.6, from 0.370 to 0.785 ns, in the flow's report after the last reroute (F4 after the tree: 14 of 15, one 0.152 ns off); hold and setup at every macro pin met at sign-off | F9, F4 |
| clock nets over eight loads | none | none (sign-off `electrical`, fanout 8 at most) | F9 |
| global-route overflow | 0 | 0 | F9 |
| router violations after detailed routing | 0 | 0 after each route and reroute (sign-off `routing`) | F9 |
| antenna violations | 0 | 0 (sign-off `antenna`) | F9 |
| every loaded net annotated from the extraction | all | all (sign-off `parasitics`) | F9 |
| scan shift through every chain of the final netlist | pass | pass, 8 chains of 2,085 and 2,084 flops, 0 failures | F9 |
| no unknown control output after reset (four-state) | pass | pass, 566 clk edges | F9 |
| setup slack, every mode, slow corner, extracted | 0 ns | +0.006 ns in `func` and `capture` (`res_tready` to `frames_tracked[10]`) | F9 |
| hold slack, every mode, every corner, extracted | 0 ns | +0.050 ns at the fast corner, +0.100 ns slow | F9 |
| slew and capacitance | Liberty's and the SDC's limits | met, every port buffered (sign-off `electrical`); nearest 63.71 fF against 64 fF at an SRAM output | F9 |
| clock slew | 150 ps | 140.7 ps | F9 |
| port registers' clock arrival | within 0.5 ns of the mean (3% with macros) | 0.446 ns at the slow corner, 0 of 595 port registers over | F9 |
| static IR drop at the virus power | 1.6% per rail | 1.023% VDD, 0.965% VSS (sign-off `ir`) | F9 |
| IR drop at 1.25 times the virus power | 24 mV | 15.35 mV VDD, 14.47 mV VSS | F9 |
| virus power against the workload, every unit's standard cells | virus above | above in every unit (standard cells 142.50 mW against 129.22 mW; whole block 162.0 mW against 141.8 mW) | F9 |
| LVS | clean | clean (sign-off `lvs`) | F9 |
| DRC | clean | clean for the main deck (sign-off `drc`), F9; the kit's extra rules clean and its density rules failing, since the block has no fill (D1, F9's GDS) | F9, D1 |
| RTL against the final netlist | proved | proved (sign-off `rtl` and `equiv`) | F9 |

## Release 1.0

Release 1.0 is run F9's layout: its stages at commits 7d479eb (synthesis to
the second repair round), a00afa9 and 2d09c8e (the last repair's passes,
the final database and the views), signed off at commit 9acff68 with
`SIGNOFF PASS` (29 passed) and again with `signoff run signoff/ofe.toml
--release` (`SIGNOFF PASS`, 30 passed, nothing open), every own check
passing (`runs/f9-three-pass-repair.rst`). Its figures are the table
above. The hand-off views (GDS, netlists, LEF abstract and pin table,
Liberty and SPEF at three corners, SDC of each mode) are built by `make
views` and are not committed; `doc/integration.rst` gives the integrator's
notes. Run F10 built the same layout with one `make signoff` from an
empty build folder at commit 2927193 and passed the release bars on it as
well (`SIGNOFF PASS`, 30 passed; `runs/f10-one-command.rst`).

## Release 1.1

Release 1.1 lets `presetn` be asserted at any time, during a commit
included: the committed configuration bank has no reset, so the core holds
the configuration it held before the commit, the whole committed bank or
none, where release 1.0 could capture the reset values
(`doc/interface.rst`, Reset during a commit). One case, found by the
design review of the change, is still open (R22 in `doc/design_review.rst`,
and Open below). It is an ECO on release 1.0's
final database. Release 1.0's RTL, bench and flow stay as they are and
`make` still builds its database; the RTL and bench change is the patch
`eco/bank_reset.patch`, which `make eco-copy` applies to a copy in
`build/eco`. `make eco-final` runs the ECO into `build/ofe_eco`
(`flow/eco_bank_reset.tcl`): the bank's 438 reset pins go to 76 new tie
cells, the nine bits that release 1.0 holds inverted get an inverter at D
and Q, the 25 reset buffers left without a load are removed, and the 201
changed nets are routed again; no cell moves and no flop is added, so the
scan chains and clock tree are unchanged. `flow/eco_bank_check.tcl` then
times every path through the changed nets, and the final stage, GDS and
views follow with release 1.0's scripts. The pins, pin order, outline and
placement are release 1.0's, which the sign-off's `frozen` check holds
(`signoff/ofe_eco.toml`).

Run E5 built release 1.1 on run F10's final database, which is release
1.0's, and the sign-off judged it `SIGNOFF PASS` with
`signoff/ofe_eco.toml` (30 passed, none pending), with every own check
passing on the ECO's database (`runs/e5-bank-reset-eco.rst`). Run F11
then built both releases with `make release` from an empty build folder,
in two invocations (commit b2d907f, stopped for want of time during the
sign-off, then 516b756, which changed only that target's recipe, the CI
script and the records, going on from the ECO's route): `SIGNOFF PASS` for
release 1.0 (29 passed), `SIGNOFF PASS` for release 1.1 with `signoff run
signoff/ofe_eco.toml --release` (31 passed, nothing unrun, its `record`
check equal to E5's rows), and every own check passing on both databases,
each figure equal to F10's and E5's (`runs/f11-release.rst`). The table
gives release 1.1's figures from E5 and F11 against release 1.0's from F10
and F11.

| target | limit | release 1.0 (F10, F11) | release 1.1 | run |
|---|---|---|---|---|
| `presetn` during a commit (bench `commit_reset`, 221 steps of 1 ns) | the interface's outcome, never a reset or mixed bank | fails at the 17 steps between C1 and C3 (slot base 0) | pass at every step; one case open (R22) | E5 |
| bench runs on the RTL | all pass, under 40 s together | 10 of 10 | 11 of 11 (31.5 s together under load, `commit_reset` 3.5 s alone) | E5 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | F10, E5, F11 |
| line and branch coverage | 90% each | 96.9%, 94.2% | 96.9%, 94.2% | F10, E5, F11 |
| ECO size (specification, Release 1.1) | at most 94 cells added, 25 removed, 300 nets rerouted, 0 moved | | 94 added, 25 removed, 0 resized, 0 moved, 267 nets rerouted | E5, F11 |
| kept from release 1.0 (sign-off `frozen`) | pins, pin order, outline, placement | | kept, the 25 removed buffers listed | E5, F11 |
| RTL against the final netlist | proved | proved | proved (`equiv` against the changed RTL synthesized alone, and `rtl`) | F10, E5, F11 |
| setup slack, every mode, slow corner, extracted | 0 ns | +0.005821 ns | +0.005954 ns | F10, E5, F11 |
| hold slack, every mode, every corner, extracted | 0 ns | +0.050044 ns | +0.050037 ns (the same path, outside the changed nets) | F10, E5, F11 |
| paths through the changed nets | met at every corner without repair | | +6.612 ns setup, +0.168 ns hold at the fast corner | E5, F11 |
| port registers' clock arrival | within 0.5 ns of the mean | 0.446 ns | 0.446 ns | F10, E5, F11 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met | met (28 of 28) | F10, E5, F11 |
| static IR drop at the virus power | 1.6% per rail | 1.023% | 1.023% | F10, E5, F11 |
| IR drop at 1.25 times the virus power | 24 mV | 15.35 mV VDD, 14.47 mV VSS | 15.35 mV VDD, 14.47 mV VSS | F10, E5, F11 |
| virus power against the workload, every unit's standard cells | virus above | 142.50 mW against 129.22 mW | 142.50 mW against 129.22 mW, above in every unit | F10, E5, F11 |
| scan shift through every chain | pass | 8 chains of 2,085 and 2,084 | the same chains, 438 flops without a reset state | F10, E5, F11 |
| no unknown control output after reset (four-state) | pass | pass, 566 edges (synthesized netlist) | pass, 566 edges (final netlist) | F10, E5, F11 |
| LVS, DRC (main deck), antenna, routing | clean | clean | clean | F10, E5, F11 |

To build release 1.0 alone, run `make signoff`; to build both releases and
sign off each with its own configuration and checks, run `make release`
(release 1.0's sign-off with `--record` and the ECO side by side, then the
ECO's sign-off with `--release` and its own checks; `make eco-signoff`
alone signs the ECO off with `--record`). Release 1.1's hand-off views are in
`build/ofe_eco`, release 1.0's in `build/ofe`, under the same file names.

## Release 1.2

Release 1.2 lowers the static drop at the virus hot spots by widening the
TopMetal1 supply straps of both rails from 20 to 23 um, as an ECO on
release 1.1's final database (specification, Release 1.2). Nothing else
changes: no cell, net, pin, clock buffer or wire below TopMetal1, which
the sign-off's `frozen` check holds (`signoff/ofe_eco2.toml`). Its logic
and netlist are release 1.1's. The requirements also name the spreading
of clock buffers; runs I2 and I3 measured it and make no move, since the
moves that lower a spot by 0.3 mV or more missed hold once routed and
those that keep their clock nets gain nothing (`runs/i2-hot-spots.rst`,
`runs/i3-release-1-2.rst`).

- `make hot-spots` and `make spread-trial` are the measurement: release
  1.1's hot spots from its sign-off's `power` and `ir` checks, and the
  candidate moves judged by a quick IR analysis (`flow/ir_quick.tcl`) on
  scratch copies; the trial writes `eco/clock_spread_moves.tsv`, which
  holds no move and whose comment lines give each spot's reason.
- `make eco2-final` widens the straps (`flow/eco_straps.py`), runs the
  final stage and writes the GDS into `build/ofe_eco2`; `make eco2-views`
  writes the hand-off views there. It stops if the table of moves holds a
  move.
- `make eco2-signoff` runs `signoff run signoff/ofe_eco2.toml --release`
  and release 1.2's own checks; `make eco2-except`, `eco2-density`,
  `eco2-timing` and `eco2-arrivals` give the frozen check's except list,
  TopMetal1's density, the timing and SRAM clock leads against release
  1.1's, and the clock arrivals against release 1.1's.
- `make release-1.2` builds all three releases from an empty build folder
  in order (release 1.0's flow, 1.1's ECO, 1.2's ECO, views and sign-off
  with `--release` and its own checks, then the sign-offs of 1.0 and
  1.1, each in its own folder), about 8.5 hours: two invocations, resumed
  by make's content stamps.

Run I3 built release 1.2 with make on the release 1.0 and 1.1 databases
that run I2 had rebuilt from an empty build folder (F11's SHA-1 sums), at
the files of commit a150fc6, and signed it off: `signoff run
signoff/ofe_eco2.toml --record` gave `SIGNOFF PASS` (30 passed), and
`make eco2-signoff` at commit c6caaf6, with `--release`, `SIGNOFF PASS`
(31 passed, nothing unrun, its `record` check equal to the first run's
rows), with every own check passing on release 1.2's database (scan
shift through all 8 chains, four-state, IR map, per-unit power, final
floorplan check, views read back). CI passed on commit ce3f78d. The
table gives release 1.2's figures against release 1.1's (F11); the IR
maps are [runs/i3-ir-vdd.png](runs/i3-ir-vdd.png) and
[runs/i3-ir-vss.png](runs/i3-ir-vss.png), the layout
[runs/i3-routed.png](runs/i3-routed.png).

| target | limit or bar | release 1.1 (F11) | release 1.2 (I3) |
|---|---|---|---|
| setup slack, every mode and corner | 0 ns; within 1 ps of 1.1 | +0.005954 ns | +0.005297 ns |
| hold slack, every mode and corner | 0 ns; within 1 ps of 1.1 | +0.050037 ns | +0.05022 ns |
| port registers' clock arrival | within 0.5 ns of the mean; 0.45 ns for this release | 0.446 ns | 0.446 ns, 0 of 595 over |
| clock slew, fanout | 150 ps, 8 | 140.7 ps, 8 | 140.8 ps, 8 |
| SRAM clock leads | no further from 0.6 ns than in 1.1 | 0.370 to 0.784 ns | each within 1 ps of 1.1's |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met | met (63.77 fF against 64 fF nearest) |
| static IR drop at the virus power | 1.6% per rail | 1.023% VDD, 0.965% VSS | 0.974% VDD, 0.910% VSS |
| IR drop at 1.25 times the virus power | 24 mV | 15.35 mV VDD, 14.47 mV VSS | 14.60 mV VDD, 13.65 mV VSS |
| cells added, removed, resized, moved; nets rerouted | 0; 2 (goals) | | 0, 0, 0, 0; 2 (VDD, VSS) |
| kept from release 1.1 (sign-off `frozen`) | logic, netlist, pins, pin order, outline, placement, clock tree, cells, Metal1 to TopVia1 | | all kept, nothing excepted |
| TopMetal1 density | 25% to 70% (kit) | 39.6% | 45.1% |
| LVS, DRC (main deck), antenna, routing | clean | clean | clean |
| RTL against the final netlist | proved | proved | `equiv` and `rtl` pass; `rtl` rests 61 of 55,345 compare points on 20,000 random cycles, as its note says |

To build release 1.0 alone, run `make signoff`; releases 1.0 and 1.1,
`make release`; all three, `make release-1.2` (or, with releases 1.0 and
1.1 built, `make eco2-signoff`). Each release's views are in its own
folder (`build/ofe`, `build/ofe_eco`, `build/ofe_eco2`) under the same
file names.

## RTL freeze

The RTL is frozen at commit a50142c, the last commit that changed `rtl/`
or `design.json`. It was first frozen at de44eef and opened again for three
changes, each with its run: the frame-done event and tracked-frame count
taken at the result port's handshake, a bug found by the whole-frame bench
run `clusters` (M4); the engine core's read address formed from registered
clamp offsets, 20 logic levels from `dx` in synthesis where F2 had 24
(T1); and the adder tree written as one array a level, which halves the
bench's simulation time (the ten runs took 32.2 s). The outline, frozen
with the first RTL freeze, is unchanged: die 3,313.44 x 2,256.66 um
(7,477,308 um²), core 3,294.24 x 2,196.18 um from (9.6, 52.92) um. Each
rail has six 20 um block pins on TopMetal1, centred at these points (um):

| rail | south edge | west edge |
|---|---|---|
| VDD | (540.24, 10.0), (1644.72, 10.0), (2749.2, 10.0) | (14.8, 376.11), (14.8, 1128.33), (14.8, 1880.55) |
| VSS | (564.24, 10.0), (1668.72, 10.0), (2773.2, 10.0) | (44.6, 376.11), (44.6, 1128.33), (44.6, 1880.55) |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ofe.sv` is the top level (release 1.0) |
| `eco/` | release 1.1's change of the RTL and bench, as a patch on release 1.0's; the clock-buffer moves that release 1.2's trial kept, none (`clock_spread_moves.tsv`, generated by `flow/spread_keep.py`) |
| `doc/` | specification, interface, integration notes, review table (reStructuredText) |
| `model/` | Python reference model and the generator of the bench's cases |
| `tests/` | top-level bench (`tests/tb`), unit benches, model tests, generated cases, floorplan check |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) |
| `flow/` | Yosys synthesis and OpenROAD stages (Tcl, Python on OpenDB) |
| `signoff/` | sign-off configurations, `ofe.toml` for release 1.0, `ofe_eco.toml` for release 1.1 and `ofe_eco2.toml` for release 1.2; `ofe.limits.toml` holds the specification's limits |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the sign-off), Yosys 0.69 with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, GNU make, and
Python 3 with numpy and pytest. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Test command

    bash .ci/run

It runs `make ci`: the model tests, `signoff run signoff/ofe.toml --only
lock,design` for release 1.0, whose RTL and bench are frozen (the lock is
not applicable where the locked limits are not beside the checkout, and a
run that judges nothing fails), `signoff run
signoff/ofe_eco.toml --only lock,design,bench,mutants,coverage` on release
1.1's copy of the RTL and bench, `signoff run signoff/ofe_eco2.toml --only
lock,design` on release 1.2's configuration (the same copy; about 3 s),
the two whole tracked frames of release
1.1's bench whose box, summary and event records are compared with the
model (`make bench-frames`, run M4), release 1.0's synthesis and the flow
through placement with its checks (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies), `signoff run --early` on
the placed database, and the floorplan and scan check. The tests and the
flow run side by side.

## Flow

`make` runs the stages into `build/ofe`, each redone only when the content
of its inputs changes:

| target | stage | database |
|---|---|---|
| `synth` | Yosys synthesis (`flow/synth.tcl`) | `1_synth.v` |
| `floorplan` | outline, macros (`flow/floorplan.py`), pins, grid | `2_floorplan.odb` |
| `place` | global placement, scan stitching (`flow/scan.py`), repair | `3_place.odb` |
| `cts` | clock tree with the SRAM clocks set aside, SRAM taps (`flow/sram_tune.tcl`), tie cells, repair at both corners | `4_1_tree.odb`, `4_2_taps.odb`, `4_cts.odb` |
| `global_route` | SRAM input diodes, repair of slew and load, global routing | `5_1_grt.odb` |
| `route` | detailed routing, antenna repair | `5_2_route.odb` |
| `eco` | post-route repair in two rounds (`flow/eco_extract.tcl`, `flow/eco.tcl`, `flow/eco_route.tcl`), each from its own extraction at the slow, typical and fast corners: constant nets split onto tie cells, slew and load, SRAM output buffers, setup and hold, delay cells where hold repair stops, rerouting of the changed nets, antenna repair (run E3); then the last repair (`flow/eco_names.tcl`, `flow/eco_fix.tcl`, run E4) on the last round's database: nets that share an instance's name renamed, a fresh extraction, stronger drivers for the pins over a slew or capacitance limit, port registers whose clock arrives over 0.45 ns from the mean moved to a branch of the same clock root near the mean (or their leaf buffer moved), clock buffers left without loads removed, setup and hold repaired again, a buffer put back at each port whose net meets other logic, the changed nets rerouted; then the same repair twice more, each on the result before it and from the extraction that the pass before made after its route: 5_6, and 5_7 with a setup margin of 0.05 ns (run F9) | `5_3_eco.odb` to `5_7_eco.odb` |
| `final` | from the last repair's database (`5_7_eco.odb`, through `5_6_eco.odb` from `5_5_eco.odb`; its input is `5_4_eco.odb`, or `5_3_eco.odb` with `ECO_ROUNDS=1`): filler cells (no decap), final database, DEF, netlist, GDS (`flow/gds.py`) | `6_final.odb`, `6_final.gds` |
| `views` | hand-off views of the final database (`flow/views_*.tcl`): netlists with and without physical cells, LEF abstract and pin table, SPEF and Liberty at the slow, typical and fast corners, SDC of each mode (run H1) | `ofe.v`, `ofe_physical.v`, `ofe.lef`, `ofe_pins.csv`, `ofe_{slow,typ,fast}.spef`, `ofe_{slow,typ,fast}.lib`, `ofe_{func,shift,capture}.sdc` |

The stages repeat exactly at a fixed thread count, which is not part of a
stage's stamp. The Makefile pins the counts of runs F8 and F9, whose stages
up to the second repair round gave the same figures: 6 for the clock tree
stages (`TREE_THREADS`), 7 for global routing (`GRT_THREADS`) and 14 for the
rest (`THREADS`). Run F10, one `make signoff` at these counts, gave F9's
layout again. `THREADS` on make's command line sets every stage to one
count; a run at one count throughout has not been made.

`make signoff` builds all of these from a clean checkout, runs `signoff run
signoff/ofe.toml --record` and then the project's own checks
(`make own-checks`): the scan shift simulation through every chain of the
final netlist (`tests/scan`), the four-state simulation of the synthesized
netlist in Icarus (`tests/xprop`), the IR maps and the per-unit power of the
virus against the workload (`tests/power`), the
floorplan and scan check on the final database (`tests/flow`), and the
read-back of the LEF abstract and slow Liberty view as a macro, compared
with the sign-off's timing of the same ports (`make views-load`). It takes
hours and runs outside CI. The block is flat, so the flat timing across a
hierarchy that the specification asks of a partitioned design does not
apply.

`make drc-full` runs the sign-off's `drc` check alone on the final GDS with
the kit's extra rules and density rules turned on, from a copy of
`signoff/ofe.toml` that it writes into the build folder (over an hour; run
D1). It is not part of `make signoff`.

Release 1.2's stages (`make eco2-final`, into `build/ofe_eco2`) take
release 1.1's final database: `flow/eco_straps.py` widens the TopMetal1
straps (`8_0_straps.odb`), and the final stage, GDS and views follow with
release 1.0's scripts. Its measurement targets (`hot-spots`,
`spread-trial`, `spread-expected`, `eco2-hot-spots`) read release 1.1's
sign-off folder and are not part of `make release-1.2`.

`make reset-order` (release 1.0) and `make eco-reset-order` (release 1.1)
time the order in which `presetn` reaches the bank's copy enable at each
view corner, for design review R22 (`tests/flow/reset_order.tcl`, run E6).
They are not part of `make signoff` or `make release`.

## Open

Nothing is pending at the sign-off: `signoff/pending` is empty, and every
own check passed on F9 and again on F10 and F11, and on release 1.1's
database in E5 and F11. These items remain, each with its run:

- Release 1.1, design review R22: a `COMMIT` written while the `pclk` side
  sends its bank again after `rst_n` alone, followed by `presetn` just
  before a `pclk` edge, can let the bank load the shadow registers as they
  are being reset, and the core take them. It depends on the order in which
  the reset reaches three flops, which nothing constrains. Run E6
  (`runs/e6-reset-order.rst`, `make reset-order` and `make
  eco-reset-order`) timed it on both releases' final databases: the copy
  flop's output falls at the enable gate 63 ps (fast corner) to 192 ps
  (slow) before the idle term can rise, so it does not happen in these
  layouts; the script is not one of the own checks. The fix is a registered load enable for the bank (one
  flop, with its lockup latch and scan stitching), not made in this ECO;
  until then software waits for `CONFIGURED` before such a `COMMIT`. No
  bench run covers it, since a zero-delay simulation clears every flop at
  once.
- `make release` has been run from an empty build folder only in two
  invocations (F11, `runs/f11-release.rst`): the first was stopped during
  release 1.0's sign-off so that its session could end, and the second, at a
  commit that changed no stage's input, went on to both `SIGNOFF PASS`
  lines. One uninterrupted run needs about 7 h 15 min on this machine. The
  rebuilt release 1.0 `6_final.odb` was not compared byte for byte with
  F10's, whose sums were not recorded; F11's sign-off rewrote F10's
  committed figures unchanged, and F11 records its own sums. Run I2
  rebuilt both releases' flows and views on a new machine with F11's sums
  for every stage file but `4_cts.odb` (F10 saw the same), in 3 h 18 min.
- Release 1.2 spreads no clock buffer: every move that lowers a hot spot
  by 0.3 mV gave hold away once routed (0.066 to 0.176 ns before any
  repair, runs I2 and I3), so its change is the wider straps alone. The
  collector part of each spot's drop (up to 8.5 mV) is set by the frozen
  taps and outline and stays. `make release-1.2` has not run as one
  command from an empty build folder: run I3 went on from run I2's rebuild
  of releases 1.0 and 1.1, and did not sign releases 1.0 and 1.1 off again
  (F11's sign-offs stand for them). After the last change of the
  trial's table, the trial's steps were run again by hand with 3 jobs,
  not through `make spread-trial`, and wrote the committed table again
  (run I3). Straps of 24 um were not tried, and the kit's density deck
  was not run on release 1.2's GDS.

- The stages repeat exactly at the thread counts that the Makefile pins
  (F8 and F9 up to the second repair round, F9 and F10 throughout); a run with one thread count for every stage has not been
  made, and its figures may differ.
- The margins are thin: setup +0.006 ns (`res_tready` to
  `frames_tracked[10]`), hold +0.050 ns, capacitance 63.71 fF against
  64 fF at `u_engine.u_bank2_low.u_macro/B_DOUT[0]`, port skew 0.446 ns
  against 0.5 ns.
- The last repair needed three passes (5_5 to 5_7): each judges the nets it
  changes without their wires, and the third pass read +0.006 ns where it
  had repaired to +0.029 ns. The route stage's own after-report
  (`flow/eco_route.tcl`) reads the constraints before the extraction and
  misreads port paths (F9 record).
- The port registers' clock arrivals are brought within 0.5 ns of the mean
  after routing, by moving registers and leaf buffers (E4, F9), not in the
  clock stage: the tree reaches registers placed away from their branch
  through chains of repeaters (C3). Two tree-stage variants did not help
  (C4).
- SRAM clock leads after the last reroute lie between 0.370 and 0.785 ns,
  8 of 15 within 0.06 ns of the specification's 0.6 ns; the hold and read
  margins they serve are met at sign-off.
- Channels: soft blockages that kept global placement out of the macro
  channels were tried and reverted (F5).
- The block has no fill. The sign-off does not run the kit's extra DRC
  rules or its density rules for a design of this size; `make drc-full`
  runs its `drc` check with both (over an hour). On F9's GDS (run D1) the
  extra rules were clean and density failed: Activ 33.52% against 35%,
  Metal1 to Metal5 between 9.57% and 26.91% against 35%, TopMetal2 0%
  against 25%. The chip's fill must cover the block's area, or the block
  needs a fill stage; fill coupling is not in the block's timing.

