Trial synthesis
===============

The full RTL was synthesized at the slow corner (SS) under the functional-mode constraints, at four lanes with ``make synth`` and at three and five lanes with ``make synth-trial LANES=3`` and ``LANES=5``. Synthesis used the LVT, RVT and SLVT cells at high effort, took every flop from LVT, kept out the flops that have no scan twin, kept registers by name, and read the SRAM views without power. Each run took about a minute on four threads. The RTL was still changing during this work, so the figures below, but for the last table, come from one copy of the sources, synthesized in one batch.

Cells and area
--------------

Cell counts leave out the SRAMs. Slack is the synthesis estimate of the layout, with buffered high-fanout nets, estimated wires and ideal clocks.

=====  ======  ======  ======  ======  ==============  ===============  =====  ===============  =====
LANES  Cells   Flops   RVT     LVT     SLVT            Cell area (um2)  SRAMs  SRAM area (um2)  Slack
=====  ======  ======  ======  ======  ==============  ===============  =====  ===============  =====
3      63,127  10,711  26,958  26,645  9,524 (15.1%)   9,116            20     23,391           +3 ps
4      81,116  13,741  35,265  33,608  12,243 (15.1%)  11,762           22     24,767           +3 ps
5      99,176  16,771  41,388  41,249  16,539 (16.7%)  14,332           24     26,143           -1 ps
=====  ======  ======  ======  ======  ==============  ===============  =====  ===============  =====

Each lane with its weight-generator slice adds about 18,000 cells and 3,000 flops. The SLVT share stays well under the 35% limit at every size.

Placed estimate
---------------

The estimate takes scan to add about 10% of cell area and no cells, since every flop is replaced by its scan twin, and timing and design-rule repair to add 8 to 15% of cells and area.

=====  ==================  ======================
LANES  Placed cells        Placed cell area (um2)
=====  ==================  ======================
3      68,200 to 72,600    10,800 to 11,500
4      87,600 to 93,300    14,000 to 14,900
5      107,100 to 114,100  17,000 to 18,100
=====  ==================  ======================

The planned 80,000 placed cells lie about halfway between three and four lanes. Five lanes give 99,000 synthesized cells, within the 110,000 that one level of sign-off fits on this machine.

Settings compared
-----------------

Two settings were compared at four lanes on the same sources. High effort gave 4% fewer cells and a third less SLVT than the default effort, for 9 ps less estimated slack. RVT flops gave 4% more cells than LVT flops, for 4 ps more. Both differences in slack lie within the spread of the estimate, so the smaller netlist was kept in each case.

=========================  ======  ===============  ==============  ======
Build                      Cells   Cell area (um2)  SLVT            Slack
=========================  ======  ===============  ==============  ======
LVT flops, high effort     81,116  11,762           12,243 (15.1%)  +3 ps
LVT flops, default effort  84,830  12,188           17,603 (20.8%)  +12 ps
RVT flops, high effort     84,459  11,987           13,757 (16.3%)  +7 ps
=========================  ======  ===============  ==============  ======

Worst paths
-----------

OpenSTA was run on the four-lane netlist at SS with the functional-mode constraints. It has ideal clocks and no wires, and it sees the high-fanout nets unbuffered, as synthesis leaves them to the layout. The worst setup slack on ``clk`` was -29.5 ps, and ``check_setup`` reported nothing. The ten worst path families on ``clk``:

=====  ====================================  ==============================================  ================================
Slack  Start                                 End                                             Main cells
=====  ====================================  ==============================================  ================================
-29.5  ``g_lane[0].u_lane.accum_restart``    ``g_lane[0].u_lane.accum[62][16]``              BUFx4 (fanout 29), FAx1, MAJx2
+33.8  ``u_buffers.pred_write_q``            ``u_buffers.g_cand[*].u_bank.u_macro/addr_in``  INVx1, OAI22x1 into 12 SRAM pins
+42.4  ``u_rst_sync_core.sync_1_q``          ``u_regs.cnt_hyp_done_q[22]``                   OA222, BUFx2, FAx1
+45.6  ``u_rst_sync_core.sync_1_q``          ``u_regs.cnt_hyp_stopped_q[31]``                OA222, BUFx2, FAx1
+51.2  ``g_lane[3].u_lane.in_weights[13]``   ``g_lane[3].u_lane.blend_round[3][0]``          FAx1, AO32, NAND2
+52.4  ``g_lane[3].u_lane.accum[43][16]``    ``g_lane[3].u_lane.quad_sum[10][17]``           FAx1, MAJx2, OAI21
+57.1  ``g_lane[2].u_lane.accum_negate[2]``  ``g_lane[2].u_lane.accum[16][15]``              BUFx4, FAx1, MAJx2
+59.3  ``u_rst_sync_core.sync_1_q``          ``res_valid``                                   OA222, NOR2, BUFx2
+60.5  ``g_lane[3].u_lane.butterfly[4][0]``  ``g_lane[3].u_lane.row_coef[6][11]``            FAx1, MAJx2, XOR2
+63.6  ``u_rst_sync_core.sync_1_q``          ``pred_ready``                                  OA222, NOR2, BUFx4
=====  ====================================  ==============================================  ================================

The causes in the RTL, which was not changed:

* The column-transform accumulators of the lane take their restart flag from one register, ``accum_restart``, which selects the base of all 64 accumulators of 17 bits. The buffer tree of about 175 ps before the 17-bit add is most of the miss. Copies of the flag for each group of eight accumulators would shorten it.
* The candidate bank address is one multiplexer, selected by ``pred_write_q``, that drives the address pins of all 12 candidate banks. The netlist drives 60 fF from an OAI22x1 with an 850 ps slew. Buffering in the layout should mend it, but the banks span the bank array, so a registered address for each pair of banks would leave more margin.
* The core reset reaches the counters and the gated ready and valid outputs through the reset bypass (OA222) and a buffer tree. These paths have 40 to 65 ps to spare before wires.

Reset inputs
------------

In these builds the bound of one core period on ``rst_n`` failed by up to 265 ps, because ``rst_n`` reached 1,938 endpoints instead of the first synchronizer flop alone:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_regs.cnt_hyp_done_q[22]$_DFF_P_
     355.0  355.0 v input external delay
      39.5  415.7 v _106614_/Y (OA222x2_ASAP7_75t_SL)
   -264.6   slack (VIOLATED)

The test bypass of the reset synchronizer was written as a multiplexer (``rst = test_mode ? !rst_n : sync_1_q``). Synthesis built it free of glitches, with the consensus term ``rst_n | !sync_1_q`` in an OA222. With ``test_mode`` at 0 that term cannot change the output, but the timer still passed ``rst_n`` through it into the reset logic of those registers and into the gated ready and valid outputs. The bypass is now built from kit cells (two inverters and an AO22), as the AXI clock mux is, and case analysis cuts ``rst_n`` at the AO22. The next four-lane build, on sources that had also changed elsewhere, gave:

==================  ============================  ===========================  ==============================
Bypass              Endpoints that rst_n reaches  Worst slack under the bound  Endpoints under the exceptions
==================  ============================  ===========================  ==============================
Multiplexer in RTL  1,938                         -264.6 ps                    3,880
Kit cells           2                             +296.7 ps                    8
==================  ============================  ===========================  ==============================

The two endpoints are the first synchronizer flop and the AO22 input that case analysis holds. That build had 81,186 cells and a worst slack of -26.2 ps on ``clk``, from ``g_lane[0].u_lane.input_weights[15]`` to ``g_lane[0].u_lane.blend_round[3][0]`` in the blend.

Not checked
-----------

Nothing was placed, so wires, the clock tree and buffering of the high-fanout nets are estimates. Hold was timed at SS only (worst +24.6 ps with ideal clocks), and the fast corner was not run. In shift mode OpenSTA leaves the 10,064 flops behind the clock gates unclocked, because a gate whose test enable is held at 1 passes no edge in it. The early sign-off run passed its lock, sdc, constrained and exceptions checks in both modes on both four-lane netlists. Equivalence of the netlist with the RTL was not checked here.

Choice of LANES
---------------

The placed design at four lanes holds 83,623 cells after scan and placement repair (placement run 05), 3,600 above the planned 80,000. Three lanes would place at about 68,000 to 73,000 cells by the estimate above, 7,000 to 12,000 below it. Four lanes are therefore nearest the planned size, and ``LANES`` stays at 4, with 22 SRAMs.
