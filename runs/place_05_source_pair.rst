Placement 05: source pair beside the lanes
===========================================

The source rows missed in run 04 because the source pair stood in the west slot of the south tier. The pair now takes the east slot of the north tier, which had been empty, and the slot left empty is the west slot of the south tier, the one farthest from the lanes. The source read then has 100 ps to spare, and the worst read of any bank 57 ps (candidate 5).

Results
-------

.. code-block:: text

   Setup: worst slack 21.6 ps, TNS 0.00 ns
   Hold: worst slack -0.4 ps
   Cells: 83623 (13065.8 um2), 5257 taps and end caps

   check_placed: utilization PASS (62.29%, target 62 +- 1.5)
   check_placed: aspect PASS (282.852 x 226.260 um, 1.2501, target 1.25 +- 0.01)
   check_placed: all checks passed

The worst endpoints of each kind, before and after repair (slack in ps, found among the 2,000 worst endpoints of each path group):

=============  =====================  =====
Kind           Before (failing ends)  After
=============  =====================  =====
read select    -175.6 (656)           +72.6
control        -93.2 (137)            +23.9
ports          -90.2 (40)             +32.4
reset          -81.7 (46)             +40.1
lane internal  -40.2 (819)            +21.6
bank read      not among them         +56.7
=============  =====================  =====

Before repair the read selects lead: each registered bank select drives the 112 mux gates of its bank across the street, and each weight select the 64 mux cells of its slice. Repair builds buffer trees for both. After repair the worst paths are the lanes' own adders (column-transform accumulators, absolute sums and group sums), at the repair target. Their logic alone takes 560 to 600 ps of the 709 ps period, with one to seven picoseconds of wire, so placement cannot give them more.

==========================  =============  ============
Figure                      Before repair  After repair
==========================  =============  ============
Setup WNS (ps)              -175.6         +21.6
Setup TNS (ns)              -47.57         0
Hold WNS (ps), ideal clock  -0.4           -0.4
Utilization                 62.37%         62.29%
Cells                       84,664         83,623
Cell area (um2)             13,118         13,066
==========================  =============  ============

A global route of this placement ended with 17 tracks of overflow on 17 gcell edges, all with free tracks. Every one of its 1,472 rows is at least 18.3 um long and holds tap cells. A repeat of the last stage gave the same figures.

Not run: the clock tree, detailed routing, the sign-off checks and the scan-swap proof on this netlist. Hold at placement is with ideal clocks, and the SRAM macros' 50 ps hold requirement is left to repair behind the tree.
