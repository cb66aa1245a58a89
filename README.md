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

![routed layout](runs/r1-routed.png)

The design is not signed off. It has been placed, given its clock tree,
routed without a router violation and streamed to GDS (run R1), and one full
sign-off run has judged that database in every mode at the slow, typical and
fast corners (run F1), all but DRC, which had not finished. Placement, grid, macros, routing, LVS, equivalence
with the synthesized netlist, gate-level simulation, power and the timing
set-up checks pass; slack, electrical rules, antennas, clock slew, IR drop,
the RTL comparison and the size fail and are listed in `signoff/pending`.
The picture shows the routed design of run R1.
The table gives each target of the specification against the figure
of the run named beside it (runs are recorded in [runs/](runs/)).

| target | limit | measured | run |
|---|---|---|---|
| throughput, cycles a feature at four lanes | at most 420 | 418 | M1 (`+test=workload`) |
| Gauss-Newton loop | at most 10 cycles | 7 | M1 (`+test=workload`, `+test=virus`) |
| virus AXI read / write port busy | functional maximum | 58% / 11% | M1 (`+test=virus`) |
| bench runs on the RTL | all pass, under 40 s together | 10 of 10, 43 s | M2 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | M2, F1 |
| line and branch coverage | 90% each | 97.0% of lines, 94.4% of branches | M2 |
| synthesized size | 93,000 logic cells (1.5 x 62,000) | 126,330 | F1 |
| SRAM clock lead over its registers | about 0.6 ns | 0.13 to 0.80 ns, eleven of fifteen within 0.15 ns of 0.6 | C2 |
| clock nets over eight loads | none | none | C2 |
| global-route overflow | 0 | 0 | G2 |
| router violations after detailed routing | 0 | 0 | R1, F1 |
| antenna violations | 0 | 8 nets, worst ratio 378 against 200 | F1 |
| scan shift through every chain of the final netlist | pass | pass, 8 chains of 2,064 and 2,065 flops | F1 |
| no unknown control output after reset (four-state) | pass | pass, 566 clk edges | F1 |
| setup slack, every mode, slow corner, extracted | 0 ns | -2.664 ns in `func` and `capture` | F1 |
| hold slack, every mode, every corner, extracted | 0 ns | -0.116 ns slow, -0.014 ns typical, -0.087 ns fast | F1 |
| slew and capacitance | Liberty's and the SDC's limits | 339 pins over slew, 35 over capacitance | F1 |
| clock slew | 150 ps | 231 ps at 2 pins, typical corner | F1 |
| static IR drop at the virus power | 1.6% per rail | 2.22% VDD, 2.27% VSS | F1 |
| IR drop at 1.25 times the virus power | 24 mV | 33.37 mV VDD, 34.02 mV VSS | F1 |
| virus power against the workload, every unit | virus above | below in 2 units and the engine's SRAMs | F1 |
| LVS | clean | clean | F1 |
| DRC | clean | no marker from the main deck and five of six extra-rule parts; the part with LU.c did not finish | F1 |
| RTL against the final netlist | proved | 138 registers differ | F1 |

## RTL freeze

The RTL is frozen at commit de44eef, the last commit that changed `rtl/`
or `design.json`. The outline is frozen with it: die 3,313.44 x 2,256.66 um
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
lock,design,bench,mutants,coverage`, synthesis and the flow through
placement with its checks (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies), `signoff run --early` on
the placed database, and the floorplan and scan check.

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
| `eco` | post-route repair from extracted parasitics at both corners (`flow/eco_extract.tcl`, `flow/eco.tcl`, `flow/eco_route.tcl`): slew, load, setup and hold, delay cells where hold repair stops, rerouting of the changed nets, antenna repair; not yet ahead of `final` (run E1) | `5_3_eco.odb` |
| `final` | filler cells (no decap), final database, DEF, netlist, GDS (`flow/gds.py`) | `6_final.odb`, `6_final.gds` |

`make signoff` builds all of these from a clean checkout, runs `signoff run
signoff/ofe.toml --record` and then the project's own checks
(`make own-checks`): the scan shift simulation through every chain of the
final netlist (`tests/scan`), the four-state simulation of the synthesized
netlist in Icarus (`tests/xprop`), the IR maps, the per-unit power of the
virus against the workload and the goal figures (`tests/power`), and the
floorplan and scan check on the final database (`tests/flow`). It takes
hours and runs outside CI. The block is flat, so the flat timing across a
hierarchy that the specification asks of a partitioned design does not
apply.

## Open

These items are open, each with its run. Each failing sign-off item has a
row in `signoff/pending` (record `runs/f1-signoff.rst`).

- Timing on the routed database: setup -2.664 ns at the slow corner (266
  endpoints) from size-1 cells on long routed wires, and hold misses at the
  SRAM inputs of `u_bank1_high` and one scan input (F1). The routed
  database has had no timing repair. The post-route repair stage
  (`make eco`) brought setup to -0.207 ns and hold to 0.050 ns by its own
  estimate, but its detailed routing stopped on wires that the extraction
  in the same session had altered (E1). Split so that no session that
  extracts writes the database, it routed with one antenna net left and,
  by its own extraction, setup -1.242 ns (TNS -24.7 ns) and hold 0.045 ns
  (E2). No sign-off run has judged it, so `make final` does not use it yet.
- Electrical rules: the AXI read slice's net `_001987_` is constant (a
  `nor2b` with a tie-high input) and has 132 loads, which `repair_design`
  never buffers, so 339 pins exceed the slew limit; 35 SRAM read-data pins
  drive more than 64 fF (F1). Two clock pins of `u_cluster.record_data`
  have 231 ps of clock slew at the typical corner.
- Antennas: 8 nets (9 pins) remain over the ratio after two rounds of
  repair, the worst at 378 against 200 (F1).
- IR drop: 2.22% on VDD and 2.27% on VSS against 1.6%, the worst at the
  engine's north-east SRAM row, farthest from the taps (F1, pictures
  `runs/f1-ir-vdd.png` and `runs/f1-ir-vss.png`).
- Power virus: the virus draws 1.08 times the workload's standard-cell power
  in all, but less than the workload in `u_axi_read`, `u_predictor` and the
  engine's SRAMs (F1).
- RTL comparison: 138 registers of the final netlist differ from the RTL,
  113 of them in the pyramid's framer, while the final netlist equals the
  synthesized one (F1). The cause is not found.
- Clock tree: four SRAMs have a lead of 0.13, 0.26, 0.44 or 0.80 ns instead
  of about 0.6 ns (C2).
- DRC: in F1 the main deck (front and back end), the well check and five of
  the six parts of the extra rules found no marker, but the extra part with
  the latch-up rule LU.c had not ended after almost three hours when the run
  was stopped, so F1 gave no verdict and recorded no figures.
- Size: the synthesized netlist has 126,380 cells (S1), four times the plan's
  31,000 and over the 93,000 that the specification's planned size allows.
  The engine's solver, the clustering unit's box table, the tensor unit's
  window sums and descriptor arithmetic and the register file's three copies
  of the configuration are the largest parts (see `runs/s1-first-synthesis.rst`).
- Placement regions: the floorplan defines unit regions, but placement runs
  without them, because fitted into them the units lost 1.1 ns (P0). The
  floorplan check's region items fail and are listed in `signoff/pending`.
- Bench time: the ten runs take 40.5 to 43 s together (M2), over the 40 s
  target. About half of the simulation time goes to `level_rows` in
  `rtl/ofe_engine_core_tree.sv`, one array written level by level, which
  Verilator re-evaluates as circular logic; a scratch copy with one array a
  level ran the ten runs in 23 s. The RTL is frozen, so it is not applied.
- Not covered at the top level by any bench run: box and summary records,
  `FRAME_DONE`, `BOX_OVERFLOW`, the tracked-frame count of `FRAME_COUNT`, and
  a frame longer than 480 lines. The clustering unit's own bench covers the
  box records.
- Mutant survivors: the five of M2 stand (M3). 21 and 97 change no output of
  any run, 27 only ends a frame's level-2 flush one cycle sooner, and 24 and
  28 show only in box records, whose frame takes about 1.16 million cycles to
  track whatever its content.
