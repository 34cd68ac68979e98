Placement 03 and 04: cells to avoid in the placement repair
============================================================

Run 03 declared the lane regions exclusive, as the placer already treated them, and raised the placement density to 0.65, so that it no longer lies under the density of the lane regions. After repair it missed by 52 ps, all on bank reads into lanes 0 and 2:

.. code-block:: text

   Slack    Kind           Cells   Wires   Length Start       End
   -51.9    bank read      357.1   101.3   322    u_buffers   g_lane[0].u_lane/input_a[26]$_DFF_P_/D

The path showed the cause. Repair had rebuilt the read mux of that bit with a NOR3xp33, which then drove 64 um of wire in 178 ps. The detailed placement stage does not read the platform's list of cells to avoid, so the repair in its hook could use the thin ``xp`` cells and the hold buffers. The hook now takes that list, less the scan flip-flops, which repair may size once the swap has put them in. Runs 01 and 02 had the same fault.

Run 04 repeated the repair from the same placement with the list in force. The remaining misses were the source rows, whose pair stood in the west slot of the south tier, 400 um of path away from lanes 0 and 2 with 150 ps of wire:

.. code-block:: text

   -19.8    bank read      268.2   152.9   404    u_buffers   g_lane[0].u_lane/input_source[51]$_DFF_P_/D

The candidates' reads then had 45 to 81 ps to spare and the bank address and enable paths over 100 ps. Run 05 moves the source pair.

==========================  ==============  =============  =============
Figure                      Run 03, before  Run 03, after  Run 04, after
==========================  ==============  =============  =============
Setup WNS (ps)              -287.3          -51.9          -19.8
Setup TNS (ns)              -42.15          -0.34          -0.19
Hold WNS (ps), ideal clock  -0.3            +1.0           -0.3
Utilization                 62.35%          61.60%         62.38%
Cells                       84,872          84,093         84,142
Cell area (um2)             13,121          12,657         13,143
==========================  ==============  =============  =============

Run 03 changed two settings at once, so its worse placement before repair (-287 ps against -202 ps) cannot be put down to either. Both settings stay, because run 05 meets with them.
