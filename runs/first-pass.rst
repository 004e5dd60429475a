First full pass
===============

The frozen RTL (a82525f) taken through every stage with ``make signoff`` at
commit 7ff7a30 and later (the stage inputs of placement to global route did
not change after 7ff7a30): the SRAMs on a 2.16 um y grid so that their pins
lie on M4 tracks, the scan enable buffer tree, and timing repair at global
route. Figures below are copied from the stage logs in ``build/rtu/logs``;
slack before detailed routing uses estimated parasitics.

Placement
---------

``make place``: global placement with scan stitched after it. The floorplan
check passed (utilization 56.32% over the core, die aspect 1.096, 15 chains
of 506 or 507 ``clk`` flops and one of 97 ``lite_clk`` flops). The scan
enable tree has 256 BUFx4f, 32 BUFx6f and 4 BUFx12f buffers under the port
buffer. Setup at the slow corner with ideal clocks: WNS +9.45 ps, TNS 0
(``3_3_check_place.log``).

Clock tree
----------

=============================== =================== ===================
figure                          after the tree      global route
=============================== =================== ===================
clk insertion, slow             346 / 386 / 436 ps  357 / 398 / 454 ps
clk insertion, fast             211 / 236 / 287 ps  219 / 245 / 304 ps
lite_clk insertion, slow        396 / 401 / 405 ps  408 / 413 / 415 ps
lite_clk insertion, fast        219 / 222 / 229 ps  225 / 228 / 233 ps
setup WNS / TNS, slow           -0.7 / -1.0 ps      -1.0 / -1.2 ps
hold WNS, slow / fast           -25.6 / -32.9 ps    +26.4 / +14.9 ps
=============================== =================== ===================

Insertion is min / mean / max over the registers. ``lite_clk`` was 14 ps
late of ``clk`` at the slow corner and 14 ps early at the fast corner after
13 delay buffers. Before repair the tree stage read setup -64.4 ps and hold
-89.8 ps (slow) and -83.5 ps (fast); repair inserted 2,945 hold buffers and
left a few scan inputs with hold misses (RSZ-0064): the worst,
``u_acc_pipeline/r_valid$_SDFF_PP0_/SI``, is fed by the ``stall`` flop,
whose output also drives critical enable logic, so a buffer at the driver
would cost setup.

Global route
------------

No overflow on M2 to M7 (usage M2 29.5%, M3 32.5%, M4 11.5%, M5 13.1%, M6
7.7%, M7 4.1%). Repair on the global route's parasitics (458 s) inserted 41
buffers and resized 243 cells for setup, and 429 hold buffers, which cleared
the hold misses that the tree stage had left. 64,778 cells, 8,308.2 um2
without the SRAMs, 631 SLVT cells (1.0%).

Detailed route
--------------

``make route`` with 14 threads (``ROUTE_CORES``), from the global route
above. Every SRAM pin was reached. Violations after each iteration::

   18,087  2,330  1,790  52  15  13  13  0

The stage took 9,417 s with a peak of 26 GB. After fill, the final report
(``6_report.log``, extracted parasitics read for each corner on its own):

=============================== ========================================
figure                          routed
=============================== ========================================
clk insertion, slow             310 / 352 / 407 ps
clk insertion, fast             190 / 216 / 270 ps
lite_clk insertion, slow        385 / 390 / 396 ps
lite_clk insertion, fast        214 / 218 / 224 ps
setup WNS / TNS, slow           -12.8 / -12.8 ps, one endpoint:
                                ``u_acc_drain/port[2].u_high_gate/u_icg/ENA``
hold WNS / TNS, slow            -3.4 / -11.2 ps
hold WNS / TNS, fast            -6.9 / -19.5 ps
=============================== ========================================

Clock insertion fell by about 45 ps at the slow corner from the global
route's estimate, and ``lite_clk`` now stands 38 ps after the mean of
``clk`` at the slow corner and 2 ps at the fast corner.

ECO
---

The first ECO round (``make eco``) repaired the one setup endpoint (+1.1 ps
after one resize) and, with the flow's hold margin of 15 ps, inserted about
650 hold buffers, most at the SRAM data pins; its incremental global route
then stopped with congestion (GRT-0116) and no database was written. The
ECO's hold margin is now 5 ps.

The second round, at 5 ps, repaired the setup endpoint and 28 hold
endpoints with 43 buffers, and its incremental global route passed with 91
nets to route again. Its detailed route then found 679,651 violations
halfway through the first iteration and was stopped. The routed design it
started from has wires on 65,217 of its 65,313 signal nets, and the router's
region query (71,038 M2 shapes) equals that of the first detailed route, so
it counts fixed shapes only and says nothing about the existing wires. The
cause was not found. Sign-off therefore reads
the routed design of the final stage, with its setup and hold misses.

Sign-off
--------

``make signoff SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` at commit 5c28431,
on the final stage's results, took about 19 minutes for
``signoff run``. Verdict: SIGNOFF FAIL; 22 checks passed (among them lock,
design, bench, coverage, mutants, gatesim, equiv, rtl, crossings,
placement, grid, routing, power, drc, lvs, sdc, constrained, exceptions),
and these failed::

   FAIL  structure    2 constant outputs (csr_bresp[0], csr_rresp[0]) and
                      40 unread inputs (csr addresses 1:0, csr_wdata 31:10,
                      csr_wstrb 3:2, edge_tdata 31:20), not listed
   FAIL  slack        setup/func/SS -12.8 ps, 1 endpoint; hold/func/SS -3.4 ps,
                      7; hold/func/TT -3.4 ps, 1; hold/func/FF -6.9 ps, 10;
                      hold/shift/FF -6.9 ps, 5
   FAIL  clocks       port_skew/func/*/clk 45.6 ps at SS against 44.45 ps
                      (u_edge_ingest/tlast_missing); slew at TT 122 ps against
                      60 ps (u_csr/sticky[3])
   FAIL  electrical   slew: 9 pins at SS, 1 at TT, 11 at FF, worst 359 ps
                      against 320 ps (u_acc_pipeline/place7644/A)
   FAIL  ir           drop/VSS 9.89% (69.2 mV at u_sorted1/u_ram),
                      drop/VDD 5.83% (40.8 mV at (56.6, 63.5) um)
   OPEN  goals        bench_shard_cycles 5,662 against the locked 4,000

Figures (``runs/signoff.csv`` and the report): power 86.8 mW at TT over the
workload run (62.1 mW in the SRAMs, 7.5 mW clock, 1.4 mW leakage); wire
length 341,529 um; 606,876 vias; DRC 0 violations (30,843 stock markers);
line and branch coverage 100%; mutants 90% and 95% (control).

The structure failures are the specification's own: only OKAY and SLVERR
are answered, address bits 1:0 are ignored, no CSR field lies above bit 9
and edge records use bits 19:0 (doc/interface.rst). They are listed under
``[[allow]]`` in ``signoff/rtu.toml``, and ``signoff run --only structure``
on the same design then passed (7 of 7 items).

The project's own checks in the same ``make signoff``: the four-state reset
check passed (XCHECK PASS), the scan shift simulation passed on all 16
chains (SCAN PASS), and the target check failed on two items: the clock
balance at SS (40.4 ps between the mean insertions against 30 ps; its own
count includes the SRAM clock pins) and the IR drop (9.89% against the
block's 1.5%). The SLVT share (1.0%), the shard figure (5,662 against
6,048) and the floorplan check passed.
