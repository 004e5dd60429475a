Hold slack by class of endpoint (run hold-by-class)
===================================================

The flow repairs hold at 15 ps after the tree and at global route, from the
correlation of run first-pass (``runs/rc-correlation.rst``), which measured
the 200 worst routed endpoints. Those are paths whose clocks part high in
the tree. This run takes the same comparison over every hold endpoint of
release 1.1, split by class, to see where the 15 ps margin is needed.

Method
------

``scripts/hold_by_class.tcl`` reads one database at the fast corner alone,
with the committed SDC and ``::clock_tree_built`` set, and writes the worst
hold path of every endpoint: its slack, its class (scan input, flop D, SRAM
input, clock-gate enable, output port, or launched at an input port), where
the launch and capture clock pins part, and how many hold buffers drive the
endpoint directly. The relations are ``leaf`` (both clock pins on the same
clock net), ``gate`` (different nets below the same clock gate), ``free``
(different nets, neither behind a gate) and ``apart`` (the rest, such as a
gated flop into an SRAM on the register tree). It ran on the global route
stage with the flow's estimate (the platform's layer values, ``set_wire_rc
-clock -layer M5``, ``estimate_parasitics -global_routing``) and on the
routed design before the ECO with its extracted SPEF, both of run
release-1.1 (commit 69e5fb5), at one thread, as ``make hold-by-class`` does
(about 30 s each). ``scripts/hold_by_class.py`` joins the two files by
endpoint. Both held the same 16,753 hold endpoints, since detailed routing
adds no cells.

``make hold-by-class-selftest`` shows both parts failing: the comparison on
a file with an unparsed line (``tests/cases/hold_by_class_unparsed.txt``)
and the Tcl on a file that is not a database. Both exit with code 2.

Result
------

d is the routed slack minus the estimated one; ``held`` counts endpoints
driven by a hold buffer in the routed design (ps)::

   class   relation      n  held  est med  rt med  d mean   d p5  d min  rt<0  rt<15
   d       apart      6666    26     52.3    51.2    -0.0   -7.0  -37.3    11    125
   d       free        127     2     45.3    42.8    -2.1  -10.2  -18.4     0      0
   d       gate        120     0     25.4    24.4    -1.0   -2.3   -3.0     0      0
   d       leaf        579     1     41.1    39.4    -1.7   -3.1  -11.0     0      0
   gate    apart        54     0    104.4    99.1    -4.5  -10.0  -18.4     0      0
   gate    free        178     0    142.5   152.0     8.8    1.0   -4.8     0      0
   output  -           187     0     54.8    51.1    -3.9   -8.9  -24.2     0      0
   port    -           221   151     46.4    48.5     0.5   -8.5  -29.4     0      2
   scan    apart       269   185     45.2    45.2    -0.5   -7.9  -16.1     0      8
   scan    free        105    54     36.5    36.3    -1.4   -5.2   -6.7     0      3
   scan    gate       1923   923     34.2    34.5    -0.8   -2.9  -13.4     0     40
   scan    leaf       5376    54     18.6    18.0    -0.6   -1.6   -9.8     0     65
   sram    apart       900    76     47.4    38.4    -9.1  -16.7  -28.1     7     85
   sram    free         48    13     54.1    47.3    -4.1  -12.8  -14.0     0      1

* Scan hops between two leaf nets of one gate (1,923, of which 923 are
  driven by a hold buffer) lose 0.8 ps on average in routing and 2.9 ps at
  the 5th percentile. Hops on one leaf net lose 0.6 and 1.6 ps. For these
  classes the 15 ps margin is five times the 5th percentile of the move.
* SRAM inputs lose 9.1 ps on average and 16.7 ps at the 5th percentile,
  more than the margin: seven end below 0 after routing and are left to the
  ECO stage, with the eleven flop D endpoints of class ``apart``.
* Flop D paths across gates (6,666) keep their median, but their tail
  reaches -37 ps.

So the margin is too large where launch and capture share a gate and too
small on the SRAM inputs. A margin by class, about 5 ps on scan hops below
one gate and 15 ps or more elsewhere, would follow the correlation. The
flow's repair takes one hold margin for every endpoint.

A lower margin (run margin-8)
-----------------------------

The flow's repair takes one hold margin for every endpoint, so a margin by
class needs work in the flow. As a first measure, a clone of commit 1853bac
with the one line ``export HOLD_SLACK_MARGIN = 8`` in ``flow/config.mk``
(15 there) ran ``make grt`` in a build folder of its own at 6 threads,
beside the continuous-integration run. ``make count-cells`` on its
databases, against release-1.1's:

===============================  ==============  ==============
Figure                           release-1.1     margin-8
                                 (15 ps)         (8 ps)
===============================  ==============  ==============
endpoints under the margin,      2,828           1,310
after the tree
hold buffers after the tree      2,975           1,524
of them driving scan inputs      1,181           181
driving logic inputs             1,534           1,184
driving SRAM inputs              89              71
driving flop D                   171             88
repair at global route           103 endpoints,  159 endpoints,
                                 115 buffers     357 buffers
hold buffers at global route     3,087           1,877
hold WNS at FF, global route     +14.6 ps        +5.4 ps
setup WNS at SS, global route    +9.3 ps         +7.6 ps
global route overflow            0               0
===============================  ==============  ==============

The scan inputs lose 1,000 of their 1,181 buffers, as the correlation
above leads one to expect. The SRAM inputs and the flop D paths across
gates, whose slack moves most in routing, are then left closer to 0 before
the ECO stage.

The same clone then ran ``make eco`` (detailed route at 14 threads, alone on
the machine; violations 18,662, 2,580, 1,798, 81, ..., 0). Final report of
the ECO stage (``logs/7_eco.log``), before and after its repair::

   Slack slow setup WNS      4.1 TNS        0.0  hold WNS      2.5 TNS        0.0 ps
   Slack fast setup WNS    226.3 TNS        0.0  hold WNS    -24.8 TNS     -745.7 ps
   [INFO RSZ-0046] Found 153 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 257 hold buffers.
   ECO: 523 nets to route again
   Slack slow setup WNS     -8.5 TNS      -12.8  hold WNS     20.5 TNS        0.0 ps
   Slack fast setup WNS    193.5 TNS        0.0  hold WNS      4.1 TNS        0.0 ps
   Cells 53234, area 7528.3 um2, SLVT 565 (1.1%)

===============================  ==============  ==============
Figure, routed after the ECO     release-1.1     margin-8
===============================  ==============  ==============
hold buffers                     3,166           2,134
of them driving scan inputs      1,225           209
driving logic inputs             1,659           1,683
driving flop D                   180             119
driving SRAM inputs              96              94
cells (final report)             54,267          53,234
area (um2, final report)         7,641.2         7,528.3
setup WNS at SS (ps)             +6.7            -8.5
hold WNS at FF (ps)              +6.3            +4.1
===============================  ==============  ==============

With the lower margin, routing left 153 endpoints under the ECO's 6 ps
(49 in release-1.1) and the routed hold WNS at FF fell to -24.8 ps. The
ECO's 257 hold buffers and the 523 nets it routed again then broke setup at
SS by 8.5 ps, which the ECO's single round does not repair again. The run
does not sign off, and sign-off was not run on it. The 1,000 buffers saved
on scan inputs are the gain that a margin by class could keep while the
other endpoints keep 15 ps.

Not done
--------

* The slack before the repair was not kept, so the count of hold buffers
  that a margin by class would save was measured only for a lower margin on
  every endpoint (margin-8).
* Run margin-8 misses setup at SS by 8.5 ps after the ECO. The failing
  paths were not read, and sign-off was not run on it.
