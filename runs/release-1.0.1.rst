Release 1.0.1 (run release-1.0.1)
=================================

Release 1.0.1 signs off the design of release 1.0 on the corrected locked
limits and times ``scan_en`` in mode ``shift``. The RTL and the layout are
unchanged: the flow reads only ``constraints/func.sdc``, and no stage's
inputs changed.

The release run is ``make signoff`` and ``make views`` from a clean clone of
this repository in a build folder of its own, beside the locked folder so
that sign-off's lock check runs, started at the beginning of a working
session (2026-12-22, 19:51 UTC). The clone started at commit 30b5e9b (the
corrected limits) and ran synthesis to the ECO stage (19:51 to 22:06). It
was then moved to commit 94fea70, which changes the shift SDC, the sign-off
configuration and the project's own reports, none of them an input of a
flow stage, so ``make -n eco`` ran nothing. ``make signoff
SIGNOFF_ARGS=--record``, ``make views``, ``signoff run signoff/rtu.toml
--release`` and ``make views-readback`` then ran from 94fea70 (22:51 to
23:25).

Times and the route
-------------------

==========================  ==========  =====================================
stage                       time        note
==========================  ==========  =====================================
synthesis to global route   22 min      8 threads
detailed route              60 min      14 threads; violations 20,334, 2,912,
                                        1,891, 110, 25, 10, 10, 0
final report and GDS        4 min
ECO                         37 min      route 2,153, 355, 4, 1, 1, 0
sign-off and own checks     18 min      sign-off at 8 threads, beside the
                                        views and a placement study
views, readback             22 min      beside sign-off
==========================  ==========  =====================================

Every stage gave the figures of run release-1.0, cell for cell (final report
of the ECO stage, ``logs/7_eco.log``)::

   Insertion clk      slow registers  7592  min  363.0  mean  386.4  max  429.1 ps
   Insertion clk      fast registers  7592  min  206.7  mean  221.0  max  262.9 ps
   Insertion lite_clk slow registers    97  min  387.8  mean  392.7  max  398.4 ps
   Insertion lite_clk fast registers    97  min  227.9  mean  231.7  max  238.2 ps
   Slack slow setup WNS      2.3 TNS        0.0  hold WNS     11.2 TNS        0.0 ps
   Slack fast setup WNS    184.7 TNS        0.0  hold WNS      5.3 TNS        0.0 ps
   Cells 63620, area 8241.6 um2, SLVT 623 (1.0%)

Scan enable in shift
--------------------

Before this release both modes held ``scan_en`` by case analysis. Mode
``shift`` now gives it an input delay of 0 to 1,000 ps against the mean
``clk`` arrival at the registers, the budget of the scan inputs, and
``signoff/rtu.toml`` holds the SDC to it (``input_ns = [0.0, 1.0]``). Mode
``func`` keeps it low. The new constraints were first tried on the routed
database of this run at commit 30b5e9b, with ``signoff run --only timing``
and an output folder of its own: all eight timing checks passed, with the
figures below.

With ``scan_en`` free, shift times the scan paths, the functional paths
and ``scan_en`` at the 7,929 SE pins of the scan flops and clock gates.
Every one of those registers now sits on a port path, so the port skew of
mode ``shift`` is taken over 7,592 ``clk`` registers (42.7 ps at SS against
the 250 ps that 5% of the shift period allows). The skew of the 333 port
registers of mode ``func`` is unchanged at 33.6 ps against 44.45 ps.

``make scan-en-timing`` (``scripts/scan_en_timing.tcl`` on the ECO stage's
database and SPEF, once a corner)::

   scan_en slow: 7929 SE pins; arrival from the clk edge latest 373.6 ps, earliest 203.6 ps
   scan_en slow: against the SDC's budget, setup slack 3349.1 ps, hold slack 108.0 ps
   scan_en slow: stable from 237.7 ps before to 251.6 ps after each rising edge of clk at the pin (period 5000 ps)
   scan_en fast: 7929 SE pins; arrival from the clk edge latest 245.4 ps, earliest 123.1 ps
   scan_en fast: against the SDC's budget, setup slack 3606.1 ps, hold slack 62.2 ps
   scan_en fast: stable from 158.1 ps before to 142.0 ps after each rising edge of clk at the pin (period 5000 ps)

On ``tests/cases/scan_en_held.sdc``, the shift SDC with ``scan_en`` held
high again, the script fails as it must::

   FAIL scan_en slow: 7929 of 7929 SE pins have no timed path from scan_en, first arrival_upper$_DFF_P_/SE

The script was first run without marking the tree as built before the SDC
was read. The sign-off helper then counted the budget from the ideal edge at
the pin, and the script read a hold slack of -251.6 ps at SS against the
budget where sign-off read none. It now sets ``::clock_tree_built`` first,
as sign-off does.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` (rows in ``runs/signoff.csv``)::

   SIGNOFF PASS rtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/rtu.toml --release`` (once, out
``build/signoff-release``)::

   SIGNOFF PASS rtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run also compares the main figures with ``runs/signoff.csv``
(record), which the first run had written.

==============================  ========  ========  ========
Slack (ps), both modes          SS        TT        FF
==============================  ========  ========  ========
setup, ``func``                 +2.3      +125.1    +184.9
setup, ``shift``                +3,349.1  +3,516.1  +3,606.1
hold, ``func`` and ``shift``    +11.2     +8.5      +5.3
==============================  ========  ========  ========

Port skew 33.6 ps at SS in ``func`` against 44.45, clock slew 50.6 ps at TT
against 60, worst slew 271 ps against 320, no pin over a capacitance limit.
Lock passed 3 of 3 items. Sign-off counted 41,435 timed endpoints and one
exception (the case analysis of ``func``), against 33,496 and two in run
release-1.0, when ``shift`` held ``scan_en`` too. Drc and lvs pass with 0 router violations.

Power at TT over the sustained workload, on the locked limits: 63.26 mW
(SRAM macros 38.15 mW, clock network 7.92 mW, sequential 6.93 mW,
combinational 10.26 mW). The 256x128 macros count their Liberty power and
the locked 1.0 mW, the 256x32 macros their Liberty power alone. Static drop
1.62% (11.4 mV) on VDD at u_sorted1's SRAM clock buffer and 1.46% (10.2 mV)
on VSS at u_arrival1's, against 3% (``runs/drop-map.png``, drawn from this
run's voltage files). ``runs/layout.png`` is the released database.

Own checks in the same ``make signoff``: XCHECK PASS, SCAN PASS, STALLCHECK
PASS, targets: SLVT 1.0% (623 of 63,561), clock balance 4.8 ps at SS and
10.2 ps at FF against 30 ps, floorplan check passed, ``scan_en`` timed at
SS and FF.

Views
-----

``make views`` built the LEF, the SS and FF Liberty (each corner in a session
of its own), the netlist, the SPEF and the standalone SDC of both modes from
the released database. ``make views-readback`` read them back as a macro in
an empty top at SS and FF with 0 failures, and the GDS passed sign-off's drc
and lvs decks. The standalone shift SDC carries the ``scan_en`` budget with
the reference register's arrival added (at SS, -max 1,413.3 ps and -min
359.6 ps against the ideal ``clk`` edge).

Not done in this run
--------------------

* The comment in ``flow/views.tcl`` (Standalone SDC) gave ``scan_en`` held
  at 1 in shift as a reason to take the functional mode's arrivals for both
  modes. The reason was out of date and the comment was corrected after the
  release (comment only); the choice stands, since the trees are the same.
* The hold buffers (about 12,500) were not reduced.
