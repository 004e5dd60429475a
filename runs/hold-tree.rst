Hold buffers after the tree (run hold-tree)
===========================================

In run closure-1 about 12,300 of the 63,436 cells at global route were hold
buffers, and the routed design of release-1.0 kept 12,500. This run traced
them on the tree stage and changed the flow in three steps, each judged by
the repair after the tree (``flow/post_cts.tcl``) and counted by
``make count-cells``. Every step ran ``make cts`` from the same synthesis on
this machine, at 4 threads for the first and 3 for the others. The last one
was also taken through ``make grt``. Nothing was routed in detail.

The first stage reproduced run closure-1 exactly (7,258 endpoints under the
margin, ``Inserted 6100 hold buffers``). The repair's own count is not the
number of cells: the database held 10,800 cells named ``hold*``, all
BUFx2_ASAP7_75t_R, and 3,008 of them drove another hold buffer.

Causes
------

We took the hold buffers out of the tree-stage database again and listed
every endpoint under 15 ps with its launch and capture clocks, with and
without reconvergence pessimism removal (CRPR). The timer does remove it, so
at FF 7,202 endpoints were under 15 ps, against 11,345 with CRPR off.

* Scan hops. 5,092 of the endpoints were scan inputs fed straight from the
  previous flop's QN. The chains were cut into strips by location, so 5,067
  of the 7,673 hops went from one clock gate's subtree to another's. Such a
  hop keeps 5% OCV on the branches below the common point (7 ps at FF), and
  the clock-to-output of 30 ps minus the 5 ps hold time and 8 ps
  uncertainty leaves no room for that under a 15 ps margin. Hops inside one
  gate's subtree mostly passed.
* SRAM inputs. The SRAMs hang on the free-running register tree and their
  inputs come from gated flops, and the two trees part at the clk port, so
  these paths get no CRPR credit at all::

     0.00  303.13   clock reconvergence pessimism
    50.00  353.13   library hold time
          -57.28   slack (VIOLATED)

  Six of the ten SRAM clock buffers were also fed a buffer lower than meant,
  because the leaf balancing runs first and its delay buffers made new leaf
  nets next to them.
* Direct register paths. The skew chains, the array and the accumulator
  pipeline gave about 700 flop-to-flop endpoints with no logic. Few of them
  are negative (56 at FF). They sit at 9 to 13 ps, with a few ps of skew
  between their gates, and the 15 ps margin buffers them.
* Port inputs. About 200 endpoints start at input ports whose minimum input
  delay counts from the mean clock arrival, while their flops are clocked
  up to 30 ps (FF) later. They follow from the port budgets.
* Hold cells. The platform bars every ``*xp*`` cell to ease congestion, and
  with it the HB delay cells, so every hold buffer was a BUFx2 of 17 ps at
  FF and long delays took chains of them.

Changes
-------

* ``flow/scan_stitch.tcl`` orders each chain along the gates' register
  groups. The strips keep their 506 or 507 flops and their ends by the north
  edge, and 291 hops cross a gate, against 5,067. The scan hops are 26.2 mm
  long, against 15.8 mm, and the placed wire length grew 3.9%.
* ``flow/post_cts.tcl`` counts a register behind a balancing buffer from the
  builder's leaf above it, so each SRAM is fed from above the leaf it stands
  beside.
* ``flow/post_cts.tcl`` repairs setup first and then hold with the HB cells
  let in. The repair takes HB4xp67_ASAP7_75t_R (46 ps at FF, 94 ps at SS, for
  1.4 times the area of a BUFx2). Its pins have the outline of BUFx4's.

Results
-------

The first four columns are the tree stage and the last is global route of the
last design, all on estimated parasitics. Hold buffers are counted by name
and split by their loads, a buffer with loads of two kinds counting once.

===========================  ========  =========  =========  =========  ==========
Step                         closure-1 chains     SRAM feed  HB cells   HB cells,
                             (again)                                    global route
===========================  ========  =========  =========  =========  ==========
endpoints under the margin   7,258     3,087      2,828      2,828      103
hold buffers                 10,800    5,971      4,963      2,975      3,087
of them driving SI           5,038     1,193      1,184      1,181      1,225
driving another hold buffer  3,008     1,160      1,035      0          6
driving logic inputs         2,030     2,809      2,052      1,534      1,596
driving SRAM inputs          416       414        296        89         89
driving flop D               308       395        396        171        171
hold buffer area (um2)       787.3     435.3      361.8      303.6      311.7
cells without taps           61,880    57,042     56,034     54,046     54,186
cell area (um2)              8,107.2   7,752.9    7,679.4    7,621.2    7,632.4
setup WNS at SS (ps)         +10.0     +10.1      +10.1      +9.8       +9.3
hold WNS at FF (ps)          +11.2     +11.0      +11.7      +14.7      +14.6
===========================  ========  =========  =========  =========  ==========

The repair after the tree ends with ``RSZ-0064`` on a few endpoints whose
setup cannot take a 94 ps HB cell at SS, and with WNS +14.7 ps against its
15 ps margin. Global route had no overflow (M5 14.5%, M6 9.8% and M7 6.1%
used) and its repair added 115 BUFx2 cells. At the tree stage the clk
arrivals spread from 436.8 to 492.0 ps at SS (437.0 to 475.9 before), and
the port registers stayed within 26.7 ps of the mean at SS (22.9 before).
``make scan-sim``, ``make check-floorplan`` and both self-tests passed on
the new chains.

The margins stayed as they were. The 15 ps at global route comes from the
correlation of run first-pass, and after the tree's repair at 15 ps the
repair at global route found only 103 endpoints under it, so the tree-stage
margin does not add buffers that global route would not. The correlation
measured the 200 worst endpoints, whose clocks part high in the tree. Most
of the remaining hold cells are on scan hops and register paths inside one
gate's subtree or between neighbouring gates, where the clock moves of
routing largely cancel. Whether those need the full 15 ps needs a routed
run and the correlation taken by class of endpoint.

Not done
--------

* No detailed route, ECO or sign-off ran, so the routed count, the routed
  hold and setup, clock slew at TT, port skew and the clk to lite_clk
  balance after routing were not measured.
* The HB cells' pins were compared with BUFx4's in the LEF, not routed.
* The SRAMs still sit on the register tree, clocked after the flops that
  feed them. Before repair they keep 618 endpoints under the margin at FF,
  most of them from the load flops into u_weight and u_feature and from the
  write queues into u_acc2 and u_acc3.
