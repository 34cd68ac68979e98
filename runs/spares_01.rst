Spares 01: spare cells in the layout of release 2.0
===================================================

Release 2.0 lays out the design's RTL again, with spare cells placed by the plan of the specification ("Floorplan", "Spare cells"). This record compares the plan with what was built. Its figures come from ``make spare-report`` (``flow/spare_report.py``), ``make spare-check`` and ``make clock-report`` on the routed layout of the release run ("Release 2.0"), and from the placement log of ``flow/spares.tcl``. The layout was built twice, in the working checkout and in the release run's clean checkout of commit ``5218193``, and both routed DEFs have the sha256 that the release record gives. The reports ran on the working checkout's build with the scripts of commit ``b089a37`` and later, which add the report lines used here and change no layout.

What was built
--------------

``flow/spares.tcl`` runs after global placement, before the scan chains are stitched:

.. code-block:: text

   Spares: 89 groups, 48 on the coarse grid at 22.0 um, on fine grids u_regs 17 u_sequencer 16 u_rank 8
   Spares: 2 AXI groups near the AXI registers at 141.1, 202.3 um
   Scan stitch: 1081 cells without a load removed: INVx1_ASAP7_75t_R 214 BUFx3_ASAP7_75t_R 296 ...

Count and area by kind, on the routed layout:

=============  ===============  =====  ========
Kind           Cell             Count  um2
=============  ===============  =====  ========
``flop``       ``SDFHx1`` RVT   204    74.37
``axiflop``    ``SDFHx1`` RVT   8      2.92
``nand2``      ``NAND2x1`` RVT  89     7.79
``nor2``       ``NOR2x1`` RVT   89     7.79
``aoi21``      ``AOI21x1`` RVT  89     10.38
``oai21``      ``OAI21x1`` RVT  89     10.38
``aoi22``      ``AOI22x1`` RVT  89     12.98
``oai22``      ``OAI22x1`` RVT  89     12.98
``ao21``       ``AO21x1`` RVT   89     7.79
``and2``       ``AND2x2`` RVT   89     7.79
``or2``        ``OR2x2`` RVT    89     7.79
``xor2``       ``XOR2x1`` RVT   89     15.57
``xnor2``      ``XNOR2x1`` RVT  89     15.57
``fa``         ``FAx1`` RVT     89     18.17
``inv``        ``INVx1`` RVT    178    7.79
``buf``        ``BUFx2`` RVT    178    12.98
``invf``       ``INVx1`` LVT    89     3.89
``nandf``      ``NAND2x1`` LVT  89     7.79
``tielo``      ``TIELOx1`` RVT  89     3.89
``tiehi``      ``TIEHIx1`` RVT  89     3.89
Total                           1,992  252.47
=============  ===============  =====  ========

Every group holds 22 cells, and the 17 groups of the register block's grid 24, with four flip-flops each. The two of those nearest the AXI registers clock their flip-flops on ``axi_clk`` (8 ``axiflop``).

=============================================  ======================  ==========================================
Figure                                         Plan                    Built
=============================================  ======================  ==========================================
Groups                                         about 90                89: 48 coarse, 17 register block, 16 sequencer, 8 rank unit
Spare cells, share of the logic cells          about 2%                1,992 of 94,093 (2.12%)
Spare cell area, share of the logic cell area  under 2%                252.5 of 14,157.6 um2 (1.78%)
Core utilization with the spares               62% +- 1.5, placed      62.81% placed, 64.02% routed
Core utilization without the spares            n/a                     63.61% routed
Spare flip-flops                               2 a group, 4 a group    212: 204 on ``clk``, 8 on ``axi_clk``
                                               of the register block
=============================================  ======================  ==========================================

The routed utilization counts cells, taps and macros over the core. The placement check gives 62.81% after detailed placement, inside the outline's target of 62% +- 1.5.

Groups by region
----------------

The report names, for each group, the unit of the register nearest to its centre. A group of the register block's grid can stand nearer to a register of the sequencer or the rank unit, which share that area, so these counts differ from the grids that placed them:

======================  ======  =====  ===========
Nearest registers       Groups  Cells  Flip-flops
======================  ======  =====  ===========
``u_regs``              5       120    20
``u_sequencer``         20      442    42
``u_rank``              9       202    22
``u_buffers``           14      308    28
``g_lane[0].u_lane``    17      392    52
``g_lane[1].u_lane``    10      220    20
``g_lane[2].u_lane``    7       154    14
``g_lane[3].u_lane``    6       132    12
``g_lane[2].u_weight``  1       22     2
======================  ======  =====  ===========

The picture marks every spare cell in red on the routed layout (``make spare-picture``): the groups of the coarse grid over the lanes in the east and in the bank array's street and west strip, and the denser groups in the channel east of the bank array and the strip north of it, where the register block, the sequencer and the rank unit stand.

.. image:: ../doc/images/spare_cells.png
   :width: 560px
   :alt: The routed layout with the spare cells in red: macros dark, standard cells light

Distance to the nearest spare
-----------------------------

The mean and the worst Manhattan distance (um) from the registers of each unit to the nearest spare of a kind, between cell centres:

======================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Unit                    flip-flop    ``inv``      ``nand2``    ``nor2``     ``aoi21``    ``xor2``     ``buf``      ``fa``
======================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
``u_regs``              3.7 / 10.7   4.4 / 12.7   5.6 / 12.6   5.9 / 12.4   5.9 / 13.7   4.8 / 15.3   4.5 / 11.9   4.8 / 13.6
``u_sequencer``         3.9 / 9.3    4.4 / 11.2   4.3 / 10.1   4.4 / 10.2   4.3 / 9.7    4.2 / 9.9    4.3 / 11.0   4.3 / 11.3
``u_rank``              4.9 / 14.7   5.6 / 15.2   5.8 / 16.8   6.1 / 16.9   5.7 / 16.3   6.7 / 17.1   5.5 / 16.1   6.8 / 17.3
``u_buffers``           7.3 / 26.6   8.3 / 27.9   7.7 / 25.7   7.7 / 24.9   7.7 / 25.3   7.7 / 22.1   8.2 / 27.7   7.8 / 21.0
``g_lane[0].u_lane``    8.3 / 30.0   8.9 / 32.0   8.9 / 29.7   8.8 / 29.6   8.8 / 29.2   9.6 / 34.6   8.8 / 31.2   9.4 / 32.9
``g_lane[1].u_lane``    12.0 / 46.2  12.6 / 46.6  12.6 / 48.4  12.6 / 48.7  12.6 / 49.6  13.0 / 52.5  12.4 / 46.4  13.2 / 53.8
``g_lane[2].u_lane``    16.2 / 72.3  16.6 / 71.8  16.1 / 71.5  16.1 / 71.2  15.9 / 70.6  15.0 / 68.3  16.7 / 72.8  14.5 / 66.3
``g_lane[3].u_lane``    13.9 / 53.6  14.5 / 55.7  14.1 / 52.4  14.0 / 51.5  13.9 / 50.7  13.3 / 48.1  14.3 / 54.8  13.2 / 47.6
``g_lane[0].u_weight``  16.6 / 29.1  18.1 / 31.1  16.4 / 28.8  16.1 / 28.6  15.8 / 28.3  20.4 / 33.7  17.5 / 30.2  19.3 / 31.9
``g_lane[1].u_weight``  49.9 / 63.5  50.8 / 63.9  51.2 / 65.7  51.3 / 66.0  51.6 / 66.9  52.9 / 69.7  50.6 / 63.7  54.2 / 71.1
``g_lane[2].u_weight``  9.8 / 19.5   9.7 / 19.4   10.5 / 21.2  10.4 / 20.6  10.6 / 21.2  11.1 / 20.7  9.5 / 19.0   11.5 / 21.0
``g_lane[3].u_weight``  54.3 / 72.2  56.4 / 74.4  53.1 / 71.0  52.4 / 70.2  51.5 / 69.3  49.9 / 66.8  55.5 / 73.4  49.6 / 66.2
======================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

The report gives the other kinds too, within a micron or two of these. The control units have a spare of every kind within 18 um of every register, and lane 0 and the bank array within 35 um. The gaps are the lanes' far ends beside the mask macros: no point of the coarse grid fits between a mask pair and the core's edge, so the weight slices of lanes 1 and 3 and the east registers of lanes 2 and 3 are up to 74 um from a spare. A fix there needs a longer route or a cell from the lane's nearest group.

Clock trees and scan chains
---------------------------

The 204 core spare flip-flops hang on 70 leaf nets of the core tree, at most 8 on one, among 1,456 clock pins of those leaves. They are 1.5% of the core tree's 13,872 sinks. The 8 AXI spares are among the AXI tree's 135 sinks. The clock report at SS in ``func`` places them inside the tree's spread, so that none of them sets the latest sink:

.. code-block:: text

   Clock report: func slow clk spare flip-flops: 204 sinks, 351.4 to 363.7 ps, mean 358.8 ps
   Clock report: func slow axi_clk spare flip-flops: 8 sinks, 375.6 to 377.1 ps, mean 376.6 ps
   tree clk mode func corner slow sinks 13872 earliest 350.9 latest 365.0 skew 14.1 port_mean 359.0 mean 358.6 verdict PASS

The latency that the spares add was not isolated: no layout without them was built on this flow. The core tree's latest sink is 365.0 ps, 11.0 ps under release 1.2's 376.0 ps and 15 ps under the 380 ps cap. The 16 scan chains hold 873 or 874 flip-flops each (860 or 861 in release 1.2), and ``make check-placed`` finds them balanced.

The check
---------

``make spare-check`` passes on the routed DEF, and ``make spare-check-bad-inputs`` shows it failing on three altered copies of it, one for each kind of fault. The lines below are those of release 2.0's routed DEF (sha256 ``9b252d27``), renewed from ``make releases`` at release 3.0, which reads release 2.1's DEF with the same cells. The first version of this record quoted ``rebuffer34030`` for the unloaded buffer, from a layout of the spare trials before the release, whose cell names differed:

.. code-block:: text

   Spare check: PASS, 1992 spare cells in 89 groups, every other cell with an output drives a load
   spare-check-bad-inputs: spare-output-loaded fails with: spare_g00_and2_0 Y: spare output drives ...
   spare-check-bad-inputs: spare-input-untied fails with: spare_g00_and2_0 A: spare input not tied by group 00 ...
   spare-check-bad-inputs: buffer-unloaded fails with: g_lane\[0\].u_weight/rebuffer5393 (BUFx2_ASAP7_75t_SL): no output drives a load

On release 1.2's routed DEF the same check fails on exactly the 307 unloaded cells of review item E2 (213 ``BUFx2``, 94 ``INVx1``), all named ``rebuffer``. They came from the timing-driven global placement, whose repair buffered the scan enable and the scan inputs that the swapped flip-flops held on their own outputs until stitching. The stitch rewired those pins and left the buffers and their fan-in cones without loads: 552 such cells after global placement of release 1.1's layout, of which later repair removed some and shrank the rest. The stitch of the layout with spares removes every cell that drives nothing, 1,081 of them, before the cells are legalized.

Two changes on paper
--------------------

A one-bit fix: the count enable of ``u_sequencer.queue_count_q[0]`` found inverted. An inverter goes between the enable's driver and its loads, or a spare XNOR in place of the gate that forms it. The nearest spare inverter (``spare_g45_inv_0``) is 2.7 um from the register, the nearest XNOR 3.6 um and every other kind but the AXI flip-flops within 5 um, in groups 44 and 45 of the sequencer's grid. The change cuts the spare's inputs off its group's tie net, reconnects one net and adds one. The tie nets of the spares are routed on M1 to M4 (3,228, 6,233, 1,840 and 94 wire pieces), and a net of a few microns takes the same layers, so the fix would change the masks of M1 to M3 and their vias, perhaps M4, and leave the base layers and M5 to M9 as they are.

ECO 01 (``CNT_RES_STALL``): 32 flip-flops, about 330 gates (mostly AO21, AO32, inverters and full adders) and about 130 buffers near the register block's counters. Around the centre of the 224 counter registers ``u_regs.cnt_*`` (154.8, 147.6 um) the spares hold:

============  ===========  =====  =================================================
Reach         Flip-flops   Gates  Of them
============  ===========  =====  =================================================
20 um         14           53     3 ``fa``, 3 ``ao21``, 8 ``inv``, 8 ``buf``
40 um         42           226    11 ``fa``, 11 ``ao21``, 30 ``inv``, 29 ``buf``
60 um         75           496    29 ``fa``, 28 ``ao21``, 54 ``inv``, 55 ``buf``
============  ===========  =====  =================================================

The 32 flip-flops fit within 40 um. The gates do not fit as the patch was synthesized: its 53 AO21 and 17 full adders alone need more of those kinds than stand within 60 um, so the patch would have to be mapped onto the spares' mix (an AO21 as an AOI21 and an inverter, an incrementer bit as an XOR and an AND) and draw on groups up to about 60 um away, with routes long enough to take the layers above M4. A change of that size remains a base-layer change or needs spares planned for it, as the specification says. The plan serves the one-bit fixes, which are the common case.

Not done: no change was actually made on the spares, so neither mapping was routed or timed.

Power. The release run's power check computes the power at the virus on TT. ``make spare-report`` sums its instance table (``build/signoff/gpm_array/power/instances.tsv``) over the spares:

.. code-block:: text

   spare_report: power of 1992 spares in build/signoff/gpm_array/power/instances.tsv: internal 0.3573 of 57.109 mW, switching 0.0000 of 40.893 mW, leakage 0.0003 of 0.252 mW, total 0.3577 of 98.254 mW

The spares draw 0.36 mW, 0.36% of the standard cells' 98.25 mW. Nearly all of it is the internal power of the 212 spare flip-flops, which the clock toggles; their inputs are tied and their outputs idle, so they switch no net. They leak 0.3 uW of the block's 252 uW at TT. The switching of the clock nets into their clock pins is counted at the leaf buffers that drive them and is not separated.
