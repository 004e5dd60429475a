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
