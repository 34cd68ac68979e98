Placement 02: repair margin of the outline
===========================================

With the lanes in regions of their own, cells grew by about 1% from the synthesized netlist with scan flip-flops to detailed placement, against the 10% that the floorplan allowed. The core was therefore 2.7% too large, and the placed utilization read 60.3%. The repair margin of the floorplan was cut to 2%, which gives a core of 278.5 x 221.9 um (die 282.9 x 226.3 um).

The smaller core leaves lane blocks of 58.3 um instead of 60 um. At the density of 0.60 the blocks would have left the core, so the lane density was raised to 0.64 (0.62 once the masks are snapped to their grid).

Results
-------

.. code-block:: text

   check_placed: utilization PASS (61.69%, target 62 +- 1.5)
   check_placed: regions PASS (4 lane regions for 4 lanes, 0 cells outside their region)
   check_placed: scan PASS (16 chains of 858 to 859, 13737 flip-flops)

Before repair the worst paths were the weight selects into the lanes' input registers (a registered select fanned out to 64 mux cells near the masks, about 300 um of path, -202 ps) and adder paths in lane 3 (-158 ps). Repair buffered and sized them.

==========================  =============  ============
Figure                      Before repair  After repair
==========================  =============  ============
Setup WNS (ps)              -201.8         +18.4
Setup TNS (ns)              -18.68         0
Hold WNS (ps), ideal clock  -0.3           +2.0
Utilization                 62.35%         61.69%
Cells                       84,653         84,417
Cell area (um2)             13,120         12,715
==========================  =============  ============

The placement checks failed once on this run. Repair had turned two scan output buffers into HB1 cells, which the chain trace did not take for buffers. The check now accepts them, in the chains and in the scan enable tree.

A global route of this placement (25% layer adjustment, 30 extra iterations) ended with 20 tracks of overflow on 19 gcell edges, all with free tracks left, and every row is at least 18.3 um long and holds tap cells. Repair in this run could still use the cells that the platform keeps out, which run 03 found.
