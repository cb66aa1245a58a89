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

![placed layout](runs/p1-placed.png)

The design is not signed off. It has been taken through placement. The
table gives each target of the specification against the figure of the run
named beside it (runs are recorded in [runs/](runs/)).

| target | limit | measured | run |
|---|---|---|---|
| throughput, cycles a feature at four lanes | at most 420 | 418 | M1 (`+test=workload`) |
| Gauss-Newton loop | at most 10 cycles | 7 | M1 (`+test=workload`, `+test=virus`) |
| virus AXI read / write port busy | functional maximum | 58% / 11% | M1 (`+test=virus`) |
| bench runs on the RTL | all pass, under 40 s together | 10 of 10, 51 s | M1 |
| mutants caught | 26 of 30, 14 of 20 in control | 24 of 30, 17 of 20 | M1 |
| synthesized size | 93,000 logic cells (1.5 x 62,000) | 126,380 | S1 |
| placed setup slack, func, slow corner | -0.43 ns at placement | -0.118 ns | P1 |
| setup and hold, every mode, both corners, routed | 0 ns | not run | |
| static IR drop at the virus power | 1.6% per rail | not run | |
| DRC and LVS | clean | not run | |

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
lock,design,bench,mutants`, synthesis and the flow through placement with its
checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), `signoff run --early` on the placed database,
and the floorplan and scan check. `make place` builds the placed database
alone into `build/ofe`.

## Open

The design is placed but not routed, and nothing beyond placement has been
signed off. These items are open, each with its run:

- Size: the synthesized netlist has 126,380 cells (S1), four times the plan's
  31,000 and over the 93,000 that the specification's planned size allows.
  The engine's solver, the clustering unit's box table, the tensor unit's
  window sums and descriptor arithmetic and the register file's three copies
  of the configuration are the largest parts (see `runs/s1-first-synthesis.rst`).
- Placement regions: the floorplan defines unit regions, but placement runs
  without them, because fitted into them the units lost 1.1 ns (P0). The
  floorplan check's region items fail and are listed in `signoff/pending`.
- Mutants: 24 of 30 caught where 26 are needed. Two survivors change only the
  box records, which appear after a fully tracked frame, and no bench run
  tracks a whole frame within the 40 s budget. The bench's ten runs take
  51 s together (M1), over that budget.
- Not covered at the top level by any bench run: box and summary records,
  `FRAME_DONE`, `BOX_OVERFLOW`, the tracked-frame count of `FRAME_COUNT`, and
  a frame longer than 480 lines. The clustering unit's own bench covers the
  box records.
- Scan stitching into eight chains runs after global placement (`flow/scan.py`),
  but no scan shift simulation has been run, and the clock tree, routing,
  GDS, power, IR drop, DRC and LVS have not been run.
