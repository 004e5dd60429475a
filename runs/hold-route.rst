Hold buffers after routing (run hold-route)
===========================================

Run hold-tree (``runs/hold-tree.rst``) changed the chain order, the SRAM
clock feed and the hold cells, and judged them at the tree stage and at
global route. This run took the same design through detailed route, the ECO
stage and sign-off, to see whether the count holds after routing and whether
every figure of release 1.0.1 holds with it.

The run used the build folder of run hold-tree: its global route (stages at
3 and 4 threads) was routed at 10 threads, the ECO at 10, while the release
run shared the machine. The flow inputs are those of commit 152d121, where
``make -n eco`` ran nothing. ``make signoff`` (no ``--record``) then ran at
14 threads. It is not a release run: the release of these changes still
needs a clean checkout.

Route and ECO
-------------

Detailed route reached 0 violations in ten iterations (19,126, 2,715,
1,759, 75, 11, 9, 9, 1, 1, 0), and the ECO's route went 2,065, 317, 9, 0.
Final report of the ECO stage (``logs/7_eco.log``), before and after its
repair::

   Slack slow setup WNS    -17.2 TNS     -138.8  hold WNS     17.1 TNS        0.0 ps
   Slack fast setup WNS    229.6 TNS        0.0  hold WNS    -17.0 TNS     -153.5 ps
   [INFO RSZ-0046] Found 49 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 79 hold buffers.
   Insertion clk      slow registers  7592  min  361.7  mean  390.7  max  420.9 ps
   Insertion lite_clk slow registers    97  min  386.8  mean  391.8  max  397.8 ps
   Slack slow setup WNS      6.7 TNS        0.0  hold WNS     23.2 TNS        0.0 ps
   Slack fast setup WNS    229.6 TNS        0.0  hold WNS      6.3 TNS        0.0 ps
   Cells 54267, area 7641.2 um2, SLVT 549 (1.0%)

After routing, lite_clk reached its registers 24 ps after clk at SS (414.4
against 390.0 ps), because its delay chain was set for the old tree. The ECO
took a chain buffer out, as in run closure-2, and left 1.1 ps.

Cells by kind
-------------

``make count-cells`` on the ECO stage's database of each run:

===============================  ===============  ==========
Kind                             release-1.0.1    hold-route
===============================  ===============  ==========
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
===============================  ===============  ==========

Of the 3,166 hold buffers, 3,036 are HB4xp67_ASAP7_75t_R from the repair
after the tree, 115 BUFx2_ASAP7_75t_R from the repair at global route and 15
BUFx4_ASAP7_75t_SL, resized by the ECO. The HB cells routed without a
violation, and sign-off's drc and lvs pass. The target check reads::

   PASS hold buffers           3166 of 54208 cells (limit 5000)

Against release 1.0.1
---------------------

Sign-off (``make signoff`` on this run, figures from its report)::

   SIGNOFF FAIL rtu (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   fail cell_area_um2: 7641.2, recorded as 8241.6 (within 165)

Record fails because ``runs/signoff.csv`` holds the figures of release
1.0.1, and the cell area moved by 7.3%. Every other check passes, lock
among them.

==============================  ===============  ==========  ==============
Figure                          release-1.0.1    hold-route  limit
==============================  ===============  ==========  ==============
setup at SS, func (ps)          +2.3             +6.7        >= 0
hold at SS / TT / FF (ps)       +11.2 / +8.5 /   +23.6 /     >= 0
                                +5.3             +14.7 /
                                                 +6.3
port skew, func, SS (ps)        33.6             28.0        44.45
clock slew at TT (ps)           50.6             48.0        60
clock balance SS / FF (ps)      4.8 / 10.2       0.7 / 6.3   30
worst slew at SS (ps)           271              262         320
IR drop VDD / VSS               1.62% / 1.46%    1.67% /     3%
                                                 1.48%
standard-cell area (um2)        8,241.6          7,641.2
cells                           63,620           54,267      about 50,000
power at TT (mW)                63.26            62.37
of it SRAM macros               38.15            38.14
clock network                   7.92             7.74
sequential                      6.93             7.04
combinational                   10.26            9.45
==============================  ===============  ==========  ==============

``make signoff``'s own checks passed: XCHECK, SCAN (16 chains shifted),
STALLCHECK, the floorplan check, the targets (SLVT 1.0%, the hold buffers,
the clock balance) and ``scan_en`` at SS and FF (stable from 166 ps before
to 131 ps after the edge at FF).

Not done
--------

* The run is not a release run: it reused the build folder of run
  hold-tree, its stages ran at several thread counts beside other runs, and
  sign-off did not record its figures.
* The drop on VDD rose from 1.62% to 1.67%. It passes the 3% limit, but it
  does not hold the figure of release 1.0.1 exactly.
* The SRAMs still hang on the register tree, and the 15 ps margin of the
  repairs was kept, so about 1,200 of the hold buffers stand on scan hops
  inside one gate's subtree.
* Views were not built from this run.
