GPM search array specification
==============================

The GPM search array is the part of the VVC encoder core that chooses geometric-partition (GPM) hypotheses. For one coding unit (CU) of 8x8 to 64x64 luma samples it takes up to six uni-prediction merge candidates, the source block and a shortlist of candidate pairs and partition modes. It blends each hypothesis exactly as a decoder would, scores it as the 8x8 Hadamard SATD of its residual plus lambda times the bins of its indices, and returns the three cheapest hypotheses.

The block is one flat level, ``gpm_array``, on ASAP7 at 709 ps (1.41 GHz) at the slow corner. It sits between motion compensation, which feeds it from the west, and the mode-decision controller, which sends jobs and takes results on the north side. What is seen at the ports and registers is described in the GPM search array interface document, which is part of this specification.

Scoring
-------

The scoring below is normative. The reference model (``model/gpm_model.py``) implements it and every test compares against it.

Weights
~~~~~~~

The weight of each sample follows ITU-T H.266, section 8.5.7 (decoding process for geometric partitioning mode inter blocks), for luma at a bit depth of 10. For partition mode ``m``, ``angleIdx`` and ``distanceIdx`` come from the standard's table of ``merge_gpm_partition_idx``. For a CU of W x H and the sample at column ``x`` and row ``y`` of the CU:

.. code-block:: text

   displacementX = angleIdx
   displacementY = (angleIdx + 8) % 32
   partFlip      = (angleIdx >= 13 && angleIdx <= 27) ? 0 : 1
   shiftHor      = (angleIdx % 16 == 8 || (angleIdx % 16 != 0 && H >= W)) ? 0 : 1
   if shiftHor == 0:
       offsetX = (-W) >> 1
       offsetY = ((-H) >> 1) + (angleIdx < 16 ? (distanceIdx * H) >> 3 : -((distanceIdx * H) >> 3))
   else:
       offsetX = ((-W) >> 1) + (angleIdx < 16 ? (distanceIdx * W) >> 3 : -((distanceIdx * W) >> 3))
       offsetY = (-H) >> 1
   weightIdx  = (((x + offsetX) << 1) + 1) * disLut[displacementX] + (((y + offsetY) << 1) + 1) * disLut[displacementY]
   weightIdxL = partFlip ? 32 + weightIdx : 32 - weightIdx
   w          = Clip3(0, 8, (weightIdxL + 4) >> 3)

``disLut`` is the standard's 32-entry table (8, 8, 8, 8, 4, 4, 2, 1, 0, -1, -2, -4, -4, -8, -8, -8, -8, -8, -8, -8, -4, -4, -2, -1, 0, 1, 2, 4, 4, 8, 8, 8).

Blend, residual and SATD
~~~~~~~~~~~~~~~~~~~~~~~~

With ``A`` the sample of candidate ``cand_a`` and ``B`` that of ``cand_b``:

.. code-block:: text

   P = Clip3(0, 1023, (A * w + B * (8 - w) + 64) >> 7)
   D = S - P                                  (11 bits, signed)

For each 8x8 block, ``D`` is transformed by the unnormalized 8-point Hadamard matrix in natural (Sylvester) order, ``H[u][k] = (-1) ^ popcount(u & k)``, first along rows and then along columns: ``C = H * D * H``. The row transform grows the residual to 14 bits and the column transform to 17. The block's SATD is

.. code-block:: text

   SATD8 = (sum of |C[u][v]| over the 64 coefficients + 2) >> 2

Rate and cost
~~~~~~~~~~~~~

The index rate counts the bins of merge_gpm_partition_idx (six, fixed length), merge_gpm_idx0 and merge_gpm_idx1 at one bit a bin. With ``N`` the job's candidate count, ``tr(v, c) = v < c ? v + 1 : c`` the truncated-rice bin count, and ``b = cand_b > cand_a ? cand_b - 1 : cand_b``:

.. code-block:: text

   bins = 6 + tr(cand_a, N - 1) + tr(b, N - 2)
   rate = (lambda * bins + 8) >> 4              (lambda has four fraction bits)
   cost = rate + sum of SATD8 over the CU's blocks

The cost fits 27 bits and is carried in 32.

Ranking and early termination
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hypotheses are ordered by ``(cost, job order)``. The three first in that order are returned, rank 0 first.

With early termination enabled in the header, each hypothesis's partial cost (``rate`` plus the SATD8 of the blocks so far) is compared after each of its blocks but the last with the third-best final cost among the job's hypotheses scored so far. Once three hypotheses have final costs, a hypothesis whose partial cost is equal to or greater than that figure stops and is dropped. Costs only grow and a tie goes to the earlier hypothesis, so a dropped hypothesis could never have ranked, and the three results are exactly those with early termination off. The third-best figure seen by a lane may lag the rank by the lane latency, which only makes termination later.

Architecture
------------

A CU passes through three phases, load, evaluation and result.

Load
   ``gpm_buffers`` writes the source rows into two source banks and each prediction row into its candidate's bank. ``pred_ready`` and ``src_ready`` stay low until the sequencer has taken the CU's header and the banks are free. This is what keeps rows of two CUs apart, since source rows carry no tag.

Evaluation
   The sequencer splits each group into passes of up to ``LANES`` modes. In a pass every lane sees the same rows ``A``, ``B`` and source, and differs only in its weight mask. Row ``r`` of the pass is read in one cycle from three banks and each lane's current mask, and reaches every lane's input register at the end of that read cycle. A pass of a 64x64 CU takes 512 cycles.

Result
   A hypothesis's final cost reaches ``gpm_rank`` at most 13 cycles after its last row is read. After the last pass drains, ``gpm_rank`` moves the CU's best three into a three-beat result buffer and clears its running set.

The banks take the next CU's rows as soon as the last pass has read its last row, so loading overlaps the drain and the result beats. The sequencer starts the next CU's first pass only after the result buffer has taken the previous CU's results, so a stalled ``res_ready`` holds evaluation and never mixes two CUs.

Because the 12 candidate banks hold exactly one CU, loading cannot overlap evaluation. A 64x64 CU with six candidates occupies the array for about 3,072 load cycles plus its evaluation, about 11,300 cycles at four lanes. The 8,192 cycles of the evaluation time are ``ceil(64 / LANES) * 512``.

Units
~~~~~

==================  ===================================================================================================================
Module              Function
==================  ===================================================================================================================
``gpm_array``       Top: unit instances, reset synchronizers, test clock mux
``gpm_buffers``     14 banks, load control and write path from ``pred_`` and ``src_``, read mux and broadcast of rows A, B and source
``gpm_weight_gen``  One slice a lane with its current and next mask memories: builds the next mask while the lane reads the current one
``gpm_lane``        Input registers, blend, residual, 8x8 Hadamard, absolute sum, running cost and early termination
``gpm_rank``        Best three by (cost, job order), running third-best cost, three-beat result buffer and the result port
``gpm_sequencer``   Job port and queue, header and group checks, load start, passes, mask builds and swaps, rate of each pair
``gpm_regs``        AXI4-Lite port and registers in the AXI domain, event counters and error bits in the core domain
``gpm_sram_*``      Wrappers of the 256x128 and 256x64 SRAM macros
``gpm_clock_gate``  Wrapper of the kit's clock-gate cell
``gpm_clock_mux``   Test clock mux of the AXI domain, in kit cells
``gpm_reset_sync``  Reset synchronizer and its test bypass
==================  ===================================================================================================================

Memories
~~~~~~~~

All SRAMs are the kit's single-port fakeram macros behind wrappers, so a bank is never read and written in one cycle.

==========  =============================  =========================================================================================================================================================================
Store       Macros                         Mapping
==========  =============================  =========================================================================================================================================================================
Candidates  12 x ``fakeram_256x128``       candidate ``c``, row ``r`` in bank ``2c + r[0]``, address ``r[8:1]``, bits 111 to 0
Source      2 x ``fakeram_256x128``        row ``r`` in bank ``r[0]``, address ``r[8:1]``, bits 79 to 0
Masks       2 x ``fakeram_256x64`` a lane  word ``r[8:1]`` holds the 16 weights of rows ``r`` and ``r ^ 1``, weight ``i`` of the even row in bits ``[4*i+3 : 4*i]`` and of the odd row in bits ``[4*i+35 : 4*i+32]``
==========  =============================  =========================================================================================================================================================================

A pair always names two different candidates, so rows A and B come from different banks in every cycle. The SRAM count is ``14 + 2 * LANES``.

Pass protocol
~~~~~~~~~~~~~

The sequencer drives the reads from registers in cycle ``c``: ``rd_en``, ``rd_row``, ``rd_cand_a`` and ``rd_cand_b`` go to the bank decoders of ``gpm_buffers`` and to every weight slice. The macros sample them at the edge that ends cycle ``c`` and read during cycle ``c + 1``, the row's read cycle. ``gpm_buffers`` selects rows A, B and source from the banks' outputs with selects registered at that edge, and each weight slice selects the half word of the row. The lanes capture these at the edge that ends cycle ``c + 1``, together with the row's control, which the sequencer drives in cycle ``c + 1`` from a second register stage:

================  =========  =============================================================================================
Signal            Width      Meaning
================  =========  =============================================================================================
``row_valid``     1          A row of a pass is on the broadcast
``row_first``     1          First row of the pass: the lane starts a new hypothesis
``row_last``      1          Last row of the pass
``row_in_block``  3          ``r % 8``
``row_pass``      2          Pass number modulo 4, returned with a lane's stop event
``lane_active``   LANES      The lane has a hypothesis in this pass
``rate``          32         The pass's rate term
``et_enable``     1          Early termination enabled for this job
``hyp_info``      20 a lane  Mode ``[5:0]``, ``cand_a`` ``[8:6]``, ``cand_b`` ``[11:9]``, job order modulo 256 ``[19:12]``
================  =========  =============================================================================================

A lane takes ``lane_active``, ``rate``, ``et_enable`` and ``hyp_info`` with ``row_first``. When its hypothesis ends, a lane raises ``cost_valid`` for one cycle with the final cost and its ``hyp_info``, or raises ``stopped`` for one cycle with the ``row_pass`` of the stopped pass. ``busy`` is high while any row of an active hypothesis is in the lane's pipeline.

The sequencer ends a pass after its last row, or earlier once every active lane has stopped (it counts only stop events whose ``row_pass`` matches the pass). It starts the next pass, swapping every lane's masks, only when every lane that is active in the next pass has its next mask complete. Weight slices build the next pass's masks from the start of the current pass, one 16-weight word a cycle, so a full pass leaves half a pass to spare. A slice needs ``R / 2 + 4`` cycles from its build request to a complete mask, so passes of 16 rows and more follow each other with no idle cycle, while 8x8 passes (four mask words) leave at least one. A pass cut short by early termination waits for its successor's masks.

Lane pipeline
~~~~~~~~~~~~~

The lane has at most 12 register stages from its input registers to its ``cost_valid`` register, and ``gpm_rank`` registers the cost in the 13th cycle after the last row's read at the latest. The lane uses ten:

====  ================================================================================================================================
Edge  Work
====  ================================================================================================================================
1     Input registers: rows A, B, source, weights and control
2     Blend: ``B * 8 + (A - B) * w + 64`` reduced to two vectors
3     Blend: carry-propagate add, shift and clip to ``P``
4     Residual ``S - P`` and the first butterfly of the row transform
5     Second and third butterflies of the row transform, and the decode of the accumulator controls
6     Column transform: 64 accumulators add or subtract each row's coefficients by ``H[u][r % 8]``; the eighth row's sums are captured
7     Absolute values summed by four
8     Groups of four summed to the block's absolute sum
9     Rounding to ``SATD8``
10    ``SATD8`` added to the running cost, compare with the third-best cost, and the final cost or stop decision
====  ================================================================================================================================

The rate, early-termination enable and hypothesis of each pass are kept by pass number, because the next pass can start before the last blocks of the current one reach the cost stage.

Clocks and resets
~~~~~~~~~~~~~~~~~

The core clock ``clk`` is 709 ps. The AXI clock ``s_axi_aclk`` (SDC clock ``axi_clk``) is 1418 ps, divided by two from the core clock at the chip top, with each of its rising edges aligned with every other ``clk`` rising edge. The two clocks are synchronous, so paths between them are timed as ordinary paths and carry no synchronizers. A core-domain path into the AXI domain has one core period, and an AXI-domain path into the core domain has one core period.

The chip's divider and the two trees up to the block's ports set the offset of ``s_axi_aclk`` against ``clk``. Every path between the clocks meets setup and hold at every corner for any offset of the rising edge of ``s_axi_aclk`` at its pin from 30 ps before to 25 ps after the ``clk`` edge that it is aligned with. The chip must hold the offset inside that window, which is published with the block's timing views. Hold at the fast corner bounds it on both sides, on scan paths between the two domains. The integration notes give what the delivered layout allows (Window of s_axi_aclk). In test mode the AXI domain is clocked from ``clk``, so the offset does not apply in shift or capture.

Event counters and error bits run in the core domain, because a one-cycle core event can fall between two AXI edges. ``gpm_regs`` reads them over the synchronous paths. The AXI-domain ``CTRL`` clear and ``ERR_STATUS`` clear are held for one AXI cycle, so the core domain sees each in two consecutive core cycles.

Each domain has a reset synchronizer of two flip-flops (``gpm_reset_sync``). Both assertion and release are synchronized, so every output to a running neighbor changes only from a clock edge. The second flip-flop's output is the domain's reset. It gates every ready and valid output of the domain low from the edge at which it rises, and every register of the domain takes it as a synchronous reset at the next edge, one cycle after the ports have closed. It also forces every clock gate of its domain open, so that registers behind stopped clocks are cleared too. The interface document gives the outcome at the ports and the minimum reset length.

In test mode ``gpm_clock_mux`` clocks the AXI domain from ``clk``, so that shift has one clock and the chains need no lockup latches, and the synchronizers are bypassed. The reset synchronizer flip-flops are the only flip-flops left out of the scan chains, because they must not change while a reset is being captured.

Test mode has two timed modes, both on ``scan_clk``, a 10 ns clock on ``clk``. In shift (``scan_en`` high) every flip-flop takes its scan input, and the chains move one bit a cycle. In capture (``scan_en`` low) every flip-flop takes its functional input, every clock gate is open, and the reset inputs drive the resets directly, so that the tester controls them as data. Capture times the functional paths of both domains on that one clock, including those between the domains, whose AXI end is clocked through the mux. Their hold at the fast corner depends on the skew between the core tree and the mux branch, and it is met without a hold buffer. Capture leaves ``scan_en`` free and times it as data at every SE pin, because it falls after the last shift cycle and rises after the capture edge. Each port has 3 ns of the period outside in both test modes. ``test_mode`` is static and timed in no mode.

Clock gates (the kit's ``ICGx`` cells behind ``gpm_clock_gate``, test enable on ``test_mode``) stop idle lanes and idle weight-generator slices.

The chains are stitched after global placement, one vertical strip of the core a chain, and ordered again once the clock tree is built: the flip-flops of one leaf buffer follow each other, so that a scan link between two leaves, which needs hold cells for the skew between them, comes only where a chain moves from one leaf to the next (617 such links in release 3.0's layout, against 5,479 before the order). The 16 chains stay balanced within one flip-flop.

Port timing
~~~~~~~~~~~

Both neighbors build their clock trees to the same insertion delay as this block and trade full-rate registered data. The block's port registers are placed on its tree at a target arrival, and port budgets count from the mean arrival at those registers.

===================  ==========================================================================
Interface            Budget outside the block, each way
===================  ==========================================================================
``pred_``, ``src_``  320 ps on ``clk``
``job_``             285 ps on ``clk``
``res_``             355 ps on ``clk``
``s_axi_``           710 ps on ``axi_clk``
test and reset       355 ps in ``func``; every port 3 ns of the 10 ns ``scan_clk`` in shift and capture
===================  ==========================================================================

The neighbors launch and capture at their own tree's latency, which they build to the 380 ps cap. A port budget that counts from this block's mean arrival is therefore right only if the block's port registers are clocked at that latency too. The port registers of ``clk`` have a target arrival of 365 ps at the slow corner, with a tolerance of +15 ps and -25 ps, and those of ``axi_clk`` a target of 380 ps with the same tolerance against a 450 ps cap. Both neighbors use the same kit and corners, so the arrival scales alike at the typical and fast corners: there the target is the slow-corner target scaled by the ratio of the tree's mean arrival at that corner to its mean arrival at the slow corner, with the same tolerance. The target is published to the chip integrator with the block's timing views, and a project script measures the mean arrival at the port registers on the routed database at every corner and fails outside the tolerance.

Because the budgets count from the mean arrival, a port path can still miss in the chip by the difference between that mean and the neighbours' latency. A second project script therefore times every port path of ``func`` on the routed database with the neighbours' clocks at their own latency, 380 ps at the slow corner and scaled like the target at the typical and fast corners, with the same 5% on-chip variation as this block's tree and with ``s_axi_aclk`` at both ends of its window. It fails on negative setup or hold slack.

Floorplan
~~~~~~~~~

The floorplan follows the data flow: rows enter on the west edge, are written into the bank array, and leave its east edge as the broadcast to the lanes, whose costs go north to the rank and the result port.

* The bank array fills the west part of the core in two tiers of 84 um, split by a street of 32.4 um at mid-height. Each candidate's two banks face each other (MY on the west, R0 on the east in the south tier, R180 and MX in the north tier, so that every bank's pins reach the street), and the pairs stand back to back with 4.32 um between facing banks. The street holds the write registers and the read mux, the west ports enter it at mid-height, and the broadcast leaves its east end. The source pair stands in the east slot of the north tier, nearest the lanes, and the slot farthest from them is left free.
* The lanes stand east of the array as a 2x2 arrangement of blocks: even lanes north of the broadcast and odd lanes south of it, lane 0 and 1 nearest the array. Each lane's cells and its weight slice are held in a region of their own during placement, sized from the lane's cell area at a density of 0.64, and its two mask macros face each other at the block's far end, so that the mask read stays inside the block. The regions are removed before the clock tree, because they pushed the tree's buffers to the block edges (36 ps of skew against 15 ps without them).
* The control units are placed freely: the sequencer settles at the array's east edge, the registers north of the middle and the rank between the lane blocks. The rank's three-beat result buffer alone is drawn by a region into the strip north of the bank array, under the result pins, which stand on the north edge between the job and AXI ports, because the result port's budget leaves no time for a wire from the lane blocks.
* Signals use M1 to M7, and M8 and M9 carry power only.

The plan's four lane columns did not fit the outline. Seven bank pairs with channels for cells take 199 um of the 283 um core width, which left about 21 um for each lane against the 40 um that a lane needs at a sensible density, and the placer spread the lanes over the die.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a fix found after the base layers are made can be done by changing the metal and via masks alone. Two kinds of change are expected. The common one is a one-bit fix: an enable of the wrong polarity, a missed clear, or a gate added in a next-state cone of the sequencer, the rank unit or a lane's control, which takes one to four gates and sometimes a flip-flop near the registers it touches. The larger one is a register-map addition like the result-stall count of release 1.2, which took 32 flip-flops, about 330 gates and about 130 buffers, all in the register block's neighbourhood.

The spares stand in groups. A coarse grid with a pitch of 22 um covers the standard-cell area, the bank array's street and the strips beside the macros, and places a group at every point where a group fits clear of the macros and their row halo. A fine grid over each of the register block (9 um), the sequencer (12 um) and the rank unit (14 um) adds a group at the centre of the unit's flip-flops in every square that holds at least six of them. Where a register is still farther than 40 um from a group with a spare of every kind, measured from the register's origin to the farthest cell origin of the group (Manhattan), groups are added off the grid: the register farthest from any group gets a group at the free spot within its reach that covers the most such registers, and this repeats until every register is within reach. The added groups are numbered after the grid groups. Groups inside a lane block join that lane's placement region. Each group has the cells below, in the order of the table, placed in a block about 9 um wide:

=======================  ========================  ===  =====  =================================================================
Kind                     Cell                      Vt   Count  Use
=======================  ========================  ===  =====  =================================================================
Scan flip-flop           ``SDFHx1``                RVT  2      a new register or a retimed one; 4 in the register block's groups
Two-input NAND, NOR      ``NAND2x1``, ``NOR2x1``   RVT  1, 1   gating an enable or a clear
AOI and OAI              ``AOI21x1``, ``OAI21x1``  RVT  1, 1   a term added to a next state
Two-by-two AOI and OAI   ``AOI22x1``, ``OAI22x1``  RVT  1, 1   a two-way select
AND-OR                   ``AO21x1``                RVT  1      the most common gate of the release 1.2 patch
AND, OR                  ``AND2x2``, ``OR2x2``     RVT  1, 1   a gate without an inverter behind it
XOR, XNOR                ``XOR2x1``, ``XNOR2x1``   RVT  1, 1   a polarity fix or a compare bit
Full adder               ``FAx1``                  RVT  1      one bit of a counter or an incrementer
Inverter                 ``INVx1``                 RVT  2      polarity
Buffer                   ``BUFx2``                 RVT  2      a tap buffer or a hold buffer
Fast NAND and inverter   ``NAND2x1``, ``INVx1``    LVT  1, 1   a fix on a path with little setup slack
Tie cells                ``TIELOx1``, ``TIEHIx1``  RVT  1, 1   the group's own ties
=======================  ========================  ===  =====  =================================================================

The gates and flip-flops are RVT, the block's most common flavour (54% of its cells) and the middle one in leakage, because the spares leak for the life of the part and a metal-only change cannot change a cell's threshold voltage. One LVT NAND and one LVT inverter in every group serve a fix on a critical path. ``SDFHx1`` is the block's most common flip-flop. The low tie cell drives every input of the group's gates and the D input of its flip-flops, and the high tie cell is left unconnected as the source of a constant one for a fix. Gate outputs are left unconnected by design.

The spare flip-flops are clocked and chained now, so that using one touches no clock tree and no scan chain later. Their clock pins hang on the nearest leaves of the core tree (``clk``), and in the two register-block groups nearest the AXI registers on the AXI tree (``axi_clk``). Their scan enables hang on the scan-enable tree, and they stand in the 16 scan chains, which stay balanced within one flip-flop. Each spare's name starts with ``spare_g`` and the number of its group. Gates and tie cells are kept from every repair from the moment they are made, after global placement, and the flip-flops once the clock tree is built, because the tree builder stops on a flip-flop that repair may not touch.

With about 22 cells a group, the 95 groups of release 3.0's layout are about 2% of the block's cells. Five of them stand off the grid, in the strips of standard cells east of the north and south mask macros, south of the first mask macros and at the bank array's north-west and south edges, where release 2.0's grid left the weight slices of lanes 1 and 3 and the east registers of lanes 2 and 3 up to 75 um from a spare. Every register now lies within 40 um of a group with a spare of every kind: within about 16 um in the sequencer and the register block, 30 um in the rank unit, 32 um in the bank array and 26 to 37 um in the lanes and their weight slices (``make spare-reach``, which fails when a register lies farther). A metal-only change hangs a new load on a net that a port's timing crosses (an input's path to its first register, or a register's path to an output) only behind a spare buffer placed at the net's end nearest the new load, so that the port's timing model keeps its figures, or its run record shows why that could not be done and the integration notes give each port's change. Release 2.1's spare for ``read_take`` stood 75 um from its net and moved the model's setup of ``s_axi_arvalid`` by up to 31.7 ps at SS. Within 40 um of the register block's counters stand 81 spare flip-flops and 475 spare gates in release 3.0's layout, more than the 32 flip-flops of release 1.2's patch, but a change of that patch's size would still need its logic mapped onto the spares' functions. A check (``make spare-check``) fails when a spare's output drives anything but its place in a scan chain, when a spare's input is not tied by its own group, or when a cell that is not a spare drives no load. After a metal-only change the check reads the change's map of used and reclaimed spares, and fails as well on a used spare that the map does not list and on a listed one whose connections differ from the map.

Derived sizes and margins
-------------------------

Outline
~~~~~~~

The outline is computed by the floorplan script from the synthesized netlist, so that the utilization after detailed placement (cells, taps and macros over the core) is 62% at a die aspect of 1.25:1. Cells grow by about 1% from the synthesized netlist with scan flip-flops to detailed placement, so 2% is set aside for it. For the four-lane netlist:

===================================================  ======
Item                                                 um2
===================================================  ======
Standard cells after synthesis                       11,631
Scan flip-flops in place of plain ones (13,737)      1,001
Timing and design-rule repair, 2%                    233
Tap cells                                            167
14 x fakeram_256x128 at 16.72 x 84 um                19,662
8 x fakeram_256x64 at 16.72 x 42 um                  5,618
Total                                                38,312
Core at 62%                                          61,817
===================================================  ======

The die adds a margin of 2.16 um a side to the core for rows, sites and the M4 track grid.

The outline is frozen at RTL freeze. It is a goal on the die area for the rest of the design's life:

=======  ==============================  ==========
Outline  Size                            Area
=======  ==============================  ==========
Die      282.852 x 226.260 um, 1.25:1    63,998 um2
Core     278.532 x 221.940 um, 822 rows  61,817 um2
=======  ==============================  ==========

The clock trees, hold buffers and repair after detailed placement take the routed utilization to about 63%.

Read path
~~~~~~~~~

The row read is the plan's binding path: from the bank's clock pin through the macro, the bank mux and the broadcast wire to every lane's input register, in one cycle.

=====================================================  ========
Item                                                   ps at SS
=====================================================  ========
Period                                                 709
Setup uncertainty                                      -21
Macro access, 218 ps with the 10% typical-only derate  -240
Input register setup and clock skew allowance          -30
Left for mux, buffering and wire                       418
Six gates of mux and buffering at about 25 ps, 5% OCV  -158
Left for the broadcast wire                            260
=====================================================  ========

The wire runs from the banks' pins along the street to the lane blocks, about 150 um to the input registers of the far lanes, so the lanes stand directly east of the array with lanes 0 and 1 nearest, and the broadcast runs between the blocks at mid-height.

Lane latency
~~~~~~~~~~~~

The 13 cycles from the read of a hypothesis's last row to its cost at the comparator are counted from the macro edge that starts the read. The lane's input registers capture at the next edge, its ten stages end with ``cost_valid`` after the tenth edge, and ``gpm_rank`` captures the cost at the eleventh, 11 in all. That leaves two cycles for stage splits that timing closure may need.

Clock tree
~~~~~~~~~~

The insertion delay is at most 380 ps on ``clk`` and 450 ps on ``axi_clk``, and the skew at most 60 ps on each, SRAM clock pins included. With a tree of about 8 levels at 30 to 40 ps a level from the clock port in the north middle, the insertion of the core tree is about 300 ps before the port registers are brought to their 365 ps target by delay cells at the root. The skew budget of 60 ps leaves the read path its 30 ps allowance between a bank and a lane register. The SRAM clock pins are on the register tree.

Setup margin
~~~~~~~~~~~~

Sign-off must find at least +10 ps of setup slack at SS in ``func``, beyond the 21 ps of uncertainty. The margin is kept for two things. A later metal-only change on the spares adds wire and load to a routed layout that no repair follows, and the layout tool's timing and sign-off's differ: by a few picoseconds on internal paths, and by 26 ps on the ports in a trial of release 3.0 until the port budgets were read again on the routed tree (run record "Power 02"). The post-route optimization therefore repairs setup to 15 ps in its own timing. Release 2.0 repaired to 25 ps, which cost 3,105 repair buffers for 9 ps in the lanes ("Cells 01"). Release 3.0's 15 ps left 4,394 cells named ``rebuffer`` in all (319 um2, against 8,926 and 639 um2) and a worst setup of +17.9 ps at SS in its own timing.

IR drop
~~~~~~~

The requirement allows 3% static drop a rail at 1.2 times the power-virus power. Drop is linear in current, so the limit at the virus power itself is 3% / 1.2 = 2.5% of the supply. The SRAMs are taken at their estimated 2.0 mW (256x128) and 1.2 mW (256x64) each at full rate, 37.6 mW at four lanes, and sign-off reads views of the macros without power groups, so that no other macro power is added.

The grid has M1 and M2 rails, M5 straps every 5.4 um that also catch the SRAMs' M4 supply pins, M6 straps every 5.4 um and M7 straps every 10.8 um, each a pair of VDD and VSS. M8 and M9 carry power only, in straps 1.6 um wide that repeat every 50/9 um (5.556 um) a net. The bumps stand at a 50 um pitch a rail, each rail's array offset by 25 um from the other's. Because 50 um is nine pitches and 25 um an odd number of half pitches, every bump is centred on an M9 strap of its own net, and its pad, taken as 16 um square until the chip's bump map sets it, covers three of them. Sign-off feeds each net on every strap under each pad, at five points 3 um apart. The bump arrays continue past the block's edges, so a pad that reaches over the core feeds the straps under its part inside the core. Such pads are shared with the neighbouring blocks.

Rows that end at a macro's halo stood up to 4.7 um from their first via stack to M5 in the grid of releases 1.1 to 2.1, and release 1.1's worst point of drop was such a row end under a strong clock buffer (run record "IR 05"). Release 3.0 adds an M5 strap pair, of the width and spacing of the others, one spacing in from every row end that is more than 1 um from a strap of either net: four pairs, at 37.6 um (east of the empty bank slot), 156.0 um (east of the bank array), 178.0 um (east of the first mask macros) and 262.7 um (east of the far mask macros). Each runs the height of the core and takes 8 M5 tracks, and every row end now has a via stack within 0.33 um.

The figures rest on three requirements on the chip. The block's origin must stand on a VSS bump site of the chip's 50 um grid, with the VDD array 25 um off in x and y, so that every bump is centred on a strap of its own net. The pads must be at least as large as the 16 um assumed here. The chip's bump map should also place the shared pads over the block's edges (VDD at x = 275 um and y = 225 um, VSS at x = 0 and y = 0). Without them the drop at the virus power is 2.27% on VDD and 1.78% on VSS, still under the limit, so the block does not depend on them.

The first grid had M8 and M9 straps every 10 um a net, fed each bump on the one strap under its centre and left out the pads that reached past the core. It dropped 3.65% on VDD and 2.79% on VSS at the virus power, worst at the east edge over lanes 2 and 3, 57 um from the nearest VDD bump. With the resistance of each group of layers set near zero in turn on that layout, and the edge pads added, M8 and M9 held about half of the remaining drop and M7 little of it. The fix therefore makes M8 and M9 denser over the whole block and adds the edge pads. Local M7 straps over the lanes were not added, because they would take tracks from the broadcast and the lanes' own routing for a small gain.

RTL freeze
----------

The RTL is frozen at commit ``b1fe3ab``, the last change to ``rtl/``, with ``LANES`` = 4 and 22 SRAMs. The throughput goal for the frozen count is the bound on ``cu64_cycles`` that the GPM search array interface document gives (Throughput), 8,300 cycles with four lanes (review finding R7), and the outline above is frozen with the RTL. Any later change to the RTL needs a reason from a report, a review finding or a failing test, and is recorded in ``runs/`` with that reason.

A first change was made in release 1.2, as a functional ECO on the routed layout of release 1.1. Chip performance analysis needs to know how long the mode-decision controller holds off the result beats, and software needs to tell the revision from the last, so the register map gained ``CNT_RES_STALL`` at ``0x038`` and ``ID`` reads ``0x47504D02`` (the GPM search array interface document, Registers). Only ``gpm_regs`` and its port list in ``gpm_array`` changed. The register counts the cycles with a result beat offered (``res_valid`` high) and is read less ``CNT_RES_BEATS``, the beats taken, so ``res_ready`` gains no load and no register, and the count follows the clear and reset rules of the other counters exactly. The layout of release 1.1 is rebuilt from the RTL as frozen at ``b1fe3ab``, which the build makes by reversing ``eco/rtl_1_2.patch`` on a copy of ``rtl/``, and the ECO adds the change's cells to it without moving a cell (run record "ECO 01"). The outline and the pins are unchanged.

A second change came in release 2.1, as a metal-only ECO on the spare cells of release 2.0's layout. Software polls ``STATUS`` for the state of a job and had to read ``ERR_STATUS`` as well to learn of an error, so ``STATUS`` bit 4 now reads 1 while any error bit is set, and ``ID`` reads ``0x47504D03`` (the GPM search array interface document, Registers). Only the read multiplexer of ``gpm_regs`` changed, at bits 0 and 4 of its read-data register. The layout of release 2.0 is rebuilt from its RTL, which the build makes by reversing ``eco/rtl_2_1.patch`` on a copy of ``rtl/``, and the ECO wires seven spare gates into it on M2 to M4, with no cell added, moved or resized, and ties off three hold buffers that the change leaves without a load (run record "Metal ECO 01"). The base layers, the layers from M5 up and the pins are unchanged.

Release 3.0 keeps release 2.1's RTL and lays it out anew from synthesis, at the frozen outline and with the same pins, to recover power and area that no requirement asks for (run records "Power 01" to "Power 04"). The flow keeps release 2.0's settings, and on top of them spends setup slack beyond its margin for power at placement and after routing, repairs setup after routing to 15 ps instead of 25 ps, reads the port budgets again on the routed tree, orders the scan chains by clock leaf, adds spare groups off the grid and strap pairs at the row ends. The cell area without the spares fell by 2.5% and the workload's standard-cell power by 1.6%, against a target of 5%. Clock gates from synthesis, which needed no RTL change, took the power 5.3% under release 2.1's in one draw, but no gated layout kept the port timing, so release 3.0 was built without them.

A third change came in release 3.1, as a metal-only ECO on the spare cells of release 3.0's layout. A new ``ERR_STATUS`` error that set its bit at the first of the two core edges at which a clear acted was cleared again at the second, so software that polls ``ERR_STATUS`` could miss a job's error (design review, H6). The clear now acts at the first core edge of its AXI cycle only, and ``ID`` reads ``0x47504D04`` (the GPM search array interface document, Registers). A core-domain flip-flop, ``err_clear_seen_q``, holds whether any clear bit was set at the last core edge. No two clears come in consecutive AXI cycles, because a write is taken at most every other AXI cycle, so the flip-flop marks the second core edge of a clear's cycle, and the clear is masked there. It has no reset, so that a core reset that ends between the two edges cannot move the clear onto the second. The layout of release 3.0 is rebuilt from release 2.1's RTL, which the build makes by reversing ``eco/rtl_3_1.patch`` on a copy of ``rtl/``, and the ECO wires a spare flip-flop and spare gates and buffers into it on M2 to M4, with no cell added, moved or resized (run record "Metal ECO 02").
