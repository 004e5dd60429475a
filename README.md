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

The picture is the routed design of run `closure-1` (`make picture
PICTURE_DB=build/rtu/results/6_final.odb`), its cells in one colour per unit:
the SRAM row along the south edge with the weight loader and sequencer
(greens), the feature skew (orange), the accumulator pipeline (blue) and the
drain (cyan) in its channels, and above it the MAC array (red), the ingest and
sorter (purples) and the CSR block (pink). Wires are not drawn.
`runs/drop-map.png` is the static drop of both rails in the same run, drawn by
`make drop-map` (`scripts/drop_map.py`) from the voltage files of the
stand-in ir run described under Status.

## Targets and results

The figures below come from run `closure-1`, whose flow inputs are those of
commit 177c178 (`runs/closure-1.rst`), signed off with `make signoff
SIGNOFF_ARGS=--record` on its final stage (rows in `runs/signoff.csv`), unless
the last column names another run. The table of runs is `runs/runs.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 889 ps, WNS >= 0 | -10.5 ps at 4 of 16,566 endpoints (sign-off, routed) | closure-1 |
| Hold, all corners | WNS >= 0 | -18.0 ps at FF (43 endpoints in func, 11 in shift), -4.9 ps at TT (6), met at SS | closure-1 |
| clk and lite_clk balance | within 30 ps (mean insertion of the flip-flops) | 29.2 ps at SS (flip-flop means 386 and 415 ps), 24.8 ps at FF (`make targets`) | closure-1 |
| Port registers against the mean clock arrival | 44.45 ps (5% of the period) | met (sign-off's clocks check) | closure-1 |
| Clock slew at the registers | 60 ps at TT | met (sign-off's clocks check) | closure-1 |
| Slew, capacitance, fanout | Liberty limits | met (sign-off's electrical check) | closure-1 |
| Shard figure, 512 edges, 16 types | 6,048 cycles at two columns (locked goal) | 5,662 cycles | closure-1 (bench `workload`) |
| Columns | 4 planned, 2 allowed | 2 | synth-columns |
| Instances | about 50,000 | 49,502 at synthesis, 63,436 routed: 45,797 logic, 12,317 hold buffers, 2,319 clock tree, 2,333 other repair, 364 port buffers, 306 scan enable tree | closure-1 |
| Outline | at most 1.4:1, from 56% utilization; 30,755 um2 (locked goal) | die 167.508 x 183.600 um (30,754.5 um2, 1.10:1) | closure-1 |
| Scan | 16 chains, no clk and lite_clk mixing | 15 chains of 506 or 507 clk flops, 1 of 97 lite_clk flops; shift simulation passes | closure-1, `make scan-sim` |
| SLVT share | at most 25% | 1.0% (621 of 63,377 cells) | closure-1 |
| Routing | signals M2 to M7, supply on M8 and M9 | 0 router violations; sign-off's drc and lvs pass | closure-1 |
| Static IR drop | 3% per rail | 1.63% on VDD, 1.46% on VSS (sign-off's ir check in a scratch configuration with 0.001 mW for each 256x32 macro, because sign-off refuses the locked 0 mW; `runs/drop-map.png`) | closure-1 |
| Power, sustained workload | | 63.3 mW at TT (same scratch configuration) | closure-1 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack open (setup and hold, listed); power and ir stop on the locked macro power of 0 mW (listed, tool); clocks failed only on two pending rows that no longer had a miss, since removed; 24 checks pass, among them drc, lvs, equiv, rtl, gatesim, routing, electrical, coverage, mutants and goals | closure-1 |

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
  `runs/rc-correlation.rst`, and detailed route.
* From run `closure-1`: port skew, clock slew and electrical slew, which
  failed in run `first-pass`, now pass sign-off. Static IR drop passes in the
  stand-in run below (9.89% and 5.83% in run `first-pass`).
* The project's own checks, each seen to fail on a bad input: the floorplan
  check, the four-state reset check, the scan shift simulation, the stall
  check (`make stall-check`) and the target check.
* Hand-off views (`make views`, `make views-readback`), built from the signed
  design (`runs/views-readback.rst`).

What is open (each with its figure and cause in `signoff/pending`):

* Slack. Setup misses by 10.5 ps at four endpoints at SS, and hold by up to
  18.0 ps at FF on 43 CSR read-data inputs fed from the event counters and
  11 SRAM write-data inputs in shift mode, and by 4.9 ps at TT. Routing moved
  hold further than the correlation of run `first-pass` predicted.
* The ECO stage. It now routes only what it changes (`runs/eco-route.rst`)
  and repaired all of these endpoints in run `closure-1` (156 hold buffers,
  4 resized cells), but its detailed route takes about two hours at this
  size and was stopped to leave time for sign-off. Sign-off reads the final
  stage's results.
* Power and IR drop (`tool:` rows). The locked limits give the 256x32 macro
  0 mW on top of its Liberty power, and sign-off stops on a macro power of 0
  ("must be a macro of the layout, with a power above zero"). In their place,
  the same command ran `--only power,ir` on the same design from a scratch
  configuration that gives that macro 0.001 mW: power 63.3 mW, drop 1.63% on
  VDD and 1.46% on VSS, both checks passing apart from the two IR rows then
  still listed.
* Hold buffers are a fifth of the cells; 5,200 of their loads are scan
  inputs behind chain hops with no logic.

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
