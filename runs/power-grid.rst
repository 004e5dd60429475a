Power grid sizing (run power-grid)
==================================

Run ``first-pass`` failed sign-off's static IR-drop check on both rails:

.. code-block:: text

   ir  drop/VSS  9.89% (69.2 mV) at u_sorted1/u_ram   limit 3%
   ir  drop/VDD  5.83% (40.8 mV) at (56.6, 63.5)       limit 3%

The worst points were on the two stacks of 256x32 macros and in the channel
between them. Each small macro's supply bars (M4) reached the grid only
through the one 0.12 um M5 strap of each rail that happened to cross it, and
M8 and M9 ran at a 21.6 um pitch a rail, so the current of the small-SRAM
columns spread sideways through thin layers to feed points 21.6 um away.

Method
------

Each candidate grid was judged before routing, on the routed database of run
``first-pass`` with its signal wires and its grid taken off and the candidate
built by ``pdngen``. The instance powers were those of sign-off's power
analysis of run ``first-pass``, with the SRAMs moved to the present macro
figures (4.29 mW for each 256x128 macro and 3.16 mW for each 256x32 macro,
62.8 mW in all). The layer resistances were those that sign-off's ir check
uses, and each rail was fed at its 16 feed points only, as in
``integration.rst``. ``analyze_power_grid`` gave the worst drop of each rail.
These are estimates for choosing a grid; sign-off's ir check on the routed
design of the next run is the figure that counts.

Candidates
----------

======  =============================================================  =======  =======
Grid    Change                                                         VDD      VSS
======  =============================================================  =======  =======
old     Grid of run ``first-pass``                                     4.00%    5.39%
a2      M7 at 10.8 um, M8 and M9 2.0 um at 10.8 um, SRAM M5 straps     2.47%    2.85%
        of 0.216 um every 2.16 um
b2      a2 with M8 1.6 um at 5.4 um                                    2.17%    1.94%
c2      a2 with core M5 0.216 um and M6 at 2.7 um                      2.03%    2.36%
d       a2 with both changes                                           1.77%    1.51%
======  =============================================================  =======  =======

A first try that also put M6 straps into the SRAM grid left both stacks of
small macros unconnected on VSS (PSM-0069): ``pdngen`` cut those M6 straps back
to the outermost M5 strap of the macro, short of the core's M7 straps. The SRAM
grid therefore has M5 only and joins the core's M6.

Grid ``d`` is the one in ``flow/pdn.tcl``, with the sizes derived in
``plan.rst`` (Power grid). Not checked here: the drop after routing, the drop
with the cell powers of the new run, and DRC of the new straps and via arrays,
which sign-off's drc check judges on the routed design.
