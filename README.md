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

![routed layout](runs/f6-routed.png)

The design is not signed off. The last full layout, run F6, took run F4's
databases up to the clock tree, routed them globally without overflow
(Metal3 and Metal5 giving up fewer tracks), routed them in detail without a
router violation, repaired them in two post-route rounds from extracted
parasitics, streamed them to GDS and built the hand-off views
(`runs/f6-routed.rst`). Its sign-off ended `SIGNOFF FAIL`: 19 checks
passed, among them setup and hold in every mode at every corner (setup
+0.012 ns at the slow corner in `func` and `capture`, hold +0.050 ns at the
fast corner), LVS, DRC, antennas, routing and the grid; `electrical` is open
(six pins over slew, eleven over capacitance); `clocks` failed on port
clock skew (0.534 ns against 0.5 ns); and `parasitics`, `gatesim`, `equiv`,
`rtl`, `structure`, `crossings`, `power` and `ir` failed because every far
clock repeater of the tree and its output net shared one name. Yosys then
refused the final netlist, so the last seven were not judged at all, and the
extraction's internal nodes of those 1,230 clock nets read as the cells'
pins. The final stage now renames such nets (2a249f4), and no sign-off has
judged the renamed database. The project's own checks were not run on F6.
F6 is not a run from an empty build folder: its placement and clock tree are
F4's, and its second repair round was run by hand after the first attempt
stopped on a net name (`runs/f6-routed.rst`). The picture shows F6's routed
design. The table gives each target of the specification against the
figure of the run named beside it (runs are recorded in [runs/](runs/); the
sign-off's figures of F6 are in `runs/signoff.csv`).

| target | limit | measured | run |
|---|---|---|---|
| throughput, cycles a feature at four lanes | at most 420 | 418 | M1, F2 (`+test=workload`), bench of a50142c |
| Gauss-Newton loop | at most 10 cycles | 7 | M1, F2, bench of a50142c |
| virus AXI read / write port busy | functional maximum | 58% / 11% | M1, F2, V2 (`+test=virus`) |
| bench runs on the RTL | all pass, under 40 s together | 10 of 10 in 32.2 s (65.5 s before the adder tree change, same load) | bench of a50142c |
| whole tracked frames against the model (boxes, summary, events, moved slot bases) | pass | pass, `clusters` and `slot_moves` | M4 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | M2, M4, T1 |
| line and branch coverage | 90% each | 96.9% of lines, 94.4% of branches | M4 |
| synthesized size | 267,000 logic cells (1.5 x 178,000) | 128,180 cells in the synthesis statistics, buffers and ties included | F3 |
| die area (frozen outline) | at most 7,478,000 um² | 7,477,308 um² | F2, F4 |
| SRAM clock lead over its registers | about 0.6 ns | fourteen of fifteen within 0.06 ns of 0.6, one 0.152 ns off | F4 |
| clock nets over eight loads | none | none | C2 |
| global-route overflow | 0 | 0 in F6 (F4: 354 on the same placement, with more tracks held back on Metal3 and Metal5) | F4, F6 |
| router violations after detailed routing | 0 | 0 after each route and reroute | F6 |
| antenna violations | 0 | 0 (sign-off `antenna`) | F6 |
| every loaded net annotated from the extraction | all | 1,230 of 162,604 nets with no or partial parasitics, the clock tree's far repeater nets (sign-off `parasitics`); their names are fixed in the final stage (2a249f4), not yet judged | F6 |
| scan shift through every chain of the final netlist | pass | not run on F6; pass on F2, 8 chains of 2,064 and 2,065 flops | F2 |
| no unknown control output after reset (four-state) | pass | not run on F6; pass on F2, 566 clk edges | F2 |
| setup slack, every mode, slow corner, extracted | 0 ns | +0.012 ns in `func` and `capture` (sign-off `slack`, 51 of 51 items); F2: -0.488 ns | F6 |
| hold slack, every mode, every corner, extracted | 0 ns | +0.050 ns at the fast corner | F6 |
| slew and capacitance | Liberty's and the SDC's limits | 6 pins over slew (worst 4.16 ns against 2.51 ns, one fill-unit net into `u_bank0_low`) and 11 over capacitance (worst 349.5 fF against 300 fF) at the slow corner; F2: 181 and 10 | F6 |
| clock slew | 150 ps | met at every clock pin (sign-off `clocks`, 22 of 24 items; F2: 233.7 ps) | F6 |
| port registers' clock arrival | within 0.5 ns of the mean (3% with macros) | 0.534 ns: 59 of 595 port registers over, the worst `u_axi_read.u_data_slice.spare_data[72]` at 3.129 ns against a mean of 2.595 ns, slow corner | F6 |
| static IR drop at the virus power | 1.6% per rail | not judged in F6 (netlist not read); 2.23% VDD, 2.27% VSS (F2); 0.95% and 0.94% with the derived grid on F2's layout (I1) | F2, I1, F6 |
| IR drop at 1.25 times the virus power | 24 mV | not run on F6; 33.38 mV VDD, 34.09 mV VSS (F2); 14.25 and 14.17 mV with the derived grid (I1) | F2, I1 |
| virus power against the workload, every unit's standard cells | virus above | above in every unit (virus 151.98 mW, workload 132.65 mW) | V2 |
| LVS | clean | clean (sign-off `lvs`, 11 of 11) | F6 |
| DRC | clean | clean for the main deck and the well check (sign-off `drc`); extra rules not run | F6 |
| RTL against the final netlist | proved | not judged in F6 (netlist not read); 906 registers differ (F2); proved on the synthesized and placed netlists, 61 of 55,348 points on random runs (Q1, F3) | F2, Q1, F3, F6 |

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
| `rtl/` | SystemVerilog, one module per file; `ofe.sv` is the top level |
| `doc/` | specification, interface, integration notes, review table (reStructuredText) |
| `model/` | Python reference model and the generator of the bench's cases |
| `tests/` | top-level bench (`tests/tb`), unit benches, model tests, generated cases, floorplan check |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) |
| `flow/` | Yosys synthesis and OpenROAD stages (Tcl, Python on OpenDB) |
| `signoff/` | sign-off configuration; `ofe.limits.toml` holds the specification's limits |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the sign-off), Yosys 0.69 with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, GNU make, and
Python 3 with numpy and pytest. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Test command

    bash .ci/run

It runs `make ci`: the model tests, `signoff run signoff/ofe.toml --only
lock,design,bench,mutants,coverage`, the two whole tracked frames of the
bench whose box, summary and event records are compared with the model
(`make bench-frames`, run M4), synthesis and the flow through
placement with its checks (unconstrained endpoints, constraints that match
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
| `eco` | post-route repair in two rounds (`flow/eco_extract.tcl`, `flow/eco.tcl`, `flow/eco_route.tcl`), each from its own extraction at the slow, typical and fast corners: constant nets split onto tie cells, slew and load, SRAM output buffers, setup and hold, delay cells where hold repair stops, rerouting of the changed nets, antenna repair (run E3) | `5_3_eco.odb`, `5_4_eco.odb` |
| `final` | from the last repair round's database (`5_4_eco.odb`, or `5_3_eco.odb` with `ECO_ROUNDS=1`): nets that share an instance's name renamed, filler cells (no decap), final database, DEF, netlist, GDS (`flow/gds.py`) | `6_final.odb`, `6_final.gds` |
| `views` | hand-off views of the final database (`flow/views_*.tcl`): netlists with and without physical cells, LEF abstract and pin table, SPEF and Liberty at the slow, typical and fast corners, SDC of each mode (run H1) | `ofe.v`, `ofe_physical.v`, `ofe.lef`, `ofe_pins.csv`, `ofe_{slow,typ,fast}.spef`, `ofe_{slow,typ,fast}.lib`, `ofe_{func,shift,capture}.sdc` |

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

## Open

These items are open, each with its run. Each sign-off item that failed in
the last full run has a row in `signoff/pending` or is named here.

- Not judged in F6: the gate-level simulation, equivalence, RTL comparison,
  structure, crossings, power and IR checks stopped at Yosys reading the
  final netlist (`Cannot add cell clknet_2_0_1_clk_far_0_1 because a signal
  with the same name was already created`), and the project's own checks
  (scan shift, four-state, IR map, per-unit power, floorplan check, views
  read-back) were not run on F6.
- Parasitics (F6): the sign-off found 1,230 clock nets with no or partial
  parasitics, all nets of the clock tree's far repeaters (run C3), each of
  which had the name of its repeater cell. The clock stage now names them
  apart, and the final stage renames any net that shares an instance's name
  (1,538 on F6's last repair database); no sign-off has judged the result.
  F6's slack and clock figures were read with those nets partly annotated.
- Electrical (F6): six pins over the slew limit, five on the net of
  `u_engine.u_fill._68_` (4.16 ns at `u_fill._810_/A1` against 2.51 ns,
  2.22 ns against 0.60 ns at `u_engine.u_bank0_low.u_macro/A_DIN[1]`), which
  neither repair round's `repair_design` buffered, and
  `u_engine.u_bank3_low.u_macro/A_DIN[1]` (0.65 ns against 0.60 ns); eleven
  pins over the capacitance limit by at most 50 fF, most of them the result
  slice's output registers (F6).
- F6 is not a run from an empty build folder. Its placement and tree are
  F4's (the flow files of those stages are unchanged since), and its second
  repair round ran by hand after the first attempt stopped on a net name
  that the first round had taken (fixed in 0491770). A run of `make
  signoff` from an empty folder with the present flow has not been made.
- Channels: soft blockages that kept global placement out of the macro
  channels were tried and reverted (F5): over the tile cache alone they
  moved the overflow to the bank row (4,239), and over every channel they
  cost 0.44 ns at placement and stopped the clock stage. F6 closed F4's
  overflow at global route instead.
- Port clock skew (F6): 59 of 595 port registers get their clock more
  than 0.5 ns after the mean register arrival (worst 0.534 ns,
  `u_axi_read.u_data_slice.spare_data[72]`), behind the tree's far
  repeaters (run C3); the far repeaters' nets were partly annotated in this
  reading.
- Setup: F6 meets it by +0.012 ns. The worst paths start at
  `u_axi_read.tag_read[0]` and run through `buf_1` repeaters that
  placement repair left, into the fetch unit's descriptor words and clock
  gates and the fill unit's write data (F6).
- Cell views: the sign-off reads the standard cells' Liberty from the flow
  platform's copy (revision 0.1.3), and the flow now reads the same copy.
  The kit's own revision 0.1.4 differs in pin capacitances and read F2's
  layout 0.24 ns worse (-0.732 against -0.488 ns, H1). Timing against the
  newer revision is not judged.
- DRC: the kit's extra rules are not run (`[decks] extra_rules = false` in
  `signoff/ofe.toml`), as a release of over 10,000 cells leaves them out.
  In F1 five of their six parts found no marker and the latch-up part LU.c
  ran for three hours without a result.
- Clock tree: the SRAM of `u_engine.u_bank0_high` has its lead 0.152 ns
  off 0.6 ns; the other fourteen are within 0.06 ns (F4).
- Mutant survivors: five survive the sign-off's mutants check (M2, M4).
  The two that change only box records (a stuck bit of the cluster table's
  `read_first_column` and of the clustering unit's `union_first_column`)
  fail the whole-frame run `clusters` (M4), which is not an entry of
  `design.json`, so the sign-off still counts them as survivors. The level-0
  `hold` left without reset and the tensor gradient's `column_valid` stuck
  at 1 change no output of any run, and the level-1 `column2_valid` stuck at
  0 only ends a frame's level-2 flush one cycle sooner.
- Hand-off views: built and read back on F2's final database (H1), not yet
  on a signed-off one. The LEF carries no antenna areas on its pins, and
  only the functional mode has Liberty views.
