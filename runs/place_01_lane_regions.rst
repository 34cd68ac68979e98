Placement 01: lane regions and a split bank array
==================================================

The placement before this run missed setup by 407 ps before any setup repair. Apart from the reset bypass path, which the RTL has since removed, register-to-register paths on ``clk`` missed by 232 ps and were mostly wire. The bank array of the plan, seven pairs of banks with 16.2 um channels in two tiers, took 199 um of the 283 um core width. Four lane columns of 21 um each were left east of it, where a lane with its two masks needs about 40 um, so the placer spread the lanes over the whole die.

Two facts of the netlist decided the new floorplan. The read mux is two gates deep (an AND-OR of three banks, then an OR of four such terms) and mixes banks of different candidates, so it cannot be chained channel by channel and gains nothing from rows inside the channels. Over a bank only M6 runs horizontally, and a tier's 900 or so read and write wires would fill most of it on the way east. The bank pins are therefore routed vertically over the banks (M5 and M7) into a street between the tiers, where the mux and the write registers stand.

The floorplan of this run:

* Channels between facing banks of 4.32 um, exactly the two row halos, so that they hold no rows. The array shrinks from 199 to 151 um.
* The two tiers apart, with a street of 32.4 um centred on mid-height. The west ports enter the street, and the broadcast leaves its east end.
* Banks north of the middle flipped in y, so that their address and clock pins face the street. Their bottom edge sits 1.08 um off the 2.16 um grid to keep their pins on the M4 tracks.
* The lanes as a 2x2 arrangement of blocks east of the array, the even lanes north of the broadcast and the odd ones south of it. Each block is one lane's region, holding ``g_lane[k].u_lane`` and ``g_lane[k].u_weight``, sized from its cells after the scan swap (2,800 um2) at a density of 0.60 after the footprint of its two masks. The masks stand as a facing pair at the far end of the block.
* Channels of 4.32 um between the blocks and west of them for the broadcast, the control wiring and the cells of no lane.
* Setup repair after detailed placement, aiming at 10 ps of slack, followed by legalization.

The placer keeps other cells out of the regions, so the buffers that repair adds inside a lane would have been legalized outside it. A hook adds every new cell whose neighbours all belong to one lane (or are new cells too) to that lane's group before each legalization. It joined 1,578 cells after global placement.

Results
-------

Every path met after repair, each kind at about the repair target:

.. code-block:: text

   Setup: worst slack 22.0 ps, TNS 0.00 ns
   Cells: 84511 (12739.5 um2), 4767 taps and end caps

   Kind           Paths  Worst slack (ps)
   lane internal  48     22.0
   control        2      22.8

==========================  ==================  =====================  ====================
Figure                      Previous placement  Run 01, before repair  Run 01, after repair
==========================  ==================  =====================  ====================
Setup WNS (ps)              -406.9              -275.5                 +22.0
Setup TNS (ns)              -152.8              -15.73                 0
Hold WNS (ps), ideal clock  -0.8                -0.1                   -0.1
Utilization                 61.85%              60.87%                 60.27%
Cells                       92,972              not recorded           84,511
Cell area (um2)             13,756              about 13,190           12,740
==========================  ==================  =====================  ====================

The previous placement's TNS is that with ``scan_en`` held low.

The placed utilization came out at 60.3%, outside the 62 +- 1.5% of the outline target. The floorplan had sized the core for 10% of cell growth in placement, which the spread lanes had needed, and the compact lanes grew by 1%. The next run corrects the margin.

Not checked here: the kinds of path before repair (the hook reported totals only), the placement checks, routability and taps. Hold is with ideal clocks and means little before the clock tree.
