Closure run 1 (run closure-1)
=============================

Run ``first-pass`` ended SIGNOFF FAIL on slack, clocks, electrical and ir.
This run carries every fix that could be judged before routing: the power
grid derived in ``doc/plan.rst`` (Power grid, ``runs/power-grid.rst``), the
leaf balancing of the clock tree (Clock tree), the SRAM clocks one level up
the tree, a lite_clk chain of the tree's own buffers chosen on the gaps
expected after routing, repeaters on the trunk of ``scan_en``, slew and
capacitance margins of 20%, repair margins from ``runs/rc-correlation.rst``,
and an ECO stage that routes only what it changes (``runs/eco-route.rst``).
It was made in ``build/rtu-next`` at 8 threads (14 for detailed routing)
from commit 177c178, and moved to ``build/rtu`` for the ECO and sign-off.

Placement and clock tree
------------------------

Placement with the new grid read WNS -9.4 ps with ideal clocks, and the
placement and floorplan checks and ``signoff run --early`` passed.

The builder's tree on this placement spread the ``clk`` arrivals over 74 ps
at SS. The leaf balancing delayed 265 leaves in its first round and 12 in
its second::

   Clock balance: clk built, 7592 registers, min 400.1 median 447.1 max 474.5 ps
   Clock balance: clk round 0, 265 leaves delayed, min 428.8 median 451.2 max 474.7 ps
   Clock balance: clk round 1, 12 leaves delayed, min 437.0 median 451.4 max 474.7 ps

The lite_clk chain was trimmed from 13 to 12 buffers on the gaps expected
after routing::

   Clock tree: lite_clk -16.3 ps short of clk at the slow corner, -23.2 ps at the fast corner, as routed
   Clock tree: lite_clk 7.1 ps short of clk at the slow corner, -9.2 ps at the fast corner, as routed

======================================  ================  ================
After the tree, estimated (ps)          first-pass        closure-1
======================================  ================  ================
clk arrivals at SS, min to max          345.6 to 436.3    437.0 to 475.9
clk arrivals at FF, min to max          210.6 to 287.3    237.5 to 268.2
hold WNS before repair, SS / FF         -89.8 / -83.5     -74.3 / -57.3
hold TNS before repair, SS / FF         -42,480 / -62,948 -25,013 / -33,398
endpoints under the hold margin         6,941 (15 ps)     7,258 (15 ps)
======================================  ================  ================

A first tree stage with a hold margin of 20 ps (row closure-1-cts-hold20)
found 9,333 endpoints under the margin and inserted 7,125 hold buffers. It
was stopped and the stage run again at 15 ps.

The builder's arrivals are about 60 ps later at SS than in run first-pass
(447 against 386 ps median) and 14 ps later at FF, on the same settings. The
cause was not found; the spread, not the mean, sets the skew.

Global route
------------

No overflow. The grid left M6 and M7 at 8.8% and 5.0% use::

   M5              585876         81032           13.83%             0 /  0 /  0
   M6              431840         38105            8.82%             0 /  0 /  0
   M7              505658         25096            4.96%             0 /  0 /  0

Repair at global route met setup at SS (WNS +9.5 ps against the 10 ps
margin) and left one hold endpoint at -1.3 ps at FF. Cells by kind, from
the instance names:

===================  ==================  ==================
Kind                 first-pass, routed  closure-1, global
                                         route
===================  ==================  ==================
logic                45,797              45,797
hold buffers         13,921              12,317
clock tree           2,061               2,319
scan enable tree     293                 306
port buffers         364                 364
other repair         2,342               2,333
total                64,778              63,436
===================  ==================  ==================

The 12,317 hold buffers drive 5,200 scan inputs (SI), 3,880 other hold
buffers, 4,329 logic inputs, 602 SRAM inputs and 309 flop D inputs. The
scan chain hops from a flop's output to the next scan input carry no logic,
so most of them take a buffer or two at a hold margin of 15 ps.

Detailed route
--------------

Detailed routing at 14 threads took 2 h 46 min (27.9 GB peak) and reached
no violations after eight iterations (20,334, 2,912, 1,891, 110, 25, 10, 10
and 0), against 2 h 37 min for run first-pass. The final report on the
extracted design read:

.. code-block:: text

   Insertion clk      slow registers  7592  min  362.7  mean  386.0  max  428.6 ps
   Insertion clk      fast registers  7592  min  205.9  mean  220.7  max  262.5 ps
   Insertion lite_clk slow registers    97  min  410.3  mean  415.3  max  420.7 ps
   Insertion lite_clk fast registers    97  min  241.4  mean  245.3  max  251.6 ps
   Slack slow setup WNS    -10.5 TNS      -22.1  hold WNS     11.2 TNS        0.0 ps
   Slack fast setup WNS    222.8 TNS        0.0  hold WNS    -18.0 TNS     -377.4 ps

The ``clk`` tree came out 81 ps faster at SS than its estimate at global
route (466.6 ps), where run first-pass moved by 47 ps, while ``lite_clk`` moved
by 14 ps. The lite_clk chain, chosen on the first pass's correlation,
therefore left ``lite_clk`` 29.3 ps after ``clk`` at SS and 24.6 ps at FF,
inside the 30 ps target but not centred on it. The spread of ``clk`` at SS
is 66 ps routed against 46 ps at global route and 91 ps routed in run
first-pass. Where the extra 20 ps come from was not analysed.

ECO round
---------

The ECO stage ran on the routed design (``make eco`` at 10 threads, from
22:58), reading the design's own SPEF. Its repair found 4 setup and 90 hold
endpoints, resized 4 cells and inserted 156 hold buffers, found no register
with a slow clock edge from a long wire, and took one buffer out of the
lite_clk chain::

   ECO: lite_clk -29.3 ps short of clk at the slow corner, -24.5 ps at the fast corner
   ECO: lite_clk chain shortened by one buffer
   ECO: 328 nets to route again

Pin access took 5 min. The first iteration of the detailed route took
51 min at 10 threads (part of it beside ``make ci`` at 3 threads) and left
1,993 violations around the 328 nets; the second iteration had done 20% after
10 min. The router visits the whole die in every iteration, whatever it has
to route, so the round would have needed about another hour. It was stopped
at 00:14 to leave the session time for sign-off, and sign-off read the final
stage's results. The ECO's repair is therefore not in the signed design.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on the final stage's design ended
SIGNOFF FAIL::

   SIGNOFF FAIL rtu (not signed off): 24 passed; failed: power, ir, clocks; open: slack

* slack: setup -10.5 ps at 4 of 16,566 endpoints at SS; hold -18.0 ps at FF
  (43 endpoints in func, CSR read data fed from the event counters; 11 in
  shift, SRAM write data) and -4.9 ps at TT (6). Listed.
* clocks: every item passed except the two pending rows of run first-pass
  (port skew and clock slew), under which nothing failed any more. The rows
  were removed after the run, and the electrical row likewise.
* power and ir stopped at once::

     error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero

  The locked limits give the 256x32 macro 0 mW on top of its Liberty power.
  The same command ran ``--only power,ir`` on the same design from a scratch
  configuration that gives it 0.001 mW instead (out of the repository):
  power 63.3 mW at TT, drop 1.63% on VDD and 1.46% on VSS against 3%, each
  item passing apart from the two IR rows of run first-pass. Both checks
  stay listed with a ``tool:`` reason.

The project's own checks passed: XCHECK PASS, SCAN PASS, STALLCHECK PASS,
and ``make targets`` (SLVT 1.0%; clock balance 29.2 ps at SS and 24.8 ps at
FF against 30 ps; floorplan check passed).

=====================================  ====================  ====================
Figure                                 first-pass            closure-1
=====================================  ====================  ====================
setup WNS at SS                        -12.8 ps (1 endpoint) -10.5 ps (4)
hold WNS at FF                         -6.9 ps (10 + 5)      -18.0 ps (43 + 11)
clk spread at SS, routed               310 to 407 ps         363 to 429 ps
lite_clk after clk, SS / FF            38 / 2 ps             29.3 / 24.6 ps
port skew                              45.6 ps (fail)        pass
clock slew                             122 ps at TT (fail)   pass
electrical slew                        up to 359 ps (fail)   pass
IR drop, VDD / VSS                     5.83 / 9.89%          1.63 / 1.46% (stand-in)
power at TT                            86.8 mW               63.3 mW (stand-in)
cells, of them hold buffers            64,778 / 13,921       63,436 / 12,317
=====================================  ====================  ====================

Not done in this run: the ECO round to its end, so the hold and setup misses
that it repaired stay in the signed design; a lite_clk chain set closer to
the middle of its window (the routed clk tree moved by 81 ps from its global
route estimate, against 47 ps in the correlation run); the hold buffers on
scan chain hops. ``buffer_slow_clock_nets`` in ``flow/clock_balance.tcl``
added nothing, because after the builder's tree no clock gate drives
registers directly, and it reads the slew in the wrong unit; the ECO's own
check of clock-pin slew took its place.
