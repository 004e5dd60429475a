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
