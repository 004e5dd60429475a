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
`runs/layout-1.2.png` is the same picture of release 1.2's database (run `release-1.2`, `make picture PICTURE_DB=build/rtu-sram-gate-mend/results/6_final.odb`).
`runs/drop-map.png` is the static drop of both rails in the same run, drawn by
`make drop-map` (`scripts/drop_map.py`) from sign-off's voltage files.

## Targets and results

**Release 1.2** is commit 6a0f14e and its run `release-1.2`
(`runs/release-1.2.rst`). It is release 1.1 with the ten SRAM clocks gated,
as a functional ECO on release 1.1's routed database: an RTL patch
(`eco/sram_clock_gate.patch`) gives each SRAM wrapper its own clock gate,
and `make sram-gate` puts the gates in place of the macros' feed buffers,
routes what changed, mends hold and fills. The run rebuilt release 1.1's
database from a clean checkout beside the locked limits, then ran the ECO,
`make sram-gate-signoff` and the views. **Release 1.2 is not signed off**: `signoff run signoff/rtu_sram_gate.toml --record` read SIGNOFF FAIL with 28 checks passed and only `clocks` failed, on the port skew of 2 of 332 port registers (57.2 ps at SS against 44.45 ps), and `--release` read SIGNOFF FAIL (29 passed). The miss stands in `signoff/pending`. Every other target of the release is met. The views that `make
sram-gate-views` builds are release 1.2's; `make views` still builds
release 1.1's.

**Release 1.1** is commit 69e5fb5 and its run `release-1.1`
(`runs/release-1.1.rst`), signed off on the locked limits of its day. The
limits have since been renewed: every macro now counts the specification's
IR figure in full, so the power figure carries a fixed 30 mW allowance. Its
database signed off again on the renewed limits in run
`release-1.1-relimit` (`runs/release-1.1-relimit.rst`): `make signoff`
SIGNOFF PASS (28 passed), `--release` SIGNOFF PASS (29 passed). Release
1.0.1 (commit 94fea70, `runs/release-1.0.1.rst`) and release 1.0 (commit
4dfddb3, `runs/release-1.0.rst`) are recorded in their runs.

Each figure below comes from the run at the head of its column, unless the
cell names another run. Release 1.1's figure on the limits it was signed
off with follows in brackets where the renewed limits change it.
`runs/signoff.csv` holds sign-off's record of both configurations; the
table of runs is `runs/runs.csv`.

| Target | Limit | Release 1.2 (run `release-1.2`, commit 6a0f14e) | Release 1.1 (run `release-1.1-relimit`, database of run `release-1.1`, commit 69e5fb5) |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 889 ps, WNS >= 0 | +8.4 ps (sign-off) | +6.7 ps |
| Hold, all corners | WNS >= 0 | +5.5 ps at FF, +12.5 ps at TT, +19.6 ps at SS, in both modes (sign-off; -15.7 ps at FF before the hold mend) | +6.3 ps at FF, +14.7 ps at TT, +23.6 ps at SS |
| Scan shift, 200 MHz, `scan_en` timed | WNS >= 0 at SS and FF | setup +3,327.7 ps, hold +5.5 ps; `scan_en` at its 7,939 SE pins 204.6 to 376.2 ps after the `clk` pin edge at SS, 122.7 to 244.3 ps at FF | `scan_en` at its 7,929 SE pins 204.6 to 373.9 ps after the `clk` pin edge at SS, 122.8 to 241.7 ps at FF (run `release-1.1`) |
| clk and lite_clk balance | within 30 ps | 0.7 ps at SS, 6.2 ps at FF (`make targets`) | 0.7 ps at SS, 6.3 ps at FF |
| Port registers against the mean clock arrival | 44.45 ps | **57.2 ps at SS, missed** (`u_load_ingest/weight_we` and one other register below a rerouted clock trunk) | 28.0 ps at SS (run `release-1.1`) |
| Clock slew at the registers | 60 ps at TT | 48.0 ps | 48.0 ps (run `release-1.1`) |
| SRAM clock arrival | as release 1.1 | 363.9 to 468.7 ps at SS, 176.5 to 242.0 ps at FF (-2 to +21 ps and -1 to +16 ps against release 1.1) | 365.5 to 465.4 ps at SS, 177.4 to 237.6 ps at FF |
| Hold buffers | at most 5,000 | 3,211 | 3,166 |
| Instances | about 50,000 | 54,312 | 54,267 |
| Standard-cell area | | 7,647.8 um2 | 7,641.2 um2 |
| Vt mix | SLVT at most 25% of cells, LVT unrestricted | within 25% by `make targets` in run `release-1.2`; the share itself was not written into the run's record | 1.0%, 549 SLVT cells (run `release-1.1`) |
| Power, sustained workload | below release 1.1 on the same limits | 67.43 mW at TT: SRAM macros 43.37 mW, of which 30.0 mW allowance and 13.37 mW Liberty power, clock 7.67, sequential 6.99, combinational 9.39 mW | 86.37 mW at TT [62.37 mW]: SRAM macros 62.14 [38.14] mW, of which 30.0 [6.0] mW allowance and 32.14 mW Liberty power, clock 7.74, sequential 7.04, combinational 9.45 mW |
| Each macro against its clock openings | within 5% | all ten within 0.01% (`make sram-gate-power`): 13,063 openings for each accumulator bank, 2,560 for each arrival memory, 11,520 for each sorted memory, 20,957 for the feature memory and 10,721 for the weight memory in 29,018 cycles | every cycle an opening (29,018 in the workload) |
| Static IR drop | 3% per rail | 1.53% on VDD, 1.28% on VSS | 2.06% on VDD, 1.71% on VSS [1.67% and 1.48%] |
| Shard figure, 512 edges, 16 types | 6,048 cycles (locked goal) | 5,662 cycles | 5,662 cycles |
| Outline and pins | 30,755 um2, at most 1.4:1 | unchanged: die 167.508 x 183.600 um, 1.10:1 (sign-off's frozen check: ports, pins, pin order, outline) | die 167.508 x 183.600 um |
| Frozen design | start cells in place | passes: 55 cells added (10 gates, 45 hold buffers), the 10 feed buffers removed, none resized or moved, 2,999 nets routed again | |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 28 passed, `clocks` failed on port skew (listed in `signoff/pending`); `--release`: SIGNOFF FAIL, 29 passed | SIGNOFF PASS, 28 checks passed; `--release`: SIGNOFF PASS, 29 passed |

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
* SRAM clock gating (release 1.2) as a functional ECO with its own
  sign-off configuration (`signoff/rtu_sram_gate.toml`, with a [frozen]
  table and equivalence against the patched RTL's synthesis), its own
  power targets (`make sram-gate-power`, seen to fail on seven bad inputs
  by `make sram-gate-power-selftest`) and review rows G1 to G4
  (`doc/design_review.rst`). The patched RTL passes the locked testbench,
  coverage and the mutant draw with the same four survivors as release 1.1.

What is open:

* Rebuilding release 1.1's database takes about 2 h 15 min from a clean
  checkout, and release 1.2's ECO about 2 h more (run `release-1.2`).
* Release 1.2 misses the port skew limit on 2 of 332 port registers (57.2 ps at SS, 49.8 at TT, 46.1 at FF against 44.45 ps), because the rerouted trunk `clknet_2_2_0_clk_regs` clocks the registers below it up to 27 ps later at SS than in release 1.1. Setup at SS is met by 8.4 ps and hold at FF by 5.5 ps.
* The ECO routes the three clock trunks that feed the gates again, because
  a gate's clock pin stands where the buffer's input stood. Routed, they
  clocked the registers and macros below them up to 17 ps later at FF than
  in release 1.1, which the mend round repaired with 44 hold buffers. A gate
  whose clock pin meets the trunk's old wire would leave the trunks as
  they are; it was not tried.
* Sign-off's power analysis charges no internal power on the macros'
  address and data buses, though the Liberty views give 0.013 pJ a
  transition on those pins (about 0.30 mW for each accumulator bank in the
  workload, `make sram-gate-power` prints it). The power targets follow
  sign-off and leave that power out.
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
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan, scan and stall checks and their self-tests, the four-state reset check, and for release 1.2 the patched RTL through the bench and the reset check and the power target self-test |
| `make place` | Synthesis, floorplan, scan swap, power grid and placement into `build/rtu` |
| `make final` | The flow to the routed design and its GDS in `build/rtu/results` (detailed routing uses `ROUTE_CORES`, 14) |
| `make eco` | The repair round on the routed design, on its extracted parasitics, into `build/rtu-eco`; sign-off reads its results |
| `make signoff` | The whole flow with the ECO, then `signoff run signoff/rtu.toml`, the four-state check, the scan shift simulation, the stall check, the target check and the scan enable timing (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make views`, `make views-readback` | Hand-off views in `build/views`, and their readback as a macro in an empty top |
| `make sram-gate` | Release 1.2's ECO on release 1.1's routed database: the patched RTL's synthesis, the gates, routing, the hold mend and the fill (`make sram-gate-grt` stops after global route with the SRAM timing tables) |
| `make sram-gate-signoff` | `signoff run signoff/rtu_sram_gate.toml` and the own checks on the ECO's database and the patched RTL, the power targets among them (`make sram-gate-power`) |
| `make sram-gate-views`, `make sram-gate-views-readback` | Release 1.2's hand-off views in `build/views`, and their readback |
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
| `eco/` | Release 1.2: the RTL patch, the design description of the patched copy and the ECO scripts |
| `tests/` | Inputs of the own checks (`tests/cases`), and an extract of a sign-off output (`tests/fixtures`) |
