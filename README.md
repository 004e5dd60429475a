# Cornsilk-RTU

The RTU is the typed relation transform unit of a heterogeneous graph-inference
accelerator. It sorts a shard of up to 512 typed edges by relation type,
multiplies each edge's source feature vector (16 INT8 values) by the 16 x 16
INT8 weight matrix of its type on a weight-stationary multiply-add array, and
accumulates exact INT32 sums for up to 256 destination nodes, which it then
drains on a 128-bit AXI4-Stream. This repository takes it from RTL to an ASAP7
hard macro at 1.125 GHz (889 ps), with ten SRAM macros placed flat, for 32
copies on the die.

![Placed layout](runs/layout.png)

The picture is the placed design of run `ci-clone` (commit d437873, `make
picture`), one colour per unit: the SRAM row along the south edge with the
weight loader and sequencer (greens), the feature skew (orange), the
accumulator pipeline (blue) and the drain (cyan) in its channels, and above
it the MAC array (red), the ingest and sorter (purples) and the CSR block
(pink).

## Targets and results

The figures below come from the runs named in the last column (records in
`runs/`, table in `runs/runs.csv`). Slack before routing uses estimated
parasitics. The design has not yet been through a whole sign-off run, so no
figure here is a sign-off figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 889 ps, WNS >= 0 | -38.0 ps WNS, -2,211 ps TNS at global route; -0.2 ps after the tree | route-first, cts-balanced-tree |
| Hold at FF | WNS >= 0 | -1.6 ps at global route; +11.3 ps after the tree | route-first, cts-balanced-tree |
| clk and lite_clk balance | trees balanced against each other | mean insertion 457 and 464 ps at SS, 257 and 256 ps at FF | cts-balanced-tree |
| Shard figure, 512 edges, 16 types | 4,000 cycles at four columns (locked), 6,048 at two | 5,662 cycles at two columns | bench `workload` |
| Columns | 4 planned, 2 allowed | 2 | synth-columns |
| Instances | about 50,000 | 49,512 at synthesis, 63,626 after the tree | synth-columns, cts-balanced-tree |
| Outline | at most 1.4:1, from 56% utilization | core 165.348 x 181.440 um, die 167.508 x 183.600 um (1.10:1), 56.3% | place-repro |
| Scan | 16 chains, no clk and lite_clk mixing | 15 chains of 506 or 507 clk flops, 1 of 97 lite_clk flops, shift simulation passes | place-scan-pins, `make scan-sim` |
| SLVT share | at most 25% | 0.7% after the tree | cts-balanced-tree |
| Routing | signals M2 to M7, supply on M8 and M9 | global route without overflow; detailed route not finished | route-first |
| Static IR drop | 3% per rail (1.5% for the block) | not run | |
| Sign-off | SIGNOFF PASS | not signed off; lock, design, bench, coverage and mutants pass in CI | CI |

Figures that depend on the SRAM views rest on the platform's typical-only
fakeram timing and are estimates.

## Status

RTL freeze: the RTL of commit a82525f (2026-12-21) is frozen, and the outline
derived from it is fixed in `flow/config.mk` (core 165.348 x 181.440 um, die
167.508 x 183.600 um). A change to `rtl/` now needs a reason from a report, a
review finding or a failing test, named in its commit message
(`doc/plan.rst`, Floorplan).

What is closed:

* Specification (`doc/interface.rst`, `doc/plan.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
* Full RTL and the reference model. The testbench's twelve runs pass, with
  100% line and about 99% branch coverage, and sign-off's mutant draw is
  caught at the bar (survivors in `doc/plan.rst`).
* Constraints for both modes and the flow to GDS: scan swap and stitching
  with a scan enable buffer tree, SRAMs on a y grid that puts their pins on
  M4 tracks, balanced clock trees, repair at the tree and at global route,
  detailed route, and an ECO stage that repairs the routed design and puts
  a buffer in front of each input that `repair_timing` leaves with a hold
  miss.
* The project's own checks, each seen to fail on a bad input: the floorplan
  check (now also SRAM pins against the M4 tracks), the four-state reset
  check, the scan shift simulation and the target check.

What is open:

* The first whole `make signoff` run on the ECO's results, and with it
  every layout, timing and deck check.
* The shard-figure goal stays in `signoff/pending`: the locked 4,000 cycles are
  stated for four columns.

The design is not signed off.

## Use

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the machine's
`signoff` command, which is the project's sign-off and is not part of this
repository. The ASAP7 platform of the flow provides the cells and the fakeram
views.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and scan checks and their self-tests, and the four-state reset check |
| `make place` | Synthesis, floorplan, scan swap, power grid and placement into `build/rtu` |
| `make signoff` | The whole flow to GDS, then `signoff run signoff/rtu.toml` and the project's own checks |
| `make views` | Hand-off views in `build/views` |

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file |
| `model/` | Reference model, and simulation models of the SRAM macros and the clock gate |
| `tb/` | Top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Flow settings and hooks |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, review table and integration notes |
| `runs/` | Table of runs and run records |
| `tests/` | Inputs of the own checks (`tests/cases`) |
