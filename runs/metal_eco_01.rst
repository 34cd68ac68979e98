Metal ECO 01: STATUS bit 4 and the new ID on the spares of release 2.0
========================================================================

Release 2.1 sets ``STATUS`` bit 4 while any ``ERR_STATUS`` bit is set and makes ``ID`` read ``0x47504D03`` (the specification, RTL freeze). It is a metal-only change on the routed layout of release 2.0: seven spare gates are wired in, three hold buffers that the change leaves without a load are reclaimed, and no cell is added, removed, moved or resized. The build makes release 2.0's RTL by reversing ``eco/rtl_2_1.patch`` on a copy of ``rtl/`` (checked against ``eco/rtl_2_0.sha256``), builds release 2.0's layout from it, and ``make release-2-0`` checks its routed DEF against ``eco/release_2_0_def.sha256`` (``9b252d27...``) before the ECO reads it. Releases 1.1 and 1.2 are still built from the same copy and checked by their sha256. The figures below come from the release run of commit ``b85d562`` ("Release 2.1") and from the working build of the same commit, which gave the same routed DEF. Release 2.0's port and clock figures were timed again in the working build.

How the patch was found
-----------------------

``flow/metal_eco_map.py`` reads release 2.0's routed netlist, the synthesis of release 2.0's RTL (``build/synth_rtl``) and the synthesis of the changed RTL (``build/synth_2_1``, which is ``files.synth``), flattens each with Yosys and simulates all three on the same 9,216 patterns, with ``scan_en`` low and every other input, register and macro output free. The patterns come in blocks of their own density of ones, and one block gives the port buses small numbers, so that the register decodes are reached. A register whose next state differs is a changed register:

.. code-block:: text

   metal_eco_map: registers with a new next state against the layout's synthesis: u_regs.rdata_q[0]$_SDFFE_PP0P_, u_regs.rdata_q[4]$_SDFFE_PP0P_
   metal_eco_map: registers with a new next state against the layout: u_regs.rdata_q[0]$_SDFFE_PP0P_, u_regs.rdata_q[4]$_SDFFE_PP0P_

The difference at those two registers is the module ``eco/gpm_regs_2_1_patch.sv``: the old next state of bit 0 OR a read of ``ID`` accepted, and the old next state of bit 4 OR a read of ``STATUS`` accepted while an error bit is set and the core is out of reset. ``eco/gpm_regs_2_1_patch.bind`` gives each of its inputs as a function of ports, register states and named pins, and the script binds each to the nearest net of release 2.0's layout with exactly that function on every pattern, preferring nets wired on M4 and below. The old next states are taken in front of the hold buffers that fed only the registers' D inputs. The script then simulates the synthesized patch on the bound nets' values and fails unless its outputs equal the changed RTL's next states on every pattern. Simulation only finds and binds; sign-off's ``equiv`` and ``rtl`` and ``make equiv`` prove the result.

=========================  ======================================  =======================  ===============
Patch input                Net of release 2.0                      Driver                   Nets of that
                                                                                            function
=========================  ======================================  =======================  ===============
``rdata_next_0``           ``_06066_``, in front of ``hold25473``  ``_13136_``              D net
``rdata_next_4``           ``_06136_``, in front of ``hold25430``  ``_13206_``              D net
                           and ``hold16670``
``id_read``                ``_06207_``                             ``_13274_``              1
``read_take``              ``net11775``                            ``rebuffer12115``        5
``status_selected``        ``_05993_``                             ``_13068_``              1
``err_status_n[0..4]``     ``_00264_`` to ``_00268_``              the ``QN`` outputs       1 each
``rst``                    ``net12280``                            ``rebuffer12731``        37
=========================  ======================================  =======================  ===============

The layout already held the read of ``ID`` accepted (``_06207_``) and the decode of ``STATUS`` (``_05993_``), so bit 0 needs one gate. ``err_status_q[2]`` to ``[4]`` stand about 105 um from the read-data registers, and the AND of their inverted outputs is formed beside them.

As synthesized and as mapped
----------------------------

Synthesis of the patch (``tools/synth_spare_patch.tcl``) may use only the masters of the free spare gates, and builds for area:

=====================  ==============  ===========
Function               As synthesized  As mapped
=====================  ==============  ===========
``AND2x2``             4               4 spares
``AO21x1``             1               1 spare
``AOI21x1``            1               1 spare
``OR2x2``              1               1 spare
=====================  ==============  ===========

Each cell goes to the nearest free spare of its master, from the mean place of what its pins join, with the registers' places weighted so that the gate driving a D input stands beside its register, and the places of drivers wired above M4 weighted so that their branch starts low:

=========================  =====  ==========================================================
Spare                      Group  Drives, at its distance (cell origins, Manhattan)
=========================  =====  ==========================================================
``spare_g53_or2_0``        53     ``u_regs.rdata_q[0]``, 10.4 um
``spare_g82_and2_0``       82     ``spare_g85_and2_0``, 9.6 um
``spare_g85_and2_0``       85     ``spare_g70_aoi21_0``, 100.5 um
``spare_g46_and2_0``       46     ``spare_g70_aoi21_0``, 46.3 um
``spare_g80_and2_0``       80     ``spare_g53_ao21_0``, 75.7 um
``spare_g70_aoi21_0``      70     ``spare_g53_ao21_0``, 32.2 um
``spare_g53_ao21_0``       53     ``u_regs.rdata_q[4]``, 7.3 um
=========================  =====  ==========================================================

The hold buffers ``hold25473``, ``hold25430`` and ``hold16670`` (``BUFx2``) fed only the old D inputs and are left without a load. Their inputs move to ``spare_g53_tie_lo``, and they join the spare list as reclaimed. The ECO writes its map of used and reclaimed spares (``build/pnr/metal_eco/map/spare_map.txt``), which ``make spare-check`` and the spare list view read:

.. code-block:: text

   Spare check: PASS, 1992 spare cells in 89 groups, 7 used and 3 reclaimed by the map, every other cell with an output drives a load
   spare-check-bad-inputs: used-spare-unlisted fails with: spare_g46_ao21_0 A1: spare input not tied by group 46, a used spare that the map does not list ...
   spare-check-bad-inputs: used-spare-miswired fails with: spare_g46_and2_0 A: used spare pin on net _00264_, the map lists _04185_
   spare-check-bad-inputs: reclaimed-loaded fails with: hold16670 Y: reclaimed cell output drives g_lane\[3\].u_lane/input_weights\[4\]$_DFF_P_/D
   spare-check-bad-inputs: reclaimed-untied fails with: hold16670 A: reclaimed cell input not tied by group 53 ...
   spare-check-bad-inputs: PASS

Nets and wires
--------------

27 nets changed. Seven are new (``eco_2_1_n15`` to ``n19``, ``eco_2_1_rdata_d_0`` and ``_4``). Nine gain a spare's input and keep their wiring, to which the router adds a branch: ``_00264_`` to ``_00268_``, ``_05993_``, ``_06207_``, ``net11775`` and ``net12280``. Eleven lose a pin and are routed again: ``_06066_`` and ``_06136_``, which trade the first reclaimed buffer's input for the patch gate's, the reclaimed buffers' output nets ``net21716``, ``net21673`` and ``net15382``, and the tie nets of groups 46, 53, 70, 80, 82 and 85, which lose the used spares' inputs and, in group 53, gain the reclaimed buffers'. ``flow/metal_eco.tcl`` makes the edits on release 2.0's routed database in a session of its own and removes the wires of the nets that lost a pin. The router moves neighbours to make way, so every other net's wire is detached for the route, with a copy of its shapes as special wiring in its place, and attached again after it. The changed nets are routed with a layer range of M2 to M4, and the session fails if the router adds a cell or leaves a violation or an open net. It left no violation. ``flow/metal_eco_compare.py`` then compares every net of the ECO's DEF with release 2.0's and fails on a changed net that the ECO did not list or on a change outside M2 to M4 and the vias up to M4, and ``make metal-eco-compare-2-1`` repeats it on the final DEF after the flow's final report:

.. code-block:: text

   metal_eco_compare: 105659 nets in the base, 105666 in the final DEF, 27 with other wiring or pins
   M2   rect  removed    7 added    9
   M2   wire  removed  118 added  152
   M3   rect  removed    4 added    0
   M3   wire  removed   83 added  155
   M4   wire  removed    9 added   54
   V12  via   removed   60 added   68
   V23  via   removed   96 added  145
   V34  via   removed   15 added  107
   Metal ECO compare: PASS, 27 nets changed, all listed by the ECO, on M2, M3, M4, V12, V23, V34 only

A piece counts as removed and added where a new branch splits an old wire at its junction, so the counts are larger than the new metal. M1 has no new wire, but sign-off counts the new V1 cuts on M1. Sign-off's ``frozen`` against release 2.0's DEF:

.. code-block:: text

   PASS  frozen       18 of 18 items passed
   base_layers, placement, clock_tree, pins, pin_order, outline: 0 changes
   layer/M5 to layer/M9, layer/Pad, layer/V4 to layer/V9: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 27

The pictures mark the used spares in red and draw the changed nets (M1 to M3 blue, M4 green, M5 to M7 orange, which is release 2.0's wiring that the bound nets keep): the whole block and the window 123 to 172 um by 118 to 226 um (``make metal-eco-picture-2-1``).

.. image:: ../doc/images/metal_eco_2_1.png
   :width: 480px
   :alt: The block with the seven used spares marked in red along the east side of the northern SRAMs

.. image:: ../doc/images/metal_eco_2_1_close.png
   :width: 360px
   :alt: The window around the change, with the new wires on M2 to M4

Timing
------

``make metal-eco-paths-2-1`` times one mode and corner a session on the final extraction and lists the worst path through the used spares, and the worst from the read address and from the error bits, against release 2.0's worst setup at SS and hold at FF less the 2 ps that the change may cost (24.9 and 4.9 ps):

=====================  ===============  =================  ================
Mode, corner           Through spares   From the address   From the errors
=====================  ===============  =================  ================
``func`` SS, setup     +98.2 ps         +104.4 ps          +220.9 ps
``func`` FF, hold      +59.5 ps         +85.7 ps           +77.2 ps
``shift`` SS, setup    +6267.4 ps       +6414.7 ps         +9516.6 ps
``shift`` FF, hold     +55.9 ps         +77.7 ps           +73.6 ps
``capture`` SS, setup  +6267.4 ps       +6414.7 ps         +9516.6 ps
``capture`` FF, hold   +55.9 ps         +77.7 ps           +73.6 ps
=====================  ===============  =================  ================

The typical corner and the other sides are in ``build/pnr/metal_eco_paths``. The protected figures of release 2.0, from the working build's port timing and clock report on both layouts, and sign-off's ``slack`` on the ECO'd layout:

==========================================  ============  ============
Figure                                      Release 2.0   Release 2.1
==========================================  ============  ============
Setup at SS, ``func`` (sign-off)            +26.9 ps      +26.9 ps
Hold at FF, every mode (sign-off)           +6.9 ps       +6.9 ps
``res_ready``, setup at SS, ideal pins      +34.7 ps      +34.7 ps
Result outputs, hold at FF, ideal pins      +21.3 ps      +21.3 ps
Window of ``s_axi_aclk`` allowed            64.8 / 47.7   64.8 / 47.7
AXI inputs, setup at SS, ideal pins         +101.9 ps     +102.3 ps
Core tree, latest sink at SS                365.0 ps      365.0 ps
AXI tree, latest sink at SS                 380.9 ps      381.1 ps
==========================================  ============  ============

The trees were not touched. The AXI tree's latest sink moved by 0.2 ps in the extraction, from the coupling of new wires near its leaves.

What failed on the way
----------------------

* The first route let the router join the branches of ``_00268_`` and ``_05993_`` to their M5 wiring, with new V4 and V5 cuts, and the check failed on M5 and M6. The cells of nets wired above M4 are now placed near those nets' drivers, and the nets' layer range keeps the branches on M2 to M4.
* The first sessions started from release 2.0's DEF and built the final database from a DEF with the changed nets' wiring put in. That database took its pins in the DEF's order, supplies first, and the abstract's pin order then differed from release 2.0's. The session now starts from release 2.0's database. There, the changed nets kept the guides of release 2.0's global route, and with a layer range the router routed the nets that keep their wire anew, dropping their wiring on M5 to M7. The changed nets' guides are now cleared first.
* Holding the bound nets' own wiring as special wiring left the router without access to their pins (DRT-0073). Those nets keep their wires, and only the new branch is routed.
* ``frozen`` first listed M1 among the unchanged layers and failed on 17 new V1 cuts, which it counts on M1. M1 is left out.
* With the gates placed at the mean of their pins, ``spare_g70_ao21_0`` stood 14 um from ``rdata_q[4]``, and ``s_axi_araddr[10]`` to ``rdata_q[4]`` missed setup at SS by 20.3 ps in sign-off. The gate that drives a D input now stands beside its register.
* Behind the hold buffers, the gates cost the paths from the core domain to ``rdata_q[0]`` 24 ps of the window's lead (77.5 to 53.6 ps at SS), more than the 2 ps allowed. The old next states are now taken in front of them, and the three buffers are reclaimed, with hold at FF 55.9 ps or more on the new paths.

The power and drop of this layout are in "Release 2.1". Not done: the squares of the new wiring that the sign-off deck's windows leave out are checked with the flow's deck by ``make metal-eco-drc`` (which now checks release 3.1 against release 3.0) against release 2.0's GDS ("Release 2.1"), not by sign-off itself.
