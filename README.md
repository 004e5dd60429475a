# Cornsilk-RTU

The RTU is the typed relation transform unit of a heterogeneous graph-inference
accelerator. It sorts a shard of up to 512 typed edges by relation type,
multiplies each edge's source feature vector (16 INT8 values) by the 16 x 16
INT8 weight matrix of its type on a weight-stationary multiply-add array, and
accumulates exact INT32 sums for up to 256 destination nodes, which it then
drains on a 128-bit AXI4-Stream. This repository takes it from RTL to an ASAP7
hard macro at 1.125 GHz (889 ps), with ten SRAM macros placed flat, for 32
copies on the die.

![Routed layout](runs/layout.png)

The picture is the routed design of run `first-pass` (`make picture
PICTURE_DB=build/rtu/results/6_final.odb`), its cells in one colour per unit:
the SRAM row along the south edge with the weight loader and sequencer
(greens), the feature skew (orange), the accumulator pipeline (blue) and the
drain (cyan) in its channels, and above it the MAC array (red), the ingest and
sorter (purples) and the CSR block (pink). Wires are not drawn.

## Targets and results

The figures below come from the runs named in the last column (records in
`runs/`, table in `runs/runs.csv`). Run `first-pass` is the first whole `make
signoff` (`runs/first-pass.rst`); its sign-off figures are in
`runs/signoff.csv`, which `signoff run --record` wrote. Its verdict was
SIGNOFF FAIL, with every miss listed in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 889 ps, WNS >= 0 | -12.8 ps at one endpoint (sign-off, routed) | first-pass |
| Hold, all corners | WNS >= 0 | -6.9 ps at FF (10 endpoints in func), -3.4 ps at SS (7) and TT (1) | first-pass |
| clk and lite_clk balance | within 30 ps (mean insertion) | 38 ps at SS (352 and 390 ps), 2 ps at FF (216 and 218 ps); the target check reads 40.4 ps at SS | first-pass |
| Port registers against the mean clock arrival | 44.45 ps (5% of the period) | 45.6 ps, one of 333 registers | first-pass |
| Shard figure, 512 edges, 16 types | 4,000 cycles at four columns (locked), 6,048 at two | 5,662 cycles at two columns | first-pass (bench `workload`) |
| Columns | 4 planned, 2 allowed | 2 | synth-columns |
| Instances | about 50,000 | 49,502 at synthesis, 64,778 routed (hold buffers and the scan enable tree) | first-pass |
| Outline | at most 1.4:1, from 56% utilization | core 165.348 x 181.440 um, die 167.508 x 183.600 um (1.10:1), 56.3% at floorplan | first-pass |
| Scan | 16 chains, no clk and lite_clk mixing | 15 chains of 506 or 507 clk flops, 1 of 97 lite_clk flops; shift simulation passes | first-pass, `make scan-sim` |
| SLVT share | at most 25% | 1.0% | first-pass |
| Routing | signals M2 to M7, supply on M8 and M9 | 0 router violations; DRC and LVS pass | first-pass |
| Static IR drop | 3% per rail (1.5% for the block) | 9.89% on VSS, 5.83% on VDD | first-pass |
| Power, sustained workload | | 86.8 mW at TT (62.1 mW of it in the SRAMs) | first-pass |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: structure (since listed), slack, clocks, electrical and ir fail; 22 checks pass, among them equiv, rtl, gatesim, drc, lvs, routing, power, coverage and mutants | first-pass |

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

What is open (each with its figure and cause in `signoff/pending`):

* Sign-off of run `first-pass` failed on slack (setup -12.8 ps at one
  endpoint, hold down to -6.9 ps at up to 10 endpoints a corner), clock port skew (one
  register 1.2 ps over) and clock slew (one flop behind a clock gate),
  electrical slew (9 to 11 pins), and static IR drop (9.89% on VSS and 5.83%
  on VDD against 3%). The structure check failed on the specification's
  constant response bits and ignored inputs, which are now listed under
  `[[allow]]` with their reasons; `signoff run --only structure` passed on
  the same design afterwards.
* The ECO stage (`make eco`) repairs the routed design (setup +1.1 ps, hold
  met with 43 buffers), but its detailed route found 679,651 violations in
  its first iteration and was stopped, so sign-off reads the final stage's
  results. Until it works, the timing, slew and clock misses above stay.
* `lite_clk` stands 38 ps after `clk` at SS in the routed design, against
  a balance target of 30 ps: its delay chain was set on estimated wires
  before routing (`scripts/targets.tcl` fails on it).
* The power grid: the SRAM supply pins reach the grid only through the M5
  straps that cross them, and the core straps were not sized for 87 mW.
* The shard-figure goal: the locked 4,000 cycles are stated for four
  columns.
* The hand-off views (`make views`: LEF, SS and FF Liberty, each corner in a
  session of its own, GDS, netlist, SPEF and both SDCs) were built from the
  routed design of run `first-pass`; their figures were not checked against
  sign-off's.

The design is not signed off.

## Use

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the machine's
`signoff` command, which is the project's sign-off and is not part of this
repository. The ASAP7 platform of the flow provides the cells and the fakeram
views.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan, scan and stall checks and their self-tests, and the four-state reset check |
| `make place` | Synthesis, floorplan, scan swap, power grid and placement into `build/rtu` |
| `make final` | The flow to the routed design and its GDS in `build/rtu/results` (detailed routing uses `ROUTE_CORES`, 14) |
| `make eco` | The repair round on the routed design, on its extracted parasitics, into `build/rtu-eco`; sign-off reads its results |
| `make signoff` | The whole flow with the ECO, then `signoff run signoff/rtu.toml`, the four-state check, the scan shift simulation, the stall check and the target check (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make views`, `make views-readback` | Hand-off views in `build/views`, and their readback as a macro in an empty top |
| `make picture`, `make drop-map` | The layout picture and the drop map of both rails, as in `runs/` |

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
