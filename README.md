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

![routed layout](runs/j4-routed.png)

Release 2.0 is signed off (run J4). `make signoff` from an empty build
folder built its layout and views, and its sign-off passed every item but
the two rows of `signoff/pending` left from run J2, under which nothing
failed any more. With those rows removed, `signoff run signoff/ofe.toml
--release` on the same build gave `SIGNOFF PASS`, and every own check
passed. Against release 1.2 its RTL stalls the
pixel port while the AXI write slave holds the descriptor writer back,
where release 1.2 wrote wrong level-2 descriptors after a hold of about
1,600 cycles, and it fetches the previous frame's last level-1 descriptor
row ahead of level 2, so that frames back to back are taken at a beat a
cycle (design review R32). It loads the committed configuration bank from a
registered enable that `presetn` clears and raises the bank's request one
`pclk` edge after the load (R22, R33). It times the two shift clocks as
clocks of one tester source, so that the lockup latches of the scan chain
that changes domain are checked. The layout keeps the frozen outline, pins
and taps and release 1.2's 23 um TopMetal1 straps, now drawn in the
floorplan stage. The clock stage gives the port registers behind the
engine banks a feed of their own (run J3), and the last repair stage
buffers the clock gate enables that the tree builder left far from their
logic, the SRAM outputs near their load limit and a register that a repair
moved away from its clock leaf (run J4). The picture is J4's routed
layout.

| target | limit | release 2.0 (J4) | release 1.2 (I3) |
|---|---|---|---|
| setup slack, every mode, slow corner, extracted | 0 ns | +0.002039 ns | +0.005297 ns |
| hold slack, every mode, every corner, extracted | 0 ns | +0.050583 ns | +0.05022 ns |
| port registers' clock arrival | within 0.5 ns of the mean | 0.4449 ns, 0 of 595 over | 0.446 ns |
| clock slew | 150 ps | 137.18 ps | 140.8 ps |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met (28 of 28) | met |
| static IR drop at the virus power | 1.6% per rail | 0.960% VDD, 0.849% VSS | 0.974% VDD, 0.910% VSS |
| virus power | | 158.9 mW | 162.0 mW |
| throughput, cycles a feature at four lanes | at most 420 | 418 on the RTL and on the final netlist; 418 up to 45 cycles of read latency (run L1) | 418 |
| Gauss-Newton loop | at most 10 cycles | 7 on the RTL and on the final netlist | 7 |
| wait after a frame's 480th line, frames back to back (`back_to_back`) | 2,090 cycles, none within the lines | 2,090, none within the lines | not run |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 |
| line and branch coverage | 90% each | 96.9%, 94.2% | 96.9%, 94.2% |
| descriptors and rows under a held write port (`write_stall`) | none lost | none lost, 30 holds of 2,000 to 6,000 cycles | 480 level-2 descriptors wrong |
| `presetn` at the commit's flops in any order (`commit_order`) | the interface's outcome | pass | core holds the reset bank |
| scan shift, shift-clock window | pass | pass; pclk may lead by 17.038 ns and lag by 19.653 ns | not timed |
| LVS, DRC (main deck), antenna, routing | clean | clean | clean |
| RTL against the final netlist | proved | proved (`equiv`, `rtl`) | proved |

The figures of release 2.0 are J4's: its sign-off, its own checks, and the
bench on the RTL at the commit that J4 was built from.

## Earlier releases

Releases 1.0 (runs F9, F10, F11), 1.1 (E5, F11) and 1.2 (I3) were each
signed off with their own configuration: 1.0 as the layout of the frozen
RTL, 1.1 and 1.2 as ECOs on the release before. Their scripts stay in the
tree outside the build and CI (`eco/bank_reset.patch`,
`flow/eco_bank_reset.tcl`, `flow/eco_bank_check.tcl`,
`flow/eco_clock_spread.tcl`, `flow/eco2_*`, `flow/spread_*`,
`flow/ir_quick.tcl`, `flow/ir_spots.py`, `flow/tm1_density.py`,
`tests/flow/reset_order.tcl`, `signoff/ofe_eco.toml` and
`signoff/ofe_eco2.toml`). They run at commit 6ab822f, where `make
release-1.2` builds all three from an empty build folder and the README of
that commit gives each release's figures. Release 2.0 takes release 1.1's
change of the RTL (the committed bank without a reset) into `rtl/` and
release 1.2's straps into the floorplan stage (`flow/straps.py`).

## RTL and outline

The RTL was frozen at commit a50142c for releases 1.0 to 1.2 and opened
again for release 2.0, whose changes are in commits cf24139 (release 1.1's
bank without a reset) and b141811 (the descriptor stall and the bank's load
enable). The outline, frozen with the first RTL freeze, is unchanged: die
3,313.44 x 2,256.66 um (7,477,308 um²), core 3,294.24 x 2,196.18 um from
(9.6, 52.92) um. Each rail has six 20 um block pins on TopMetal1, centred
at these points (um):

| rail | south edge | west edge |
|---|---|---|
| VDD | (540.24, 10.0), (1644.72, 10.0), (2749.2, 10.0) | (14.8, 376.11), (14.8, 1128.33), (14.8, 1880.55) |
| VSS | (564.24, 10.0), (1668.72, 10.0), (2773.2, 10.0) | (44.6, 376.11), (44.6, 1128.33), (44.6, 1880.55) |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ofe.sv` is the top level |
| `eco/` | release 1.1's change of the RTL and bench as a patch on release 1.0's, and the clock-buffer moves that release 1.2's trial kept, none; both used only at commit 6ab822f |
| `doc/` | specification, interface, integration notes, review table (reStructuredText) |
| `model/` | Python reference model and the generator of the bench's cases |
| `tests/` | top-level bench (`tests/tb`), unit benches, model tests, generated cases, floorplan check |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) |
| `flow/` | Yosys synthesis and OpenROAD stages (Tcl, Python on OpenDB) |
| `signoff/` | `ofe.toml`, the sign-off configuration; `ofe.limits.toml` holds the specification's limits; `ofe_eco.toml` and `ofe_eco2.toml` are releases 1.1's and 1.2's, used only at commit 6ab822f |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the sign-off), Yosys 0.69 with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, GNU make, and
Python 3 with numpy and pytest. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Test command

    bash .ci/run

It runs `make ci`: the model tests, `signoff run signoff/ofe.toml --only
lock,design,bench,mutants,coverage` (the lock is not applicable where the
locked limits are not beside the checkout, and a run that judges nothing
fails), the whole-frame bench runs (`make bench-frames`: the two tracked
frames whose box, summary and event records are compared with the model,
run M4, the records after a `presetn` during a commit, and `write_stall`),
synthesis and the flow through placement with its checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), `signoff run --early` on the placed database, and the
floorplan and scan check. The tests and the flow run side by side.

## Flow

`make` runs the stages into `build/ofe`, each redone only when the content
of its inputs changes:

| target | stage | database |
|---|---|---|
| `synth` | Yosys synthesis (`flow/synth.tcl`) | `1_synth.v` |
| `floorplan` | outline, macros (`flow/floorplan.py`), pins, grid (`flow/pdn.tcl`), its TopMetal1 straps widened to 23 um (`flow/straps.py`) | `2_floorplan.odb` |
| `place` | global placement, scan stitching (`flow/scan.py`), repair | `3_place.odb` |
| `cts` | clock tree with the SRAM clocks set aside, a feed of its own for the leaves behind the engine banks (`flow/clock_feed.tcl`, run J3), SRAM taps (`flow/sram_tune.tcl`), tie cells, repair at both corners | `4_1_tree.odb`, `4_2_taps.odb`, `4_cts.odb` |
| `global_route` | SRAM input diodes, repair of slew and load, global routing, the port registers' clock arrivals on its routes (`flow/port_skew.tcl`, run J3) | `5_1_grt.odb` |
| `route` | detailed routing, antenna repair | `5_2_route.odb` |
| `eco` | post-route repair in two rounds (`flow/eco_extract.tcl`, `flow/eco.tcl`, `flow/eco_route.tcl`), each from its own extraction at the slow, typical and fast corners: constant nets split onto tie cells, slew and load, SRAM output buffers, setup and hold, delay cells where hold repair stops, rerouting of the changed nets, antenna repair (run E3); then the last repair (`flow/eco_names.tcl`, `flow/eco_fix.tcl`, run E4) on the last round's database: nets that share an instance's name renamed, a fresh extraction, stronger drivers for the pins over a slew or capacitance limit, port registers whose clock arrives over 0.45 ns from the mean moved to a branch of the same clock root near the mean (or their leaf buffer moved), clock buffers left without loads removed, setup and hold repaired again, a buffer put back at each port whose net meets other logic, the changed nets rerouted; then the same repair twice more, each on the result before it and from the extraction that the pass before made after its route: 5_6, and 5_7 with a setup margin of 0.05 ns (run F9); then 5_8 (`flow/eco_drivers.tcl`, run J4) from 5_7's extraction: a buffer at the driver of each clock gate enable under 0.05 ns of setup slack whose net runs over 100 um, beside each SRAM output within 3% of its capacitance limit, and beside each register that a pass moved over 250 um from its clock driver and over 100 um from the net's other sinks, then the changed nets rerouted; `make FINAL_FROM=5_9_eco` adds a further pass of `flow/eco_fix.tcl`, 5_9 | `5_3_eco.odb` to `5_8_eco.odb` |
| `final` | from the last repair's database (`FINAL_FROM`, `5_8_eco.odb` unless set; the repair passes start from `5_4_eco.odb`, or `5_3_eco.odb` with `ECO_ROUNDS=1`): filler cells (no decap), final database, DEF, netlist, GDS (`flow/gds.py`) | `6_final.odb`, `6_final.gds` |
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

`make hot-spots` reads the drop at 1.25 times the virus power at release
1.1's twenty hot spots (`flow/hot_spots.tsv`, from the specification's Power
grid, Hot spots) from the sign-off's IR and power of the build, with
`flow/ir_spots.py` (run J4). It runs after `make signoff` and is not one of
its own checks.

`make drc-full` runs the sign-off's `drc` check alone on the final GDS with
the kit's extra rules and density rules turned on, from a copy of
`signoff/ofe.toml` that it writes into the build folder (over an hour; run
D1). It is not part of `make signoff`.

## Open

- Setup closes at +0.002039 ns on a path of about 30 cells through the
  cluster unit's count of incoming cells, the thinnest margin of any
  release (release 1.2: +0.005297 ns).
- The repair passes' limit check did not list an SRAM output whose load
  was over its limit in the flow's own timer (64.73 fF against 64); the
  cause was not found, and stage 5_8 buffers such outputs by their load
  (run J4).
- Run J2's own repair stages 5_8 (`LOAD_PINS`) and 5_9
  (`flow/eco_unbuffer.tcl`, `UNBUFFER`) name instances of J2's netlist, so
  they are outside the build and CI. They run at commit 5caecf8.
- `write_stall`, `back_to_back` and `back_to_back_tracked` are whole-frame
  runs, outside the sign-off's time budget, so they run in CI with `make
  bench-frames`. The sign-off's build of `commit_order` cannot delay the resets, and its
  failing form runs only through `tests/tb/run.sh`.
- The level-1 descriptor fetch against quarter q + 2's first write is left
  to the fixed rates, as before; its margin was not measured.
- The kit's density deck was not run on release 2.0's GDS, and the block
  has no fill.
- The stages repeat exactly at the thread counts that the Makefile pins; a
  run at one count throughout has not been made.
