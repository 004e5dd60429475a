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

The picture is the routed design of run `release-1.1` (`make picture
PICTURE_DB=build/rtu-eco/results/6_final.odb`), its cells in one colour per unit:
the SRAM row along the south edge with the weight loader and sequencer
(greens), the feature skew (orange), the accumulator pipeline (blue) and the
drain (cyan) in its channels, and above it the MAC array (red), the ingest and
sorter (purples) and the CSR block (pink). Wires are not drawn.
`runs/drop-map.png` is the static drop of both rails in the same run, drawn by
`make drop-map` (`scripts/drop_map.py`) from sign-off's voltage files.

## Targets and results

**Release 1.1** is commit 69e5fb5 and its run `release-1.1`
(`runs/release-1.1.rst`): `make signoff` and `make views` from a clean
checkout beside the locked limits, in a build folder of its own, started
early in a working session with the machine to itself. **The design is
signed off**: `make signoff` reads SIGNOFF PASS (28 checks passed, lock
among them), and `signoff run --release` reads SIGNOFF PASS (29 passed,
with the record check). Release 1.1 has the RTL, constraints and outline of
release 1.0.1 and a flow that orders the scan chains along the clock gates'
register groups, feeds the SRAM clocks from above the balancing buffers and
lets the hold repair after the tree use the HB delay cells
(`runs/hold-tree.rst`): it has 3,166 hold buffers where release 1.0.1 had
12,500.

**Release 1.0.1** is commit 94fea70 and its run `release-1.0.1`
(`runs/release-1.0.1.rst`), signed off in the same way (28 and 29 passed).

Each figure below comes from the run at the head of its column, unless the
cell names another run. `runs/signoff.csv` holds sign-off's record of run
`release-1.1`; the table of runs is `runs/runs.csv`.

| Target | Limit | Release 1.1 (run `release-1.1`, commit 69e5fb5) | Release 1.0.1 (run `release-1.0.1`, commit 94fea70) |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 889 ps, WNS >= 0 | +6.7 ps (sign-off, routed; -17.2 ps before the ECO) | +2.3 ps (-10.5 ps before the ECO) |
| Hold, all corners | WNS >= 0 | +6.3 ps at FF, +14.7 ps at TT, +23.6 ps at SS, in both modes (sign-off; -17.0 ps at FF before the ECO) | +5.3 ps at FF, +8.5 ps at TT, +11.2 ps at SS (-18.0 ps at FF before the ECO) |
| Scan shift, 200 MHz, `scan_en` timed | WNS >= 0 at SS and FF | setup +3,327.8 ps, hold +6.3 ps; `scan_en` at its 7,929 SE pins 204.6 to 373.9 ps after the `clk` pin edge at SS, 122.8 to 241.7 ps at FF (`make scan-en-timing`) | setup +3,349.1 ps, hold +5.3 ps; `scan_en` 203.6 to 373.6 ps at SS, 123.1 to 245.4 ps at FF |
| clk and lite_clk balance | within 30 ps (mean insertion of the flip-flops) | 0.7 ps at SS, 6.3 ps at FF (`make targets`) | 4.8 ps at SS, 10.2 ps at FF |
| Port registers against the mean clock arrival | 44.45 ps (5% of the period) | 28.0 ps at SS in `func` (sign-off's clocks check) | 33.6 ps |
| Clock slew at the registers | 60 ps at TT | 48.0 ps (sign-off's clocks check) | 50.6 ps |
| Slew, capacitance, fanout | Liberty limits | met; worst slew 262 ps against 320 (sign-off's electrical check) | met; worst slew 271 ps |
| Hold buffers | at most 5,000 (`scripts/targets.tcl`) | 3,166: 1,225 on scan inputs, 1,659 on logic inputs, 180 on flop D, 96 on SRAM inputs, 6 on another hold buffer (`make count-cells CELLS_DB=build/rtu-eco/results/6_final.odb`) | 12,500: 5,015 on scan inputs, 3,950 on another hold buffer, 2,764 on logic inputs, 460 on SRAM inputs, 311 on flop D |
| Instances | about 50,000 | 54,267 routed: 45,797 logic, 3,166 hold buffers, 2,290 clock tree, 2,344 other repair, 364 port buffers, 306 scan enable tree (49,502 at synthesis) | 63,620: 45,797 logic, 12,500 hold buffers, 2,318 clock tree, 2,335 other repair, 364 port buffers, 306 scan enable tree |
| Standard-cell area | | 7,641.2 um2 (sign-off's record) | 8,241.6 um2 |
| Power, sustained workload | | 62.37 mW at TT: SRAM macros 38.14, clock 7.74, sequential 7.04, combinational 9.45 mW (sign-off's power check on the locked limits) | 63.26 mW: SRAM macros 38.15, clock 7.92, sequential 6.93, combinational 10.26 mW |
| Static IR drop | 3% per rail | 1.67% on VDD, 1.48% on VSS (sign-off's ir check on the locked limits; `runs/drop-map.png`) | 1.62% on VDD, 1.46% on VSS |
| Shard figure, 512 edges, 16 types | 6,048 cycles at two columns (locked goal) | 5,662 cycles (bench `workload`) | 5,662 cycles |
| Columns | 4 planned, 2 allowed | 2 (run synth-columns) | 2 |
| Outline | at most 1.4:1, from 56% utilization; 30,755 um2 (locked goal) | die 167.508 x 183.600 um (30,754.5 um2, 1.10:1) | the same |
| Scan | 16 chains, no clk and lite_clk mixing | 15 chains of 506 or 507 clk flops, 1 of 97 lite_clk flops, 291 hops across clock gates; shift simulation passes (`make scan-sim`) | the same lengths, 5,067 hops across clock gates (run hold-tree) |
| SLVT share | at most 25% | 1.0% (549 of 54,208 cells) | 1.0% (623 of 63,561 cells) |
| Routing | signals M2 to M7, supply on M8 and M9 | 0 router violations; sign-off's drc and lvs pass | the same |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, among them lock, slack (setup and hold at every corner in both modes), clocks, electrical, power, ir, drc, lvs, equiv, rtl, gatesim, routing, coverage, mutants and goals; `--release`: SIGNOFF PASS, 29 passed | SIGNOFF PASS, 28 passed; `--release`: 29 passed |

**Release 1.0** (commit 4dfddb3, run `release-1.0`, `runs/release-1.0.rst`)
was the layout of release 1.0.1 and was not signed off: sign-off read
SIGNOFF OPEN and `--release` SIGNOFF FAIL, because the locked limits then
gave the 256x32 macro a power of 0 mW, which sign-off refuses, so power and
ir could not run. Its power and drop figures came from a scratch
configuration with 0.001 mW for that macro.

Figures that depend on the SRAM views rest on the platform's typical-only
fakeram timing and are estimates.

## Status

RTL freeze: the RTL of commit a82525f (2026-12-21) is frozen, and the outline
derived from it is fixed in `flow/config.mk` (core 165.348 x 181.440 um, die
167.508 x 183.600 um). A change to `rtl/` needs a reason from a report, a
review finding or a failing test, named in its commit message (`doc/plan.rst`,
Floorplan).

What is closed:

* Specification (`doc/interface.rst`, `doc/plan.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
* Full RTL and the reference model. The testbench's twelve runs pass, with
  full line coverage, and sign-off's mutant draw is caught at the bar.
* Constraints for both modes and the flow to GDS: scan swap and stitching
  with a scan enable tree and trunk repeaters, SRAMs on a y grid that puts
  their pins on M4 tracks, a power grid sized from the current
  (`doc/plan.rst`, Power grid), a clock tree whose early leaves are
  balanced and whose lite_clk chain is set on the gaps expected after
  routing, repair at the tree and at global route with margins taken from
  `runs/rc-correlation.rst`, detailed route, and an ECO stage that repairs
  the routed design on its own extracted parasitics and routes only what it
  changed (`runs/eco-route.rst`).
* Slack. In run `closure-2` the ECO stage took setup at SS from -10.5 ps to
  +9.1 ps and hold at FF from -18.0 ps to +4.7 ps (7 cells resized, 183 hold
  buffers, one lite_clk chain buffer out, 392 nets routed again in 2 h 6 min),
  and sign-off's slack check passes in both modes at every corner.
* From runs `closure-1` and `closure-2`: port skew, clock slew and electrical
  slew, which failed in run `first-pass`, pass sign-off. In run
  `release-1.1` the clock balance is 0.7 ps at SS and 6.3 ps at FF, and
  static IR drop passes sign-off on the locked limits (9.89% and 5.83% in
  run `first-pass`).
* Mode `shift` times `scan_en` at every SE pin, against a tester budget of
  0 to 1,000 ps (`doc/integration.rst`, Scan), with its own port budget in
  `signoff/rtu.toml`.
* Hold buffers: 3,166 in release 1.1 against 12,500 in release 1.0.1,
  under the target of 5,000 (`runs/hold-tree.rst` for the causes,
  `runs/release-1.1.rst` for the routed count by kind, area and power).
* The project's own checks, each seen to fail on a bad input: the floorplan
  check, the four-state reset check, the scan shift simulation, the stall
  check (`make stall-check`, which now also compares the STALL_COUNT register
  at every clk edge), the target check (hold-buffer limit among its targets),
  the cell count by kind (`make count-cells`) and the scan enable timing
  (`make scan-en-timing`).
* Hand-off views (`make views`, `make views-readback`), built from the signed
  design of run `release-1.1` (`runs/release-1.1.rst`, Views) and read
  back at SS and FF without a failure.

What is open:

* `signoff/pending` is empty. The release run takes about 2 h 15 min from
  a clean checkout when it has the machine to itself (run `release-1.1`).
* Setup at SS is met by 6.7 ps after the ECO stage, hold at FF by 6.3 ps.
* About 1,200 of the remaining hold buffers stand on scan hops, most of them
  inside one clock gate's group, under the repairs' 15 ps margin. By class
  of endpoint, routing moves the hold slack of such hops by -2.9 ps at the
  5th percentile and that of SRAM inputs by -16.7 ps (`runs/hold-by-class.rst`),
  so the one margin is too large on the first and too small on the second.
  The flow's repair has no margin by class. A margin of 8 ps on every
  endpoint (run margin-8) left 2,134 hold buffers after routing and the ECO
  against 3,166, but the ECO's larger hold repair broke setup at SS by
  8.5 ps, so it is not a release. The SRAMs
  still hang on the register tree.
* In release 1.1 the static drop on VDD is 1.67%, against 1.62% in release
  1.0.1 (limit 3%): the worst point moved 9 um and lost 0.3 mV while the
  power around it fell, for a cause not found. Sequential power is 0.11 mW
  higher, all of it the flip-flops' switching power, likely the longer scan
  hop wires (`runs/release-1.1.rst`).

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
| `make signoff` | The whole flow with the ECO, then `signoff run signoff/rtu.toml`, the four-state check, the scan shift simulation, the stall check, the target check and the scan enable timing (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make views`, `make views-readback` | Hand-off views in `build/views`, and their readback as a macro in an empty top |
| `make hold-by-class` | Hold slack at FF of every endpoint at global route and after routing, by class of endpoint (`runs/hold-by-class.rst`) |
| `make count-cells` | Cells by kind and hold buffers by load, on `CELLS_DB` (the tree stage's database unless given) |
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
