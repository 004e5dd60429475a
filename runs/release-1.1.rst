Release 1.1 (run release-1.1)
=============================

Release 1.1 takes the hold buffers out of the design of release 1.0.1. The
RTL, the testbench, the reference model, the outline and the constraints are
those of release 1.0.1. The flow changes are the three of run hold-tree
(``runs/hold-tree.rst``): the scan chains follow the clock gates' register
groups (``flow/scan_stitch.tcl``), each SRAM clock hangs above the leaf
balancing buffer beside it, and the hold repair after the tree may use the
HB delay cells (``flow/post_cts.tcl``). Run hold-route
(``runs/hold-route.rst``) took them through routing and sign-off in a reused
build folder. This run is the release.

The release run is ``make signoff`` and ``make views`` from a clean clone of
commit 69e5fb5 in a build folder of its own, beside the locked folder so
that sign-off's lock check runs, started at the beginning of a working
session (2026-12-23, 01:02 UTC) with the machine to itself. The commands, in
order: ``make eco``, ``make signoff SIGNOFF_ARGS=--record``, ``make views``,
``signoff run signoff/rtu.toml --release -j 8 --out build/signoff-release``
and ``make views-readback``. ``make picture``, ``make drop-map`` and
``make count-cells`` ran on its results afterwards.

Times and the route
-------------------

==========================  ==========  =====================================
stage                       time        note
==========================  ==========  =====================================
synthesis to global route   14 min      8 threads (22 min in release-1.0.1)
detailed route              57 min      14 threads; violations 19,126, 2,715,
                                        1,759, 75, 11, 9, 9, 1, 1, 0
final report and GDS        4 min
ECO                         35 min      route 2,065, 317, 9, 0
sign-off and own checks     10 min      sign-off at 8 threads
views                       2 min
``--release``               12 min      8 threads
readback                    under 1 min
==========================  ==========  =====================================

The run took 2 h 13 min to the end of the readback. Every stage gave the
figures of run hold-route, cell for cell: the same repair counts at the
tree (2,975 hold buffers) and at global route (103 endpoints, 115 buffers),
the same violation counts in every router iteration, and the same final
report of the ECO stage (``logs/7_eco.log``), before and after its repair::

   Slack slow setup WNS    -17.2 TNS     -138.8  hold WNS     17.1 TNS        0.0 ps
   Slack fast setup WNS    229.6 TNS        0.0  hold WNS    -17.0 TNS     -153.5 ps
   [INFO RSZ-0046] Found 49 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 79 hold buffers.
   ECO: lite_clk -24.4 ps short of clk at the slow corner, -21.1 ps at the fast corner
   ECO: lite_clk chain shortened by one buffer
   Insertion clk      slow registers  7592  min  361.7  mean  390.7  max  420.9 ps
   Insertion clk      fast registers  7592  min  205.9  mean  224.0  max  242.7 ps
   Insertion lite_clk slow registers    97  min  386.8  mean  391.8  max  397.8 ps
   Insertion lite_clk fast registers    97  min  227.5  mean  231.1  max  237.8 ps
   Slack slow setup WNS      6.7 TNS        0.0  hold WNS     23.2 TNS        0.0 ps
   Slack fast setup WNS    229.6 TNS        0.0  hold WNS      6.3 TNS        0.0 ps
   Cells 54267, area 7641.2 um2, SLVT 549 (1.0%)

Cells by kind
-------------

``scripts/count_cells.tcl`` (as ``make count-cells
CELLS_DB=build/rtu-eco/results/6_final.odb``, run at 1 thread) on the ECO
stage's database of each release. A hold buffer with loads of two kinds counts once,
under the first kind of this list that it drives:

===============================  ===============  ===========
Kind                             release-1.0.1    release-1.1
===============================  ===============  ===========
logic                            45,797           45,797
hold buffers                     12,500           3,166
of them driving scan inputs      5,015            1,225
driving another hold buffer      3,950            6
driving logic inputs             2,764            1,659
driving SRAM inputs              460              96
driving flop D                   311              180
hold buffer area (um2)           916.6            319.8
clock tree                       2,318            2,290
other repair                     2,335            2,344
port buffers                     364              364
scan enable tree                 306              306
total without taps and fill      63,620           54,267
===============================  ===============  ===========

Of the 3,166 hold buffers, 3,036 are HB4xp67_ASAP7_75t_R from the repair
after the tree, 115 BUFx2_ASAP7_75t_R from the repair at global route and 15
BUFx4_ASAP7_75t_SL, resized by the ECO. The HB cells routed with 0
violations, and sign-off's drc and lvs pass. ``make targets`` reads, at both
corners::

   PASS hold buffers           3166 of 54208 cells (limit 5000)

The scan chains keep their lengths: 15 chains of 506 or 507 ``clk`` flops
(chains 7 and 14 have 507) and chain 15 of 97 ``lite_clk`` flops, with 291
hops that cross a clock gate's group against 5,067 in release 1.0.1 and
26.2 mm of placed hop wire (``Scan:`` lines of the placement log).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` (rows in ``runs/signoff.csv``)::

   SIGNOFF PASS rtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/rtu.toml --release -j 8`` (once, out
``build/signoff-release``)::

   SIGNOFF PASS rtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock passed 3 of 3 items. The release run also compares the main figures
with ``runs/signoff.csv`` (record), which the first run had written.

==============================  ===============  ===============  ==========
Figure                          release-1.0.1    release-1.1      limit
==============================  ===============  ===============  ==========
setup, ``func``, SS / TT / FF   +2.3 / +125.1 /  +6.7 / +166.6 /  >= 0
(ps)                            +184.9           +229.2
setup, ``shift``, SS (ps)       +3,349.1         +3,327.8         >= 0
hold, both modes, SS / TT /     +11.2 / +8.5 /   +23.6 / +14.7 /  >= 0
FF (ps)                         +5.3             +6.3
port skew, ``func``, SS (ps)    33.6             28.0             44.45
port skew, ``shift``, SS (ps)   42.7             30.2             250
clock slew at TT (ps)           50.6             48.0             60
clock balance SS / FF (ps)      4.8 / 10.2       0.7 / 6.3        30
worst slew at SS (ps)           271              262              320
IR drop VDD / VSS               1.62% / 1.46%    1.67% / 1.48%    3%
SLVT share                      1.0% (623)       1.0% (549)       25%
timed endpoints                 41,435           41,435
wire length (um)                345,709          344,005
==============================  ===============  ===============  ==========

The clock balance is ``make targets``' figure, the difference between the
mean insertions of the ``clk`` and ``lite_clk`` flip-flops. The worst hold
path at FF is ``u_psum_deskew/meta_stage[17].data[4]`` into ``u_acc3``'s
address (+6.3 ps), the worst setup path at SS
``u_acc_pipeline/queue[3].head[0]`` to ``u_acc_drain/port[3].word_low[48]``
(+6.7 ps).

Area and power
--------------

Standard-cell area from sign-off's record (``cell_area_um2``), power at TT
over the sustained workload of the testbench on the locked limits, split by
sign-off's groups:

==============================  ===============  ===============  =========
Figure                          release-1.0.1    release-1.1      change
==============================  ===============  ===============  =========
standard-cell area (um2)        8,241.6          7,641.2          -7.3%
cells                           63,620           54,267           -14.7%
power at TT (mW)                63.26            62.37            -0.89
of it SRAM macros               38.15            38.14            -0.01
clock network                   7.92             7.74             -0.18
sequential                      6.93             7.04             +0.11
combinational                   10.26            9.45             -0.81
==============================  ===============  ===============  =========

Over the 32 copies on the die this is about 19,200 um2 of cells and
28.4 mW less (32 times the figures above, not a run of the die).

The sequential group grew by 0.11 mW. Sign-off's power file of each instance (``power/instances.tsv``)
puts it all in the flip-flops' switching power, the power of the nets they
drive: +0.118 mW over the same 7,689 flops, with their internal power
unchanged (-0.006 mW). The scan chains now run 26.2 mm of placed hop wire
against 15.8 mm with the chains of release 1.0.1 (run hold-tree), and each
hop switches with its flop in mode ``func``. The wire capacitance of those
nets was not summed, so this cause is likely but not measured.

Static drop on VDD is 1.67% (11.7 mV) at u_arrival1's SRAM clock buffer,
against 1.62% at u_sorted1's in release 1.0.1, both in the channel between
those two macros' columns. On VSS it is 1.48% (10.4 mV) at u_sorted1's
(1.46% at u_arrival1's before). Both pass the 3% limit
(``runs/drop-map.png``, drawn from this run's voltage files). From sign-off's
VDD voltage and power files of both runs: at the 52,320 instances that stand
at the same place in both, the voltage moved by -2.8 to +3.9 mV, 0.05 mV
higher on average. At u_arrival1's clock buffer it fell by 1.6 mV, although
the power of the cells within 15 um of it fell from 0.51 to 0.42 mW and that
of the channel between the two macro columns (x 50 to 70 um, y 0 to 90 um)
from 7.43 to 7.17 mW. The worst point moved 9 um west and lost 0.3 mV; why
that point lost voltage while the current around it fell was not found.

Own checks in the same ``make signoff``: XCHECK PASS, SCAN PASS (16 chains
shifted), STALLCHECK PASS, the floorplan check, the targets at both corners
(SLVT share, hold buffers, clock balance) and ``scan_en``::

   scan_en slow: 7929 SE pins; arrival from the clk edge latest 373.9 ps, earliest 204.6 ps
   scan_en slow: against the SDC's budget, setup slack 3327.8 ps, hold slack 116.3 ps
   scan_en slow: stable from 254.4 ps before to 247.2 ps after each rising edge of clk at the pin (period 5000 ps)
   scan_en fast: 7929 SE pins; arrival from the clk edge latest 241.7 ps, earliest 122.8 ps
   scan_en fast: against the SDC's budget, setup slack 3594.5 ps, hold slack 62.8 ps
   scan_en fast: stable from 166.1 ps before to 130.7 ps after each rising edge of clk at the pin (period 5000 ps)

Targets of this release
-----------------------

The release's own targets are in ``scripts/targets.tcl`` (hold buffers) and
in sign-off's checks (every other figure). The baseline is release 1.0.1's
figures above.

==========================================  ================  ============
Target                                      release-1.1       met
==========================================  ================  ============
at most 5,000 hold buffers, routed          3,166             yes
area and power reported, by sign-off group  tables above      yes
SIGNOFF PASS, both modes, every corner      28 / 29 passed    yes
port skew, clock slew, clock balance        tables above      yes, within
                                                              the limits
electrical, IR drop, outline, scan          tables above      yes, within
                                                              the limits
==========================================  ================  ============

"Held" means that each figure passes its limit. Setup, hold, port skew,
clock slew, clock balance and worst slew are also no worse than in release
1.0.1. The drop on VDD and VSS and the ``shift`` setup slack (by 21 ps of
3,349) are slightly worse.

Views
-----

``make views`` built the LEF, the SS and FF Liberty (each corner in a
session of its own), the netlist, the SPEF and the standalone SDC of both
modes from the released database. ``make views-readback`` read them back as
a macro in an empty top at SS and FF with 0 failures, and the GDS passed
sign-off's drc and lvs decks. Excerpt at SS::

   edge_tdata setup slack                              177.8        155.8      +22.1
   edge_tdata hold slack                                93.8         62.3      +31.4
   acc_tdata clock-to-output max slack                 185.1        255.0      -70.0
   clk insertion, model min and max           270.2 to 370.0        390.7
   clk arrival in rtu_func_ss.sdc                      390.7        390.7       +0.0
   lite_clk arrival in rtu_func_ss.sdc                 391.8        391.8       +0.0
   views readback SS: PASS (0 failures)

The standalone shift SDC carries the ``scan_en`` budget with the reference
register's arrival added (at SS, -max 1,417.8 ps and -min 363.5 ps against
the ideal ``clk`` edge).

Not done in this run
--------------------

* The SRAMs still hang on the register tree, and the 15 ps margin of the
  repairs was kept, so about 1,200 of the hold buffers stand on scan hops.
  No correlation by class of endpoint was taken on the routed design.
* The wire capacitance behind the 0.11 mW rise in sequential power was not
  summed, and the cause of the 0.3 mV rise in the worst VDD drop was not
  found.
* The FF parasitics equal the SS ones, because the extraction rules have one
  model.
