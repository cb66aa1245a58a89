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

The design is not signed off. The last sign-off, run F8, judged the whole
flow run from an empty build folder, with the last repair stage on the
routed database (`flow/eco_fix.tcl`) that moves port registers whose clocks
run late behind the clock tree's far repeaters, strengthens the drivers of
pins over their electrical limits and repairs hold again
(`runs/f8-empty-build.rst`). It ended `SIGNOFF OPEN`: 26 checks passed,
among them gate-level simulation, equivalence, the RTL against the final
netlist, structure, crossings, parasitics, power, static IR drop, LVS, DRC,
antennas, routing and the grid; three are open on their rows in
`signoff/pending`: `slack` (setup -0.051 ns, 4 endpoints; hold -0.084 ns,
5 endpoints, after the last stage's reroute), `clocks` (port skew 0.537 ns
against 0.5 ns, 3 of 595 port registers over) and `electrical` (slew and
capacitance pass; 8 scan-out ports without a buffer). The run before it,
F7, judged F6's layout with every net annotated and read hold -0.258 ns and
port skew 1.054 ns (`runs/f7-renamed-signoff.rst`). The project's own
checks were not run on F7 or F8. The picture shows F6's routed design; no
picture of F8 was drawn. The table gives each target of the specification
against the figure of the run named beside it (runs are recorded in
[runs/](runs/); the sign-off's figures of F8 are in `runs/signoff.csv`).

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
| antenna violations | 0 | 0 (sign-off `antenna`) | F6, F7 |
| every loaded net annotated from the extraction | all | all (sign-off `parasitics`); F6: 1,230 far-repeater nets with no or partial parasitics, each named as its cell | F7, F8 |
| scan shift through every chain of the final netlist | pass | not run on F6 or F7; pass on F2, 8 chains of 2,064 and 2,065 flops | F2 |
| no unknown control output after reset (four-state) | pass | not run on F6 or F7; pass on F2, 566 clk edges | F2 |
| setup slack, every mode, slow corner, extracted | 0 ns | -0.051 ns in `func` and `capture`, 4 endpoints; F6 and F7: +0.012 ns; F2: -0.488 ns | F8 |
| hold slack, every mode, every corner, extracted | 0 ns | -0.084 ns at the fast corner, 5 endpoints; F7: -0.258 ns at port registers behind the far repeaters | F8 |
| slew and capacitance | Liberty's and the SDC's limits | met (sign-off `electrical`; its `port_buffers` item fails on 8 scan-out ports); F6 and F7: 6 slew and 11 capacitance pins over; F2: 181 and 10 | F8 |
| clock slew | 150 ps | 140 ps, met at every clock pin (F2: 233.7 ps) | F6, F7 |
| port registers' clock arrival | within 0.5 ns of the mean (3% with macros) | 0.537 ns at the slow corner, 3 of 595 port registers over, the worst `u_axi_read.u_data_slice.spare_data[125]` at 3.158 ns against a mean of 2.621 ns; F7: 1.054 ns, 121 over | F8 |
| static IR drop at the virus power | 1.6% per rail | 1.024% VDD, 0.964% VSS (sign-off `ir`); F2: 2.23% and 2.27% before the derived grid | F8 |
| IR drop at 1.25 times the virus power | 24 mV | not run on F6 or F7; 33.38 mV VDD, 34.09 mV VSS (F2); 14.25 and 14.17 mV with the derived grid (I1) | F2, I1 |
| virus power against the workload, every unit's standard cells | virus above | above in every unit (virus 151.98 mW, workload 132.65 mW) | V2 |
| LVS | clean | clean (sign-off `lvs`) | F6, F7 |
| DRC | clean | clean for the main deck and the well check (sign-off `drc`); extra rules not run | F6, F7 |
| RTL against the final netlist | proved | proved (sign-off `rtl` and `equiv`); F2: 906 registers differed | F7, F8 |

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
| `eco` | post-route repair in two rounds (`flow/eco_extract.tcl`, `flow/eco.tcl`, `flow/eco_route.tcl`), each from its own extraction at the slow, typical and fast corners: constant nets split onto tie cells, slew and load, SRAM output buffers, setup and hold, delay cells where hold repair stops, rerouting of the changed nets, antenna repair (run E3); then the last repair (`flow/eco_names.tcl`, `flow/eco_fix.tcl`, run E4) on the last round's database: nets that share an instance's name renamed, a fresh extraction, stronger drivers for the pins over a slew or capacitance limit, port registers whose clock arrives over 0.45 ns from the mean moved to a branch of the same clock root near the mean (or their leaf buffer moved), clock buffers left without loads removed, setup and hold repaired again, a buffer put back at each port whose net meets other logic, the changed nets rerouted; then the same repair once more on its result (5_6), from the extraction that 5_5 made after its route | `5_3_eco.odb`, `5_4_eco.odb`, `5_5_eco.odb`, `5_6_eco.odb` |
| `final` | from the last repair's database (`5_6_eco.odb`, from `5_5_eco.odb`; its input is `5_4_eco.odb`, or `5_3_eco.odb` with `ECO_ROUNDS=1`): filler cells (no decap), final database, DEF, netlist, GDS (`flow/gds.py`) | `6_final.odb`, `6_final.gds` |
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

- F8 (the last sign-off): setup -0.051 ns and hold -0.084 ns after the
  last repair's reroute, which took 0.165 ns of setup and 0.134 ns of hold
  from what the stage judged without the changed nets' wires; port skew
  0.537 ns at three port registers; eight scan-out ports without a buffer
  (`runs/f8-empty-build.rst`). Two tree-stage variants for the far clock
  loads did not help and were not taken (`runs/c4-far-load-balance.rst`).
  The items below give F7's figures where they name F7.
- Own checks: the project's own checks (scan shift, four-state, IR map,
  per-unit power, floorplan check, views read-back) were not run on F6 or
  F7.
- Hold (F7, `ofe:slack`): -0.258 ns at the typical corner, -0.254 ns slow,
  -0.231 ns fast, the worst from `axi_rd_rdata[101]` into
  `u_axi_read.u_data_slice.spare_data[101]`, whose clock arrives at
  3.856 ns through three far repeaters against a mean of 2.622 ns.
- Port clock skew (F7, `ofe:clocks`): 1.054 ns against 0.5 ns at the slow
  corner, 121 of 595 port registers over, behind the clock tree's far
  repeaters (run C3). The cause is in the clock stage, which reaches
  registers placed away from their branch through chains of repeaters; the
  last repair stage (run E4) moves the port registers after the route
  instead, and has not been judged by a sign-off.
- Electrical (F6, F7, `ofe:electrical`): six pins over the slew limit, five
  on the net of `u_engine.u_fill._68_` (4.16 ns at `u_fill._810_/A1`
  against 2.51 ns, 2.22 ns against 0.60 ns at
  `u_engine.u_bank0_low.u_macro/A_DIN[1]`), which neither repair round's
  `repair_design` buffered, and `u_engine.u_bank3_low.u_macro/A_DIN[1]`
  (0.65 ns against 0.60 ns); eleven pins over the capacitance limit by at
  most 50 fF, most of them the result slice's output registers. The last
  repair stage strengthens their drivers (E4, not yet judged).
- The last repair stage (E4): its first trial moved registers onto gated
  clock nets and was discarded, and left one register output over the
  fanout limit by a cause not found; its second trial was not routed and
  had a legalizer displacement of 166.7 um that was not explained. The
  stage's removal of clock buffers left without loads has not run.
- F6 and F7 are not runs from an empty build folder. Their placement and
  tree are F4's (the flow files of those stages are unchanged since), and
  F6's second repair round ran by hand after the first attempt stopped on a
  net name that the first round had taken (fixed in 0491770). F8 ran the
  flow from an empty folder stage by stage under make (the first stages at
  36e9b9b, the last repair and the sign-off at 21821f9), not as one `make
  signoff`, and its own checks were not run.
- Channels: soft blockages that kept global placement out of the macro
  channels were tried and reverted (F5): over the tile cache alone they
  moved the overflow to the bank row (4,239), and over every channel they
  cost 0.44 ns at placement and stopped the clock stage. F6 closed F4's
  overflow at global route instead.
- Setup: F6 and F7 meet it by +0.012 ns. The worst paths start at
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
