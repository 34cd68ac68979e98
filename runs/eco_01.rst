ECO 01: the result-stall counter on the routed layout of release 1.1
=====================================================================

Release 1.2 adds ``CNT_RES_STALL`` at ``0x038`` and the new ``ID`` (the specification, RTL freeze) as a functional ECO on the routed database of release 1.1. The build makes the RTL as frozen at ``b1fe3ab`` by reversing ``eco/rtl_1_2.patch`` on a copy of ``rtl/``, checks the copy against ``eco/start_rtl.sha256``, and builds release 1.1's layout from it. ``make start`` then checks its routed DEF against ``eco/start_def.sha256`` (``564234e0...``), and the ECO stage (``flow/functional_eco.tcl``, flow variant ``eco``) runs on that database, followed by the flow's final report, the GDS merge, the reports and the views. The figures below come from the build of commit ``48a6515`` in the working folder, and the release run ("Release 1.2") repeats them from a clean checkout.

The change
----------

``gpm_regs`` counts the cycles in which ``res_valid`` is high (``cnt_res_valid_q``) and reads ``CNT_RES_STALL`` as that count less ``CNT_RES_BEATS``. Each such cycle either takes a beat or stalls, and both counts clear and wrap together, so the difference is the stall count exactly, under the clear and reset rules of the interface. The count needs no register and no load on ``res_ready``, whose path into the result buffer is the block's worst port path. The read decodes ``0x038``, ``ID`` changes in its two low bits, and writes to ``0x038`` now get ``OKAY``.

How the cells were made
-----------------------

The change's logic is the module ``eco/gpm_regs_patch.sv``. Its inputs are nets of the start layout (the flip-flops' ``QN`` outputs, the ports behind their buffers, the resets) and the old next states of ``rdata_q``, ``rresp_q[1]`` and ``bresp_q[1]``, and its outputs take their place on the D inputs. ``eco/gpm_regs_patch_taps.tcl`` names each net. Synthesis of the patch (``tools/synth_patch.tcl``) uses the block's libraries, cell choices and register rules. Its constraints (``eco/gpm_regs_patch.sdc``) set the inputs' arrival as the layout has them, and a period of 600 ps instead of 709, because cells placed into free sites spread further than a synthesis estimate assumes. At 709 ps the first trial mapped the counter's clear into its carry chain and missed by 166 ps after routing. The patch has 365 cells, 32 of them flip-flops, which become ``SDFHx1`` scan twins under the names that synthesis of the changed RTL gives them (``u_regs.cnt_res_valid_q[i]$_SDFFE_PP0P_``). Every register is compared with that netlist by sign-off's ``equiv`` and with the RTL by ``rtl``, and ``make equiv`` proves the ECO'd netlist equal to the RTL.

The stage adds 130 cells of its own: 69 buffers (``BUFx2``), one beside the driver of each tapped net so that the wire to the patch loads the buffer and not the net's paths, 28 scan buffers (``BUFx4``) at both ends of the 14 scan paths longer than 20 um, 8 scan-enable buffers (``BUFx4``), one for each four new flip-flops, and 25 hold buffers from repair. Of the 495 added cells, 216 are LVT, 154 RVT and 125 SLVT.

Where they stand
----------------

.. image:: ../doc/images/eco_cells.png
   :alt: The ECO'd layout with the added cells marked in red

The picture is drawn by ``make eco-picture`` (``flow/eco_picture.py``) from the final DEF: macros dark, standard cells light, fill left out, and each added cell in red, drawn at least two pixels wide.

Each new cell is seeded at the mean of what it connects to, and the gates that drive a register's D input beside that register. The fill is taken out, every start cell is locked, and the new cells are legalized alone. The patch lies in the channel east of the bank array, between the register block and the north AXI ports. The single marks in the lanes and the south channel are scan buffers. The fill cells that no new cell covers are put back under their names, and 473 new fill cells (``ECO_FILLER_``) close the gaps: 594 start fill cells were replaced. The stage fails if a start cell is moved, resized or removed, and ``flow/eco_added.py`` compares the start and final DEF:

.. code-block:: text

   eco_added: 968 cells added (495 logic, 473 fill), 594 removed (594 fill), 0 changed in master or place

Clock tree and scan
-------------------

The new flip-flops hang on the nearest leaves of the core tree, at most two on a leaf (16 leaves). With all 32 on the nearest leaf, the registers it clocked already came 6 ps later, and the scan path from ``u_regs.rdata_q[14]`` to ``u_regs.cnt_hyp_stopped_q[21]`` missed hold by 1.7 ps at the published lead of ``s_axi_aclk``. With four a leaf it missed by 0.1 ps. The tree's latest sink moved from 370.8 to 376.0 ps at SS (cap 380 ps) and its skew from 13.1 to 18.1 ps (limit 60 ps) in the clock report. The scan enable reaches the new flip-flops through a tap buffer and one buffer for each four of them. Hung on the nearest enable net directly, their wires took that net's slew to 418 ps at SS against the 320 ps limit, which sign-off's ``electrical`` check failed, and repair leaves the enable alone because case analysis holds it.

Each chain takes two new flip-flops after its flip-flop nearest to them whose neighbour is also in the core domain, so the chains stay balanced at 860 and 861 and no scan path crosses between the domains. A first trial inserted them unbuffered. A chain's scan wire then loaded the functional net of the flip-flop before it, and five lane paths lost up to 67 ps. Putting the group at the chain's head instead failed the scan inputs' port budget by 347 ps. The chain record is written again for the scan shift simulation.

Repair and routing
------------------

Repair runs with every start cell and net held, every start cell locked in place and the start's endpoints set aside as false paths, so it works on the new paths alone, with margins of 35 ps of setup and 15 ps of hold. Without the lock, setup repair shifted two start hold buffers by a site to make room for a larger new cell, and the stage failed on it. The changed nets, 658 of them, lose their wires and are routed again, with no router violation. The first trial tapped the resets on their nearest net directly, and the ready and valid outputs gated by the same nets moved by up to 34 ps in the timing models. Each reset now feeds the patch through one tap buffer. The gates merging into the old next states first stood between the patch and the register, which doubled the old next state's wire and left the read path from ``s_axi_araddr`` at 19.2 ps.

Timing
------

The clock report and ``make eco-paths`` time one mode and corner a session on the final extraction. "New paths" are those through an added cell or into an added flip-flop:

=====================  ==================  ==================  ============
Mode, corner           Release 1.1         ECO'd layout        New paths
=====================  ==================  ==================  ============
``func`` SS, setup     +13.8 ps            +13.4 ps            +39.6 ps
``func`` FF, hold      +6.9 ps             +6.9 ps             +13.3 ps
``shift`` SS, setup    +3434.7 ps          +3419.8 ps          +6173.2 ps
``shift`` FF, hold     +6.9 ps             +6.9 ps             +8.5 ps
``capture`` SS, setup  +3434.7 ps          +3419.8 ps          +6173.2 ps
``capture`` FF, hold   +6.9 ps             +6.9 ps             +8.5 ps
=====================  ==================  ==================  ============

Sign-off's own slack, which counts the clock pins differently, is in "Release 1.2". The port timing with the neighbours at 380 ps, at offset 0 with the constraints' drivers:

=================  ===============  ===============  ===============  ===============
Ports              Setup SS, 1.1    Setup SS, 1.2    Hold FF, 1.1     Hold FF, 1.2
=================  ===============  ===============  ===============  ===============
West inputs        11.6 ps          11.7 ps          38.7 ps          38.6 ps
West outputs       70.8 ps          66.4 ps          66.7 ps          66.9 ps
Job inputs         35.6 ps          35.7 ps          42.4 ps          42.3 ps
Job outputs        109.3 ps         103.4 ps         86.0 ps          86.2 ps
Result inputs      7.9 ps           7.8 ps           49.1 ps          48.9 ps
Result outputs     52.9 ps          52.6 ps          33.8 ps          34.1 ps
AXI inputs         77.3 ps          52.0 ps          45.0 ps          22.4 ps
AXI outputs        236.2 ps         229.2 ps         41.9 ps          42.2 ps
Test inputs        35.4 ps          35.5 ps          33.9 ps          33.8 ps
=================  ===============  ===============  ===============  ===============

From ideal pins, ``res_ready`` has 6.8 ps of setup at SS (6.9 ps in release 1.1) and the result outputs 18.5 ps of hold at FF (18.2 ps). The window of ``s_axi_aclk`` allows 31.1 ps of lead and 27.4 ps of lag (30.2 and 27.3 ps), so the published 30 ps and 25 ps hold. The AXI inputs lost 25 ps of setup and 23 ps of hold, because the read address now also feeds the new decode, and the ready and valid outputs up to 7 ps of setup, from the load of the reset tap buffers on the nets that gate them. Both groups keep more slack than the block's worst port paths.

Run time
--------

The ECO stage took 16 s on 8 threads, its final report 6 s and the GDS merge 12 s. The whole layout of release 1.1, floorplan to final report, takes 171 s on the same machine (the sum of its stage logs), and a full rebuild before the ECO about 3 minutes with synthesis.

A metal-only version
--------------------

The block has no spare cells, so this change could not have been made in metal alone. A metal-only version would have needed, placed at the floorplan and left in the base layers: 32 spare scan flip-flops (or 32 flip-flops' worth of spare sequential cells) near the register block, about 330 gates of the kit's common functions (AO21, AO32, AND, OR, inverters and full adders, as the patch used), about 130 buffers for taps, scan, the scan enable and hold, and room for two flip-flops on each of 16 leaves of the core tree. Each spare needs its inputs tied and its output unconnected until used, and the spare flip-flops a clock and a scan connection, which would already have cost leaf load and chain length. With about 2% of the cells as spares spread over the die, the register block's neighbourhood would still have had too few flip-flops for a 32-bit counter, so a count this wide would have needed spare registers planned for it.

Not checked
-----------

The timing above is that of the layout tool, and ``make flat-timing`` times the delivered views with OpenSTA. Power, the virus ratio and IR drop on the ECO'd layout are in "Release 1.2". The wrap of the new count at 2^32 is not simulated, because no short run reaches it.
