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
routed without a router violation and streamed to GDS (run R1); the
post-route timing repair and the sign-off run come next. The picture shows
the routed design of run R1.
The table gives each target of the specification against the figure
of the run named beside it (runs are recorded in [runs/](runs/)).

| target | limit | measured | run |
|---|---|---|---|
| throughput, cycles a feature at four lanes | at most 420 | 418 | M1 (`+test=workload`) |
| Gauss-Newton loop | at most 10 cycles | 7 | M1 (`+test=workload`, `+test=virus`) |
| virus AXI read / write port busy | functional maximum | 58% / 11% | M1 (`+test=virus`) |
| bench runs on the RTL | all pass, under 40 s together | 10 of 10, 43 s | M2 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | M2 |
| line and branch coverage | 90% each | 97.0% of lines, 94.4% of branches | M2 |
| synthesized size | 93,000 logic cells (1.5 x 62,000) | 126,380 | S1 |
| setup slack, func, slow corner | 0 ns | 0.014 ns after the tree (placement parasitics), -1.294 ns from global routes | C2, G2 |
| hold slack, fast corner | 0 ns | 0.013 ns after the tree, -0.111 ns from global routes | C2, G2 |
| SRAM clock lead over its registers | about 0.6 ns | 0.13 to 0.80 ns, eleven of fifteen within 0.15 ns of 0.6 | C2 |
| clock nets over eight loads | none | none | C2 |
| global-route overflow | 0 | 0 | G2 |
| router violations after detailed routing | 0 | 0 | R1 |
| antenna violations | 0 | 8 nets, worst ratio 378 against 200 | R1 |
| scan shift through every chain of the final netlist | pass | pass, 8 chains of 2,064 and 2,065 flops | R1 |
| setup and hold, every mode, both corners, routed | 0 ns | not run | |
| static IR drop at the virus power | 1.6% per rail | not run | |
| DRC and LVS | clean | not run | |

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

Nothing beyond the global route has been judged by the sign-off command.
These items are open, each with its run:

- Sign-off: the routed database and GDS of R1 exist, but no full sign-off
  run has judged them, so timing with extracted parasitics, power, IR drop,
  DRC, LVS, gate-level simulation and equivalence are not known. A partial
  run passed placement, macros and grid on them (R1). The IR maps, the
  per-unit power and the floorplan check have not run on them.
  `make signoff` is in place for all of it.
- Antennas: 8 nets (9 pins) remain over the ratio after two rounds of
  repair, the worst at 378 against 200 (R1).
- Timing from global routes: setup -1.294 ns (TNS -131 ns) and hold
  -0.111 ns (G2), from size-1 cells that drive long wires. Repair under
  incremental global routing did not finish a pass in 25 minutes (G1), so
  the repair is left to a post-route stage, which is not written yet, and
  the routed database has not been timed.
- Clock tree: four SRAMs have a lead of 0.13, 0.26, 0.44 or 0.80 ns instead
  of about 0.6 ns (C2). One AXI read-slice net keeps 132 loads and 5.45 ns
  of slew through every repair, and 11 pins, SRAM read-data pins among
  them, are over their capacitance limit (G2).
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
