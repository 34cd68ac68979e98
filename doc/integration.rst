GPM search array integration notes
==================================

The GPM search array (``gpm_array``) is a flat hard block of the VVC encoder core. For one coding unit at a time it scores geometric-partition hypotheses and returns the three cheapest. The GPM search array specification describes its function, and the GPM search array interface document its ports, beats and registers. The block is built on ASAP7 for a 709 ps core clock at the slow corner (SS), with four evaluation lanes, 22 SRAM macros and 91,762 placed cells, 2,120 of them spare cells. Its die is 282.852 x 226.260 um (63,998 um2, 1.25:1).

This is release 3.1, a metal-only change on the spare cells of release 3.0's layout. A write to ``ERR_STATUS`` now clears its bits at one core edge, so a new error is no longer lost when it meets a clear, and ``ID`` reads ``0x47504D04``. The base layers, the placement, the clock trees, the pins and every layer from M5 up are those of release 3.0. Its release run is described in the run record "Release 3.1", and the change in "Metal ECO 02". The capture constraints now time ``scan_en``, and the sign-off run of that change, on the same layout, is described in "Scan enable 01". The next section lists what changed for a chip that has integrated release 3.0, and the ones after it what releases 3.0, 2.1, 2.0 and 1.2 changed. Figures elsewhere in these notes that name no run are those of earlier releases and still describe the block's outline, pins, supplies and interfaces, which did not change. The last section lists what is not signed off or not checked.

Changes in release 3.1
----------------------

Registers
~~~~~~~~~

A write to ``ERR_STATUS`` clears the bits written as 1 at the first core edge of the AXI cycle that follows the write, and no longer at the second. A new error at either core edge of that cycle now stays set, and so does ``STATUS`` bit 4, which follows ``ERR_STATUS``. An error that sets its bit before the clear acts, at the AXI edge at which the write takes effect or earlier, is cleared with it, as before. The counters' clear (``CTRL`` bit 0) still acts at both core edges. ``ID`` reads ``0x47504D04`` instead of ``0x47504D03``, and software that checks it must accept the new value. The GPM search array interface document (Registers, Requests that meet, Resets) gives the outcomes where a read, a new error or a reset meets a clear. Nothing else in the register map, the ports or the beats changed.

Layout
~~~~~~

26 spare cells are wired in on M2 to M4 (one flip-flop, 19 gates and six buffers, all in the register block's groups), and four hold buffers that the change left without a load are tied off and listed as reclaimed. No cell was added, removed, moved or resized, and the clock trees, the scan chains (874 or 875 flip-flops each), the pins and M5 to M9 are release 3.0's. ``gpm_array_spares.txt`` marks the used and the reclaimed cells. Every register still lies within 40 um of a spare group that has a spare of every kind.

Views
~~~~~

``flow/views/compare_views.py`` compared the views of release 3.1 with release 3.0's, both written in the same run, release 3.0's from its rebuilt database (``make compare-views``). The abstract, its pins and their order are identical. The timing models changed at the ports below by more than 0.5 ps, largest change of each kind (ps, new less old, in the release run of release 3.1, which gave the working build's figures):

====================  ==============================  ======  ======  ======
Port                  Arc                             SS      TT      FF
====================  ==============================  ======  ======  ======
``s_axi_araddr[*]``   setup to ``s_axi_aclk``         -5.98   -2.85   -2.42
``s_axi_araddr[*]``   hold to ``s_axi_aclk``          +0.66           -1.45
``s_axi_arvalid``     hold to ``s_axi_aclk``          +0.81   +0.54
``s_axi_wdata[*]``    setup to ``s_axi_aclk``         -0.79   -0.52
``s_axi_rdata[*]``    clock to output                 +1.55   +1.02   +0.69
``job_ready``         clock to output                 +2.29   +1.54   +1.15
``pred_ready``        clock to output                 +0.67
``src_ready``         clock to output                 +0.64
``res_valid``         clock to output                 +0.58
``rst_n``             setup to ``clk``                +1.17   +0.70
====================  ==============================  ======  ======  ======

A blank cell changed by less than 0.5 ps. The new loads on the read-address decode and on the core reset hang behind spare buffers, so the setup of ``s_axi_araddr`` improved where the read-data registers lost their hold buffers, and no port moved by more than 6 ps. The chip may keep its timing of the block within those figures or read the three models again. The allowance of the paths between the clocks for the offset of ``s_axi_aclk`` moved by at most 1.0 ps from release 3.0's, and the published window holds (Window of s_axi_aclk).

Test-mode timing
~~~~~~~~~~~~~~~~

The capture constraints no longer hold ``scan_en`` low, so that capture times it as data at every SE pin (Port budgets), and the hand-off constraints of ``capture`` at each corner leave it free too. The layout, the netlists, the timing models and the other hand-off constraints did not change. Read again: the constraints of ``capture`` at SS, TT and FF.

Changes in release 3.0
----------------------

Function and registers
~~~~~~~~~~~~~~~~~~~~~~

Nothing changed at the ports or in the registers, cycle for cycle. ``ID`` still reads ``0x47504D03``, because the function and its errata are release 2.1's.

Layout
~~~~~~

Every base layer and every metal layer is new. The block was synthesized again from release 2.1's RTL and placed, clocked and routed anew: 91,762 cells without taps, fill and macros, of them 2,120 spare cells in 95 groups, and a standard-cell area without the spares 2.5% under release 2.1's. The scan chains are ordered by clock leaf, so the order of the flip-flops in each chain changed (16 chains of 874 or 875). Every register now lies within 40 um of a spare group with a spare of every kind, and ``gpm_array_spares.txt`` lists every spare as free. The grid gained four M5 strap pairs at the row ends beside the macros. The M8 and M9 straps, the supply pins and the bump map that the block expects are unchanged.

Views
~~~~~

``flow/views/compare_views.py`` compared the views of release 3.0 with those of release 2.1, both written from their routed databases in the working build:

.. code-block:: text

   LEF: identical
   LEF pin order: same (490 PIN statements)
   LEF OBS: identical
   Liberty ss: 5225 differences over 0.01 fF or 0.5 ps
   Liberty tt: 5254 differences over 0.01 fF or 0.5 ps
   Liberty ff: 5244 differences over 0.01 fF or 0.5 ps

The abstract, its pins and their order are unchanged. Every timing model changed, as the paths behind every port are new, and the chip must read all three again and re-time every interface of the block. The port timing against the neighbours' 380 ps passes with at least 24.1 ps of setup at SS (west inputs) and 26.9 ps of hold at FF (result outputs), and the paths between the clocks allow 63.0 ps of lead and 55.9 ps of lag of ``s_axi_aclk`` against the published 30 and 25 ps. The hand-off constraints, netlists, DEF, SPEF, GDS, the spare list, the virus vectors and the IR maps are new too.

Changes in release 2.1
----------------------

Registers
~~~~~~~~~

``STATUS`` bit 4 (errors pending) reads 1 while any bit of ``ERR_STATUS`` is 1, and 0 while the core domain is in reset. ``ID`` reads ``0x47504D03`` instead of ``0x47504D02``, and software that checks it must accept the new value. The interface document also corrects the rule where a write to ``ERR_STATUS`` meets a new error: the write clears at both core edges of the AXI cycle after it, and a new error of a bit being cleared is lost when it sets the bit at the first of them. Release 2.0 and every earlier release behave so. Software that must not miss an error compares ``CNT_JOB_ERRORS`` before and after the clear (the GPM search array interface document, Registers). Nothing else in the register map, the ports or the beats changed.

Layout
~~~~~~

No cell was added, removed, moved or resized, and the base layers, the clock trees, the pins and M5 to M9 with their vias are those of release 2.0. Seven spare gates are wired in on M2 to M4 with the vias up to M4, and three hold buffers that the change left without a load (``hold25473``, ``hold25430``, ``hold16670``) have their inputs tied low and count as reclaimed spares. 27 nets changed, seven of them new (``eco_2_1_*``). The hand-off view ``gpm_array_spares.txt`` marks each spare as free, used or reclaimed. The spares' gap beside the lanes' mask macros stays, since a metal-only change adds no cell: the weight slices of lanes 1 and 3 and the east registers of lanes 2 and 3 are up to 74 um from a spare, and the strip east of the mask macros has no group (the GPM search array specification, Floorplan, Spare cells).

Views
~~~~~

``flow/views/compare_views.py`` compared the views of release 2.1 with those of release 2.0, both written from their routed databases in the working build:

.. code-block:: text

   LEF: identical
   LEF pin order: same (490 PIN statements)
   LEF OBS: identical
   Liberty ss: 70 differences over 0.01 fF or 0.5 ps
   Liberty tt: 70 differences over 0.01 fF or 0.5 ps
   Liberty ff: 49 differences over 0.01 fF or 0.5 ps

The abstract is unchanged. The timing models moved on the AXI read port: the setup of ``s_axi_arvalid`` grew by up to 31.7 ps at SS, because the read-accept net that it drives now also feeds a spare gate 75 um away, the clock-to-output of ``s_axi_rdata[2]`` to ``[15]`` moved by -1.1 to +1.3 ps and their output capacitance by up to 0.06 fF, from new wires beside their nets, and a few ``s_axi_araddr`` and ``s_axi_wdata`` arcs by under 1.4 ps. Of the hand-off constraints only those of ``func`` at SS changed: they publish the AXI registers' clock arrival at 349.2 ps instead of 349.1 ps. Every port still meets the neighbours' budgets in the release run's port timing, and the published window of ``s_axi_aclk`` holds with the same allowance as in release 2.0. Read again: the netlists, the routed DEF and database, the GDS (changed on M2 to M4 and the vias V1 to V3 only), the SPEF, the timing models of every corner, the constraints of ``func`` at SS, the spare list and the power-virus vectors. The abstract LEF and the other hand-off constraints are unchanged.

Changes in release 2.0
----------------------

Netlist and placement
~~~~~~~~~~~~~~~~~~~~~

The RTL, the registers, the ports and the beats are those of release 1.2. The netlist is a new synthesis of that RTL, and every cell is placed and routed anew: 94,093 logic cells after routing (88,367 in release 1.2), of which 1,992 are spare cells, and 22 SRAM macros in the same places. Instance and net names of the logic differ from release 1.2's, so nothing that names them (constraints on internal pins, back-annotation, probes) carries over.

Spare cells
~~~~~~~~~~~

The block holds 89 groups of spare cells (the GPM search array specification, Floorplan, Spare cells), whose names start with ``spare_g``. The hand-off view ``gpm_array_spares.txt`` lists each with its cell, place, group and clock. Their outputs are unconnected by design, and their inputs are tied through their group's own tie cells. A netlist lint at the chip that flags unconnected outputs or constant inputs should waive the cells named ``spare_g*``. The 212 spare flip-flops are clocked (204 on ``clk``, 8 on ``axi_clk``), on the scan enable, and in the 16 scan chains, which now hold 873 or 874 flip-flops each (860 or 861 in release 1.2). A chip's scan patterns must be generated again for the new chains. The spares draw leakage and, at their flip-flops, clock power, which the power figures below include.

Pins and outline
~~~~~~~~~~~~~~~~

The die, the core, the pins, their order and the supply straps are unchanged. ``flow/views/compare_views.py`` compared the abstract of release 2.0 with that of release 1.2:

.. code-block:: text

   LEF macro gpm_array: CLASS BLOCK, SIZE 282.852 BY 226.26, 490 pins in old and 490 in new
   LEF: identical
   LEF pin order: same (490 PIN statements)
   LEF OBS: identical

Sign-off's ``frozen`` check holds the pins, their order and the outline against the routed DEF of release 1.2, which the build makes again and checks byte for byte.

Timing models
~~~~~~~~~~~~~

Every timing model changed, since every path was laid out anew. The comparison finds about 5,200 to 5,400 differences a corner over 0.01 fF or 0.5 ps. The largest at any point of the tables:

======  ==================  ===================  ====================  ===================  ============================
Corner  Setup arcs          Hold arcs            Clock to output       Pin capacitance      ``clk`` tree, latest path
======  ==================  ===================  ====================  ===================  ============================
SS      -120.9 to +113.7    -105.8 to +97.2 ps   -209.6 to +146.7 ps   -15.75 to +13.61 fF  389.4 to 369.0 ps
TT      -75.6 to +80.6 ps   -77.3 to +62.4 ps    -109.9 to +88.7 ps    -15.75 to +13.61 fF  294.2 to 277.7 ps
FF      -57.0 to +57.7 ps   -61.0 to +41.0 ps    -72.4 to +73.6 ps     -15.75 to +13.61 fF  237.9 to 226.8 ps
======  ==================  ===================  ====================  ===================  ============================

The largest changes are on the AXI read data, whose outputs and inputs now have other paths, and on the job and west inputs. The core tree's latency, which a chip tree that balances against the block reads from the model, fell by 11 to 20 ps; ``s_axi_aclk``'s by 3 to 8 ps. The block's own port timing against the neighbours at 380 ps passes every group in the release run, and the published window of ``s_axi_aclk`` (30 ps lead, 25 ps lag) holds ("Release 2.0").

Views to read again
~~~~~~~~~~~~~~~~~~~

Read every view again except the abstract LEF, which is unchanged: the netlists, the routed DEF and database, the GDS, the SPEF, the timing models of every corner, the hand-off constraints of every mode and corner, the power-virus vectors and the new spare list.

Changes in release 1.2
----------------------

Registers
~~~~~~~~~

``CNT_RES_STALL`` (``0x038``, read-only) counts the core cycles in which ``res_valid`` is high and ``res_ready`` is low, and behaves as the other counters: it wraps at 2^32, ``CTRL[0]`` clears it, the core reset clears it, and it reads 0 while the core domain is in reset. A write to ``0x038`` now gets ``OKAY`` instead of ``SLVERR``. ``ID`` reads ``0x47504D02`` instead of ``0x47504D01``, and software that checks it must accept the new value. Nothing else in the register map, the ports or the beats changed (the GPM search array interface document, Registers).

Pins and outline
~~~~~~~~~~~~~~~~

The die, the core, the pins and the supply straps are unchanged. ``flow/views/compare_views.py`` compared the abstract of release 1.2 with that of release 1.1:

.. code-block:: text

   LEF macro gpm_array: CLASS BLOCK, SIZE 282.852 BY 226.26, 490 pins in old and 490 in new
   LEF: identical
   LEF pin order: same (490 PIN statements)
   LEF OBS: identical

Sign-off's ``frozen`` check holds the placement of every start cell, the pins, their order, the outline and the clock tree against the routed DEF of release 1.1 ("Release 1.2").

Timing models
~~~~~~~~~~~~~

``res_ready`` keeps its input capacitance at every corner (4.4145 fF at SS, 4.6074 fF at TT, 4.9081 fF at FF), and its setup and hold arcs moved by at most 1.53 ps:

======  ===========  ======================  ======================
Corner  Capacitance  Setup arcs, largest     Hold arcs, largest
======  ===========  ======================  ======================
SS      unchanged    under 0.5 ps            +0.51 ps
TT      unchanged    under 0.5 ps            under 0.5 ps
FF      unchanged    -1.53 ps                under 0.5 ps
======  ===========  ======================  ======================

The arcs that moved by more than 0.5 ps, or the capacitances by more than 0.01 fF, are these, with the largest change at any point of their tables (a positive change is a later output or a longer setup or hold requirement). ``flow/views/compare_views.py`` lists each of them:

===========================================================  ===========================  =============  =============  =============
Pins                                                         Quantity                     SS             TT             FF
===========================================================  ===========================  =============  =============  =============
``s_axi_araddr``                                             setup and hold arcs          +76.6 ps       +49.0 ps       +35.5 ps
``s_axi_awaddr``                                             setup and hold arcs          +47.0 ps       +27.9 ps       +16.1 ps
``s_axi_wvalid``, ``s_axi_arvalid``, ``s_axi_awvalid``       setup and hold arcs          +33.6 ps       +22.2 ps       +15.3 ps
``s_axi_rdata``                                              clock to output              +12.6 ps       +7.9 ps        -5.5 ps
``s_axi_arready``, ``s_axi_awready``, ``s_axi_wready``       clock to output              +9.9 ps        +6.7 ps        +4.4 ps
``s_axi_rvalid``, ``s_axi_bvalid``                           clock to output              +6.5 ps        +3.7 ps        +2.6 ps
``res_valid``, ``job_ready``, ``pred_ready``, ``src_ready``  clock to output              +6.6 ps        +4.6 ps        +3.5 ps
``job_data``                                                 setup and hold arcs          +7.6 ps        +5.1 ps        +3.7 ps
``rst_n``                                                    setup arc                    -6.1 ps        -3.8 ps        -2.5 ps
``s_axi_aclk``, ``clk``                                      clock tree and period arcs   +7.9 ps        +5.1 ps        +3.8 ps
``res_data``, ``s_axi_wdata`` and others                     setup, hold and output arcs  2.9 ps         1.8 ps         1.2 ps
``s_axi_rdata``                                              capacitance                  +2.11 fF       +2.11 fF       +2.11 fF
``s_axi_wdata``                                              capacitance                  +0.57 fF       +0.57 fF       +0.57 fF
``s_axi_araddr``, ``s_axi_awaddr``                           capacitance                  up to 0.28 fF  up to 0.28 fF  up to 0.28 fF
===========================================================  ===========================  =============  =============  =============

The AXI inputs now also feed the new read decode and the write listing of ``0x038``, and the ready and valid outputs are gated by reset nets that also feed the new count. The block's own port timing against the neighbours at 380 ps still passes every group, with ``res_ready`` the worst at 6.8 ps of setup from ideal pins, and the window of ``s_axi_aclk`` keeps the published 30 ps of lead and 25 ps of lag (the paths allow 31.1 and 27.4 ps). The port timing of each group before and after is in "ECO 01".

Views to read again
~~~~~~~~~~~~~~~~~~~

Read every view again except the abstract LEF, which is unchanged: the netlists (new cells and nets), the routed DEF and database, the GDS, the SPEF, the timing models, the hand-off constraints (their published register arrivals moved by at most 0.5 ps) and the power-virus vectors, whose netlist run now includes the new cells.

Placement
---------

You must place the block in orientation R0, as it was built. Its west edge then faces motion compensation and its north edge the mode-decision controller. The test ports stand on the south edge, and the east edge has no signal pins. A rotated or mirrored block puts its ports on the wrong edges and its supply straps off the bump grid described below, so no other orientation is supported.

=====================  ==============================================  =============================================
Item                   Value                                           Source
=====================  ==============================================  =============================================
Die                    282.852 x 226.260 um, 63,998 um2                the specification, Outline
Core                   278.532 x 221.940 um, 2.16 um inside each edge  the specification, Outline
Rows                   822 rows of 0.27 um, 5,158 sites of 0.054 um    the specification, Outline, and the routed DEF
Utilization, routed    63.5%                                           release run of 3.0, sign-off
Cells                  91,762 placed, 22 SRAM macros                   release run of 3.0
=====================  ==============================================  =============================================

The block's origin is the lower-left corner of its die, at (0, 0) in its DEF and its abstract. The coordinates in this document count from it. The origin must stand on a VSS bump site of the chip's bump grid.

Power
-----

Supplies and layers
~~~~~~~~~~~~~~~~~~~

The block has one supply domain, ``VDD`` and ``VSS``, with no power switches. Its supply pins are its M9 straps, 51 of ``VDD`` and 50 of ``VSS``, each 1.6 um wide and running north to south over the height of the core. The straps of one net repeat every 50/9 um (5.556 um), with those of the other net halfway between. M8 repeats the pattern east to west. The grid below is that of the specification, IR drop, as the routed layout has it.

=====  ==========  ==========  ========================  ==========================================
Layer  Direction   Width (um)  Pitch of a VDD-VSS pair   Use
=====  ==========  ==========  ========================  ==========================================
M1     horizontal  0.018       0.54 um                   rails along the rows
M2     horizontal  0.018       0.54 um                   rails over the M1 rails
M5     vertical    0.12        5.4 um                    straps, which also take the SRAMs' M4 pins
M6     horizontal  0.288       5.4 um                    straps
M7     vertical    0.544       10.8 um                   straps
M8     horizontal  1.6         5.556 um                  straps, power only
M9     vertical    1.6         5.556 um                  straps and supply pins, power only
=====  ==========  ==========  ========================  ==========================================

Signals use M1 to M7 (the specification, Floorplan), and M8 and M9 carry power only. The specification reserves no tracks over the block for chip routing, so what the chip may route over the block is what the obstructions of the abstract leave free.

At the power virus the block draws 135.9 mW, 38.6 mW of it in the SRAMs at their estimated power, and 0.36 mW in the spare cells (release run of 2.0). The standard cells draw 98.4 mW in the virus and 59.8 mW in the sustained workload (the virus ratio of the same run).

Bump grid
~~~~~~~~~

The power grid was designed for the bump grid below, and sign-off fed it there. These are requirements on the chip's bump map.

* ``VDD`` and ``VSS`` bumps stand in two arrays at a 50 um pitch in x and in y over the whole block.
* ``VSS`` bump centres stand at (50i, 50j) um from the block's origin, so that the origin itself is a ``VSS`` bump site.
* ``VDD`` bump centres stand at (25 + 50i, 25 + 50j) um, 25 um off the ``VSS`` array in x and in y.
* Each pad is taken as 16 um square until the chip's bump map sets it. Such a pad covers three M9 straps of its net, and sign-off fed each of them at five points 3 um apart. A pad narrower than about 12.7 um covers only the strap under its centre, and that case was not analysed.

These positions follow from the floorplan's bump settings (a pitch of 50 um and an offset of 25 um) and put each bump on the centre of an M9 strap of its net.

===========  =============================  ==========================  =====  ===========
Net          Bump columns, x (um)           Bump rows, y (um)           Bumps  Feed points
===========  =============================  ==========================  =====  ===========
``VDD``      25, 75, 125, 175, 225, 275     25, 75, 125, 175, 225       30     396
``VSS``      0, 50, 100, 150, 200, 250      0, 50, 100, 150, 200        30     352
===========  =============================  ==========================  =====  ===========

The bump and feed point counts are those of the run record "IR 01: denser top straps and the edge pads" (layout of commit ``9c765c0`` and later).

Twenty of these pads reach over the die's edge: the ``VDD`` column at x = 275 um (by 0.15 um) and the ``VDD`` row at y = 225 um, and the ``VSS`` column at x = 0 and the ``VSS`` row at y = 0. Each feeds the straps under its part inside the core. Except for the ``VDD`` column at x = 275 um, they also stand over the blocks around this one and carry their current too. Your bump map should place them where the grid expects them. Without any of the twenty, sign-off's static drop at the virus power is 1.94% on ``VDD`` and 1.09% on ``VSS``, still under the limit of 2.5% (``make ir-without-edge-pads`` on the release run of 2.0, as run record "IR 02: the drop without the edge pads" describes), so the block does not depend on them.

IR drop
~~~~~~~

The specification allows 3% of static drop a rail at 1.2 times the power-virus power, which is 2.5% at the virus power itself (the specification, IR drop). The SRAMs are taken at their estimated power, so these figures are estimates.

====  =================  =====  =====================
Rail  Drop at the virus  Limit  Without the edge pads
====  =================  =====  =====================
VDD   1.05% (7.4 mV)     2.5%   1.76%
VSS   1.01% (7.1 mV)     2.5%   1.01%
====  =================  =====  =====================

The drops are those of the release run of release 3.0 (release 2.1's: 1.13% and 1.09%, and 1.94% and 1.09% without the edge pads), and its maps are ``doc/images/ir_release_3_0_vdd.png`` and ``ir_release_3_0_vss.png``. The worst points of both rails lie among the inner bumps over lanes 0 and 3, at buffers of the lanes' gated clock trees. Release 3.0's grid adds strap pairs at the row ends beside the macros, where release 1.1's worst point stood (run records "IR 05" and "Release 3.0").

Pins
----

Each signal pin is a shape 0.024 um wide that reaches 0.084 um in from the die's edge. The west pins stand on the block's M4 tracks and the north and south pins on its M5 tracks, which run 0.048 um apart from 0.012 um off the origin. Bit 0 of each bus stands nearest the origin. Positions are the pin centres along the edge, from the routed DEF of commit ``6b7bb58``, whose pins are those of the signed-off layout. The supply pins are the M9 straps above.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 8 26 20

   * - Pins
     - Dir
     - Width
     - Side
     - Layer
     - Position (um)
     - Clock
   * - ``pred_valid``
     - in
     - 1
     - west
     - M4
     - y = 97.884
     - ``clk``
   * - ``pred_ready``
     - out
     - 1
     - west
     - M4
     - y = 98.028
     - ``clk``
   * - ``pred_data``
     - in
     - 128
     - west
     - M4
     - y = 98.172 to 116.460
     - ``clk``
   * - ``src_valid``
     - in
     - 1
     - west
     - M4
     - y = 116.604
     - ``clk``
   * - ``src_ready``
     - out
     - 1
     - west
     - M4
     - y = 116.748
     - ``clk``
   * - ``src_data``
     - in
     - 80
     - west
     - M4
     - y = 116.892 to 128.268
     - ``clk``
   * - ``job_valid``
     - in
     - 1
     - north
     - M5
     - x = 31.308
     - ``clk``
   * - ``job_ready``
     - out
     - 1
     - north
     - M5
     - x = 31.788
     - ``clk``
   * - ``job_data``
     - in
     - 64
     - north
     - M5
     - x = 32.268 to 62.508
     - ``clk``
   * - ``res_valid``
     - out
     - 1
     - north
     - M5
     - x = 71.868
     - ``clk``
   * - ``res_ready``
     - in
     - 1
     - north
     - M5
     - x = 72.348
     - ``clk``
   * - ``res_data``
     - out
     - 64
     - north
     - M5
     - x = 72.828 to 103.068
     - ``clk``
   * - ``s_axi_awaddr``
     - in
     - 12
     - north
     - M5
     - x = 110.028 to 115.308
     - ``s_axi_aclk``
   * - ``s_axi_awready``
     - out
     - 1
     - north
     - M5
     - x = 115.788
     - ``s_axi_aclk``
   * - ``s_axi_awvalid``
     - in
     - 1
     - north
     - M5
     - x = 116.268
     - ``s_axi_aclk``
   * - ``s_axi_wdata``
     - in
     - 32
     - north
     - M5
     - x = 116.748 to 131.628
     - ``s_axi_aclk``
   * - ``s_axi_wready``
     - out
     - 1
     - north
     - M5
     - x = 132.108
     - ``s_axi_aclk``
   * - ``s_axi_wstrb``
     - in
     - 4
     - north
     - M5
     - x = 132.588 to 134.028
     - ``s_axi_aclk``
   * - ``s_axi_wvalid``
     - in
     - 1
     - north
     - M5
     - x = 134.508
     - ``s_axi_aclk``
   * - ``s_axi_bready``
     - in
     - 1
     - north
     - M5
     - x = 134.988
     - ``s_axi_aclk``
   * - ``s_axi_bresp``
     - out
     - 2
     - north
     - M5
     - x = 135.468 to 135.948
     - ``s_axi_aclk``
   * - ``s_axi_bvalid``
     - out
     - 1
     - north
     - M5
     - x = 136.428
     - ``s_axi_aclk``
   * - ``rst_n``
     - in
     - 1
     - north
     - M5
     - x = 138.444
     - asynchronous, synchronized on ``clk``
   * - ``clk``
     - in
     - 1
     - north
     - M5
     - x = 140.412
     - core clock
   * - ``s_axi_aclk``
     - in
     - 1
     - north
     - M5
     - x = 142.428
     - AXI clock
   * - ``s_axi_araddr``
     - in
     - 12
     - north
     - M5
     - x = 146.412 to 151.692
     - ``s_axi_aclk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - north
     - M5
     - x = 152.172
     - asynchronous, synchronized on ``s_axi_aclk``
   * - ``s_axi_arready``
     - out
     - 1
     - north
     - M5
     - x = 152.652
     - ``s_axi_aclk``
   * - ``s_axi_arvalid``
     - in
     - 1
     - north
     - M5
     - x = 153.132
     - ``s_axi_aclk``
   * - ``s_axi_rdata``
     - out
     - 32
     - north
     - M5
     - x = 153.612 to 168.492
     - ``s_axi_aclk``
   * - ``s_axi_rready``
     - in
     - 1
     - north
     - M5
     - x = 168.972
     - ``s_axi_aclk``
   * - ``s_axi_rresp``
     - out
     - 2
     - north
     - M5
     - x = 169.452 to 169.932
     - ``s_axi_aclk``
   * - ``s_axi_rvalid``
     - out
     - 1
     - north
     - M5
     - x = 170.412
     - ``s_axi_aclk``
   * - ``scan_in``
     - in
     - 16
     - south
     - M5
     - x = 8.364 to 273.516, one chain in each sixteenth of the edge
     - ``clk`` (``scan_clk`` in shift)
   * - ``scan_out``
     - out
     - 16
     - south
     - M5
     - 0.96 um east of the ``scan_in`` bit of its chain, x = 9.324 to 274.476
     - ``clk`` (``scan_clk`` in shift)
   * - ``scan_en``
     - in
     - 1
     - south
     - M5
     - x = 140.460
     - ``clk`` (``scan_clk`` in capture, held in ``func`` and shift)
   * - ``test_mode``
     - in
     - 1
     - south
     - M5
     - x = 142.380
     - static
   * - ``VDD``, ``VSS``
     - inout
     - 1
     - top face
     - M9
     - straps over the core
     - none

Pins of a group stand 0.144 um apart on the west edge and 0.48 um apart on the north edge.

Clocks
------

=============  ==============  ==========  =======  =========================================================
SDC clock      Port            Period      Mode     Notes
=============  ==============  ==========  =======  =========================================================
``clk``        ``clk``         709 ps      func     core clock
``axi_clk``    ``s_axi_aclk``  1418 ps     func     divided by two from ``clk`` at the chip top
``scan_clk``   ``clk``         10 ns       shift    scan shift, with the AXI domain clocked from ``clk``
``scan_clk``   ``clk``         10 ns       capture  scan capture, with the AXI domain clocked from ``clk``
=============  ==============  ==========  =======  =========================================================

Each rising edge of ``s_axi_aclk`` is aligned with every other rising edge of ``clk``. The two clocks are synchronous, so the paths between them are timed as ordinary paths of one core period and carry no synchronizers (the specification, Clocks and resets). In test mode the AXI domain runs on ``clk``, and ``s_axi_aclk`` is not used.

Trees
~~~~~

The insertion delay of each tree counts from its clock port and includes the SRAM clock pins.

===========  =============  ==========  =========  ==========  ======
Tree         Insertion cap  Latest, SS  Skew cap   Skew, SS    Sinks
===========  =============  ==========  =========  ==========  ======
``clk``      380 ps         366.2 ps    60 ps      16.2 ps     13,880
``axi_clk``  450 ps         381.5 ps    60 ps      3.4 ps      135
===========  =============  ==========  =========  ==========  ======

The caps are those of the specification, Clock tree, and the measured figures those of the clock report in the release run of release 3.0. The sinks include the 220 spare flip-flops. The clock check of sign-off measured 34.3 ps of skew in the same run. The flow keeps the core tree's latest sink 12 ps under the cap, so that a later change on the spares has room on the tree.

Port-register arrival
~~~~~~~~~~~~~~~~~~~~~

Both neighbours trade full-rate registered data with the block. Their port registers launch and capture at the latency that their trees are built to, 380 ps at the slow corner. The block's port registers (568 on ``clk`` and 126 on ``axi_clk``) are therefore brought to a target arrival just under that latency, and the port budgets count from their mean arrival. The target is 365 ps on ``clk`` and 380 ps on ``axi_clk`` at the slow corner, with a tolerance of +15 ps and -25 ps (the specification, Port timing). At the typical and fast corners the target, its tolerance and the neighbours' latency scale with the ratio of the tree's mean arrival at that corner to its mean arrival at the slow corner, which assumes that the neighbours' trees are built of the same kit's cells.

===========  ======  ========  ===============  ==============  ===================
Tree         Corner  Target    Tolerated range  Mean, measured  Neighbours' latency
===========  ======  ========  ===============  ==============  ===================
``clk``      SS      365.0 ps  340.0 to 380.0   357.5 ps        380.0 ps
``clk``      TT      268.5 ps  250.1 to 279.6   266.0 ps        279.6 ps
``clk``      FF      214.6 ps  199.9 to 223.4   214.7 ps        223.4 ps
``axi_clk``  SS      380.0 ps  355.0 to 395.0   379.4 ps        380.0 ps
``axi_clk``  TT      272.8 ps  254.9 to 283.6   272.4 ps        272.8 ps
``axi_clk``  FF      211.6 ps  197.6 to 219.9   211.2 ps        211.5 ps
===========  ======  ========  ===============  ==============  ===================

The targets, ranges and means are those of the clock report, and the neighbours' latency that of the port timing, both in the release run of release 3.0. These arrivals count from an ideal edge at the input of a ``BUFx4_ASAP7_75t_R`` that drives each clock port, as the constraints drive every input. The timing models and the hand-off constraints count from an ideal edge at the block's pin instead, and the same registers then arrive earlier, by the driver's delay and by the effect of its slew on the root of each tree:

============  ========  ========  ========
Clock         SS        TT        FF
============  ========  ========  ========
``clk``       320.2 ps  242.8 ps  199.2 ps
``axi_clk``   351.3 ps  255.1 ps  199.5 ps
``scan_clk``  322.2 ps  241.2 ps  195.7 ps
============  ========  ========  ========

These are the figures that the hand-off constraints of release 3.0 publish as ``clk_register_arrival_ps`` and the like (run record "Views 01: timing models against the routed block" describes how they are measured). For ``scan_clk`` the figure is the mean over every register, as the shift constraints count it. With your own clock driver the arrival falls between the two sets, according to its slew.

The budgets assume that the chip delivers ``clk`` to this block's port and to the neighbours' clock ports at the same time, and ``s_axi_aclk`` likewise. A difference at the chip top takes from the port slacks of the next section one for one.

Window of s_axi_aclk
~~~~~~~~~~~~~~~~~~~~

The chip's divider and its two trees up to the block's ports set the offset of ``s_axi_aclk`` against ``clk``. The rising edge of ``s_axi_aclk`` at its pin must fall between 30 ps before and 25 ps after the ``clk`` edge that it is aligned with, at all three corners (the specification, Clocks and resets). Hold at the fast corner bounds the window on both sides, on scan connections between the two domains. The delivered layout allows 62.9 ps of lead and 56.9 ps of lag with the clock pins driven by a ``BUFx4_ASAP7_75t_R``, as the constraints drive every input, and 68.2 ps and 54.6 ps with ideal edges at the pins, as the timing models see them, both at the fast corner. Setup leaves at least 43.4 ps at the slow corner inside the window (port timing of the sign-off run in run record "Scan enable 01"). The hand-off constraints carry the window as uncertainty on the paths between the two clocks. The offset does not apply in shift or capture, where ``clk`` clocks both domains.

Port budgets
------------

A budget is the time outside the block, each way, from the neighbour's register to the port for an input, and from the port to the neighbour's register for an output. It counts from the mean port-register arrival above. Sign-off times the paths inside with 21 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation. The minimum delay outside is 0 ps on all ports in every mode. Sign-off takes each input as driven by the kit's ``BUFx4_ASAP7_75t_R`` and each port as loaded with 10 fF, so a weaker driver or a larger load is not covered.

=====================  =========================================================  ==============  ====================  ==========================
Interface              Ports                                                      Clock           Budget in ``func``    In shift, capture
=====================  =========================================================  ==============  ====================  ==========================
West                   ``pred_``, ``src_``                                        ``clk``         320 ps                3 ns
Jobs                   ``job_``                                                   ``clk``         285 ps                3 ns
Results                ``res_``                                                   ``clk``         355 ps                3 ns
AXI4-Lite              ``s_axi_`` channels                                        ``axi_clk``     710 ps                3 ns
Scan data              ``scan_in``, ``scan_out``                                  ``clk``         355 ps                3 ns
Scan enable            ``scan_en``                                                ``clk``         held low, not timed   3 ns, timed in capture
Test mode              ``test_mode``                                              none            static, not timed     static, not timed
Resets                 ``rst_n``, ``s_axi_aresetn``                               see below       355 ps                3 ns
=====================  =========================================================  ==============  ====================  ==========================

The budgets are those of the specification, Port timing, and of the constraints of each mode. In shift and capture each port has 3 ns of the 10 ns ``scan_clk`` period, and the reset inputs are timed as data that the tester drives. The AXI4-Lite ports connect only to registers of the AXI domain, because a path to a ``clk`` register would have 709 ps against 710 ps outside. In ``func`` the reset inputs are asynchronous. Each has a bound of one core period (709 ps) to the first flip-flop of its synchronizer and no hold check.

``scan_en`` is held low in ``func`` and high in shift, and capture times it as data. After the last shift cycle it may fall up to 3 ns after a ``clk`` edge and must reach every SE pin before the capture edge, and after the capture edge it may rise at once but must not reach an SE pin inside its hold window. Its buffer tree reaches the 13,989 SE pins from 142.4 ps (FF) to 857.5 ps (SS) after the port, which leaves 5,955.6 ps of setup at SS and 107.4 ps of hold at FF (port timing of the sign-off run in run record "Scan enable 01"). ``test_mode`` is static: it changes only while both clocks are low (Test mode), so every mode holds it by case analysis and none times it.

The port timing times all port paths of ``func`` with the neighbours' clocks at their latency, with 5% on-chip variation on it. Its worst slacks, with the constraints' drivers, leave this much for differences in clock arrival at the chip top (port timing of the release run of release 3.0):

==============  ===============  ==============
Ports           Setup slack, SS  Hold slack, FF
==============  ===============  ==============
West inputs     24.1 ps          45.5 ps
West outputs    67.5 ps          68.6 ps
Job inputs      27.6 ps          45.0 ps
Job outputs     90.6 ps          70.6 ps
Result inputs   30.2 ps          48.5 ps
Result outputs  63.9 ps          26.9 ps
AXI inputs      100.3 ps         37.1 ps
AXI outputs     198.1 ps         41.3 ps
Scan inputs     33.9 ps          32.0 ps
Reset inputs    124.6 ps         not timed
==============  ===============  ==============

From ideal pins the worst setup is 27.2 ps (``job_valid`` at SS) and the worst hold 12.3 ps (the result outputs at FF, ``res_data[14]``), against 34.7 ps and 21.3 ps in releases 2.0 and 2.1. The layout is repaired against the neighbours' latency ("Route 08"), with the budgets read again on the routed tree ("Power 02"). The scan inputs are ``scan_in`` alone, because ``func`` holds ``test_mode`` and ``scan_en``. The scan outputs have no path in ``func``, because ``test_mode`` holds them low.

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Both are active low and asserted asynchronously. Each is synchronized inside, at assertion and at release, by two flip-flops on its domain's clock (the interface document, Resets).

==================  ===========  ================  ====================================
Reset               Domain       Clock             Minimum length
==================  ===========  ================  ====================================
``rst_n``           core         ``clk``           2.127 ns, three ``clk`` periods
``s_axi_aresetn``   AXI          ``s_axi_aclk``    4.254 ns, three ``s_axi_aclk`` periods
==================  ===========  ================  ====================================

The minimum length counts one edge lost to a pulse that starts in the synchronizer's setup window, two synchronizer edges and the clearing edge, so the domain's clock must run while its reset is low. The reset takes effect at the second rising edge of its clock after the input falls (edge E). Transfers up to and including edge E complete normally. From just after edge E the ready and valid outputs of the domain are low, and at edge E + 1 all registers of the domain are reset, including those behind clock gates, which the reset holds open. After the input rises, the domain leaves reset at the second rising edge of its clock. ``job_ready`` and the AXI readies rise exactly one cycle later, and ``pred_ready`` and ``src_ready`` once a header has been taken. A transfer offered in that first cycle is accepted.

Each reset can be asserted alone at any time, and the other domain keeps running. SRAM contents are not cleared. A CU reads only the rows that its own load wrote, except the rows that a short load left unsent (``ERR_STATUS`` bit 4).

* ``rst_n`` alone resets the banks' load state, the sequencer, the lanes, the weight generator, the rank and result buffer, the counters, ``STATUS`` and ``ERR_STATUS``. It discards the jobs, rows and results that the block holds, including those transferred at or before edge E. Motion compensation and the mode-decision controller must restart their traffic for the CU in progress. While the core domain is in reset, a read of ``STATUS`` returns bit 3 set, and the counters and ``ERR_STATUS`` read 0.
* ``s_axi_aresetn`` alone resets the AXI4-Lite port, ``CTRL`` and ``SCRATCH``, and abandons any AXI transaction in progress. The AXI manager must be reset with the port. A counter clear that was already accepted still acts.

Test mode
---------

``test_mode`` must be held low in functional operation, and ``scan_en`` must be held low while ``test_mode`` is low, because it drives the scan enable of every flip-flop. Change ``test_mode`` only while ``clk`` and ``s_axi_aclk`` are both low, so that the clock mux of the AXI domain passes no short pulse. With ``test_mode`` high the clock gates are open, the AXI domain is clocked from ``clk``, and each reset input drives its domain's reset directly, past its synchronizer. With ``scan_en`` also high the 16 chains shift from ``scan_in`` to ``scan_out`` on ``clk`` at the 10 ns ``scan_clk`` period. Each ``scan_out`` is gated by ``test_mode`` and is low in functional operation (the interface document, Test mode).

Two test modes are timed, each with its own constraints at every corner. In shift (``scan_en`` high) the chains move one bit a cycle. In capture (``scan_en`` low) every flip-flop takes its functional input for one ``clk`` pulse at the ``scan_clk`` period, with the clock gates open, the AXI domain on ``clk`` through its mux, and the reset inputs applied directly as data. Capture therefore times the functional paths inside each domain, the paths between the domains on one clock, and the reset inputs through their bypass. It also leaves ``scan_en`` free, so that its fall before the capture edge and its rise after it are timed at every SE pin (Port budgets). In capture the AXI tree is clocked 9.2 ps after the mean of the core tree at the fast corner, and the worst hold between the domains is 29.4 ps into the AXI domain and 50.9 ps out of it, with no hold buffer added for capture (run record "Capture 01").

The chains hold all flip-flops except the four reset synchronizer flip-flops, two per domain, which must not change while a reset is being captured. Scan data passes through each flip-flop inverted, because the kit's scan flip-flop has only an inverted output, so a chain of odd length delivers the complement of what entered it.

=======  ====================  ==========================
Chains   Flip-flops per chain  ``scan_out`` against input
=======  ====================  ==========================
0 to 4   875                   inverted
5 to 15  874                   true
=======  ====================  ==========================

The 13,989 flip-flops, the 220 spare flip-flops among them, and the chain lengths are those of the chain record that the layout build writes (``build/pnr/scan_chains_final.txt``), with each chain's flip-flops in order from ``scan_in``. Release 3.0 orders each chain by clock leaf once the tree is built, so the order differs from release 2.1's. The record's check against the routed netlist of the release run of release 3.0 reported ``16 chains of 874 to 875, 13989 flip-flops, record consistent``, and the scan shift simulation of that netlist passed 1,750 shift cycles at 100 MHz through the 16 chains.

SRAM models
-----------

The 22 SRAMs are the kit's fakeram macros, which have no characterized model and no layout.

=====================  =====  ================  ==============================
Macro                  Count  Size              Power taken for IR and power
=====================  =====  ================  ==============================
``fakeram_256x128``    14     16.72 x 84 um     2.0 mW each at full rate
``fakeram_256x64``     8      16.72 x 42 um     1.2 mW each at full rate
=====================  =====  ================  ==============================

The counts and sizes are those of the specification, Memories and Outline, and the power figures those of the specification, IR drop.

* Timing comes from the kit's typical-only Liberty views at all three corners, with a derate of 10% early and late on the macros instead of the 5% of the other cells. The read access is 218 ps before the derate (the specification, Read path).
* Power is the estimate alone, 37.6 mW in all, because sign-off reads copies of the views without their power groups. Sign-off's 38.8 mW of macro power adds about 1.2 mW of switching on the nets that the macros drive (sign-off run 06).
* The macros are black boxes in DRC and LVS, and the GDS holds no SRAM layout, only empty cells named after the macros.

The figures that rest on these models are estimates: the timing of paths through the macros, the block's Liberty models, the power at the virus and the IR drop. They need to be repeated with characterized memories and their layout.

Views
-----

``make views`` writes the hand-off views from the routed layout into ``build/views/gpm_array/`` and fails if one is missing or empty, and ``make virus`` writes the power-virus vectors and their activity into ``build/views/``. The file ``gpm_array_views.txt`` beside the views lists each view, what it was written from and what could not be written.

.. list-table::
   :header-rows: 1
   :widths: 30 36 14 20

   * - View
     - File
     - Target
     - Notes
   * - Routed database
     - ``gpm_array.odb``
     - ``make views``
     - other tools read the DEF
   * - Routed layout
     - ``gpm_array.def``
     - ``make views``
     - dividers inside names escaped
   * - Layout
     - ``gpm_array.gds``
     - ``make views``
     - standard cells merged, SRAM cells empty
   * - Abstract
     - ``gpm_array.lef``
     - ``make views``
     - pins, M9 supply pins, obstructions
   * - Timing models of ``func``
     - ``gpm_array_ss.lib``, ``gpm_array_tt.lib``, ``gpm_array_ff.lib``
     - ``make views``
     - one a corner
   * - Netlist
     - ``gpm_array.v``
     - ``make views``
     - without supply pins
   * - Netlist with supply pins
     - ``gpm_array_pg.v``
     - ``make views``
     -
   * - Parasitics
     - ``gpm_array.spef``
     - ``make views``
     - one for all corners, dividers inside names escaped
   * - Constraints of ``func``
     - ``gpm_array_func_ss.sdc``, ``gpm_array_func_tt.sdc``, ``gpm_array_func_ff.sdc``
     - ``make views``
     - port-register arrival and the window of ``s_axi_aclk``
   * - Constraints of shift
     - ``gpm_array_shift_ss.sdc``, ``gpm_array_shift_tt.sdc``, ``gpm_array_shift_ff.sdc``
     - ``make views``
     - port-register arrival
   * - Constraints of capture
     - ``gpm_array_capture_ss.sdc``, ``gpm_array_capture_tt.sdc``, ``gpm_array_capture_ff.sdc``
     - ``make views``
     - port-register arrival
   * - Power-virus vectors
     - ``gpm_array_virus_ports.vcd``
     - ``make virus``
     - waveform at the ports
   * - Power-virus activity
     - ``gpm_array_virus.saif``
     - ``make virus``
     - SAIF of the busy window

The timing models time every arc from the block's own pins, with no driver on any input, and carry the block's 5% on-chip variation inside their arcs, so do not derate them again. The hand-off constraints name the AXI clock mux inside the block and the SRAMs' Liberty cells, so read them with the netlist and the SPEF, not with the timing model. Each port budget in them counts from the variable ``<clock>_register_arrival_ps`` at the top. There is one SPEF, from the final extraction, for every corner, because the kit has one set of RC rules, and the routed database is readable by the layout tool alone, so other tools read the DEF.

The block is flat, but its instance and net names keep the RTL's hierarchy, such as ``g_lane[0].u_lane/_00001_``, in which the ``/`` is a character of the name. The hand-off DEF and SPEF escape every such ``/`` (``g_lane\[0\].u_lane\/_00001_``), as the netlist's escaped identifiers do, so that a reader that splits names at the divider finds them. ``make flat-timing``, the last step of ``make views``, reads the views as you would and fails on a loaded net without parasitics (run record "Flat timing 01"):

* OpenSTA (``sta``), one mode and one corner a session: the kit's libraries of the corner, the SRAM views, ``gpm_array.v``, ``gpm_array.spef`` and the hand-off constraints of each mode. Every driver with a load is annotated. The 1,449 drivers without parasitics are unconnected outputs (unused adder carries and sums, SRAM read bits that nothing reads, and 307 buffers and inverters that the timing repair left without a load). The worst slack is printed beside the layout tool's, and each difference over 2 ps is explained in the run record. All come from the hand-off constraints, which count the ports from ideal edges and carry the window of ``s_axi_aclk``.
* OpenROAD (``openroad``): the kit's LEFs and typical libraries, the SRAM views, ``gpm_array.def`` and ``gpm_array.spef``. Every driver with a load is annotated. With the netlist in place of the DEF the result is the same.

If you time shift or capture with OpenSTA or OpenROAD and the kit's sequential libraries as they are, the 21,848 registers behind the integrated clock gates are not timed, because with ``SE`` held at 1 these tools disable the gate's unconditional arc from ``CLK`` to ``GCLK``. Remove the condition ``(ENA) + (!ENA * SE)`` from the falling ``GCLK`` arc of the ``ICGx`` cells in a copy of the libraries first, as ``make flat-timing`` does. The block's timing models, ``gpm_array_pg.v`` in a timing tool and any commercial reader were not tried. The GDS holds the standard-cell layouts, and its 22 SRAM instances reference empty cells, because the kit has no SRAM layout.

The busy window of the power virus runs from 737.7 ns to 12,358.9 ns of the run, 16,391 core cycles (sign-off run 06 and the run record "Virus 02"). The timing models are of ``func`` only, and shift has none.

Not signed off or not checked
-----------------------------

Sign-off passed on the layout of release 3.1 in all three modes (run record "Release 3.1"), and the port timing against the neighbours and the flat timing of the views passed in the same run. The points below were not checked, rest on estimates, or are open.

* The IR figures count the 20 pads that reach over the die's edge and take the block's origin on a ``VSS`` bump site. Without those pads the drop of release 1.1's layout was 2.27% on ``VDD`` and 1.78% on ``VSS``, and that of release 3.0 is given under IR drop above. The chip's bump map has to meet the requirements of Bump grid above.
* The drop of the chip's bumps, package and any layer above M9 is not in the IR figures, and a pad narrower than 12.7 um was not analysed.
* The SRAM timing, power and layout are estimates or absent, as SRAM models describes.
* The activity of the power virus and of the workload comes from a two-state simulation without cell delays, so glitch power is not in the power or IR figures.
* The DRC deck runs on 134 of the die's 667 windows a draw. Four draws (the default and seeds 11 to 13) found no violation, and cover at most 536 windows (run record "DRC 01"). The kit has no antenna rules, so sign-off did not check antennas.
* The ports were not timed against the neighbours in shift mode. The neighbours' latency at the typical and fast corners is taken to scale like this block's tree and was not measured on a neighbour.
* Only the scan shift was simulated. Capture is timed at every corner, but no capture cycle was simulated, no test patterns were generated and no fault coverage was measured.
* Three mutants of the design survive the bench, within the sign-off bars, and each is proved to change no output within a stated scope (``make proofs``). The load-started flags' survivor is proved at every output of the sequencer. The lane clock-gate enable held on is proved while ``test_mode`` is low, as these notes and the interface document ask. The weight generator's mask write during reset is proved to change neither the complete flag where the sequencer reads it nor the weights of any row that the sequencer reads, and that a lane uses its weights only in the rows that it takes is argued from the row control, not proved (design review, C3).
* In sign-off's comparison of the netlist with the RTL, 39 of the 44,129 compare points rest on 20,000 random cycles rather than a proof.
* The sustained workload's standard-cell power is 58.84 mW, 1.6% under release 2.1's, against a target of 5%. The records "Power 02" to "Power 04" give the three attempts; the power at the virus, which sets the IR figures, is 133.6 mW.
