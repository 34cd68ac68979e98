Paths 01: worst paths by class on the routed layout
===================================================

The routed layout of ``gpm_array`` meets setup at SS by 13.8 ps and hold at FF by 6.9 ps on the router's extracted parasitics. Sign-off, which extracts its own, reads +19.3 ps and +6.9 ps. Neither figure says which paths are near the limit or what holds them there. This run sorts the paths into classes by their ends and records the worst setup and hold path of each class, so that you can see what limits each one and what would be tried first for a faster speed grade.

How it was run
--------------

``make path-classes`` runs ``flow/path_classes.tcl`` once for each mode (``func``, ``shift``) at each corner (SS, TT, FF), in the same way as the clock report: the corner's libraries with the SRAM views, the router's final database and its SPEF, and the mode's constraints read after ``set ::clock_tree_built 1``. For each class it times the worst two setup and hold paths, writes them with ``report_checks -format full_clock_expanded``, and keeps the worst one in a table. The script sources ``flow/path_kinds.tcl``, and the flow's own classification of each class's worst path must match the class. The script fails when a class that the mode must have has no path, when a loaded net has no parasitics, when a report does not read back as its path's slack, or when the worst path of all differs from the timer's worst slack.

The layout is the one in ``build/pnr``, built from commit ``db10627``. It was rebuilt from the same inputs while this run was prepared, and the classes timed on the earlier build and on the new one gave identical rows at SS and FF in both modes. The figures come from::

   make -o final path-classes NUM_CORES=4

``-o final`` times the layout as it was built, without remaking it. Register names below are given without their cell suffix (``$_DFF_P_`` and the like).

OpenROAD itself was tried on ``final.def`` with the kit's and the SRAMs' LEFs and the router's SPEF. The SPEF names the nets of the lanes and weight slices with an unescaped hierarchy divider (``g_lane\[0\]\.u_lane/_00144_``), which OpenROAD takes for a hierarchy that the flat DEF does not have, so the script stopped:

.. code-block:: text

   Path classes: FAIL, parasitics are missing: 5687 drivers partly annotated, 78305 of 79754 unannotated drivers with loads or not found, g_lane\[0\].u_lane/_18304_/Y, g_lane\[0\].u_lane/_18305_/Y, g_lane\[0\].u_lane/_18306_/Y among them

The figures here therefore come from the router's own timer, as the clock report's do. On the router's database 1,449 drivers have no parasitics, and none of them has a load: they are 854 unused adder outputs, 307 other unused cell outputs and 288 unused read bits of the SRAMs.

Setup at SS
-----------

Worst setup slack of each class in ``func`` at SS, in ps:

=====================  =====  ===============================================  ===============================================
Class                  Slack  Start                                            End
=====================  =====  ===============================================  ===============================================
res in                 13.8   ``res_ready``                                    ``u_rank.beat_q[29]``
lane                   16.5   ``g_lane[1].u_lane/accumulator[23][5]``          ``g_lane[1].u_lane/quad_sum[5][16]``
pred/src in            17.5   ``pred_data[117]``                               ``u_buffers.pred_write_q``
weight slice           24.6   ``g_lane[1].u_weight/offset_y_q[1]``             ``g_lane[1].u_weight/origin_odd[12]``
control                26.8   ``u_regs.cnt_busy_q[1]``                         ``u_regs.cnt_busy_q[31]``
job in                 41.6   ``job_data[14]``                                 ``u_sequencer.queue_q[0][14]``
res out                48.2   ``u_rank.beat_q[8]``                             ``res_data[8]``
reset sync             62.5   ``u_rst_sync_core.sync_1_q``                     ``u_regs.cnt_hyp_done_q[31]``
bank read              64.4   ``u_buffers.g_cand[0].u_bank.u_macro``           ``g_lane[3].u_lane/input_b[69]``
pred/src out           70.7   ``u_buffers.src_ready_q``                        ``src_ready``
s_axi in               71.8   ``s_axi_arvalid``                                ``u_regs.rdata_q[17]``
read select            76.8   ``u_buffers.sel_a_q[10]``                        ``g_lane[3].u_lane/input_a[63]``
clk to axi_clk         96.1   ``u_rst_sync_core.sync_1_q``                     ``u_regs.rdata_q[17]``
job out                109.2  ``u_rst_sync_core.sync_1_q``                     ``job_ready``
clock gate enable      123.6  ``u_rst_sync_core.sync_1_q``                     ``g_lane[3].u_weight/u_clock_gate.u_icg``
reset ports            127.8  ``rst_n``                                        ``u_rst_sync_core.sync_0_q``
axi_clk to clk         132.9  ``u_regs.clear_q``                               ``u_regs.cnt_job_errors_q[28]``
mask read              159.3  ``g_lane[1].u_weight/u_mask_0.u_macro``          ``g_lane[1].u_lane/input_weights[24]``
s_axi out              273.4  ``u_rst_sync_axi.sync_1_q``                      ``s_axi_awready``
=====================  =====  ===============================================  ===============================================

All nine stages of the lane lie between 16.5 and 35.8 ps:

=================  =====  =================================================================
Lane stage (edge)  Slack  Worst path
=================  =====  =================================================================
blend (2)          29.4   ``input_weights[29]`` to ``blend_round[7][0]``, 14 cells
blend add (3)      35.8   ``blend_round[7][1]`` to ``predicted[7][4]``, 19 cells
residual (4)       20.3   ``source_3[50]`` to ``butterfly[1][10]``, 20 cells
row transform (5)  19.6   ``butterfly[3][3]`` to ``row_coefficient[0][12]``, 18 cells
column (6)         18.8   ``accumulator_restart`` to ``accumulator[15][16]``, 24 cells
sum of four (7)    16.5   ``accumulator[23][5]`` to ``quad_sum[5][16]``, 12 cells
block sum (8)      18.8   ``quad_sum[6][0]`` to ``group_sum[1][19]``, 20 cells
rounding (9)       21.9   ``group_sum[2][13]`` to ``block_satd[18]``, 14 cells
cost (10)          32.5   ``block_pass[9][0]`` to ``cost_q[30]``, 19 cells
=================  =====  =================================================================

Ports
~~~~~

The result port's ready is the worst path of the block. Its input delay of 355 ps counts from a reference register's clock pin, which the late derate puts at 393.1 ps, while the capturing register of the result buffer is clocked at 334.1 ps early, so 59 ps of the 354 ps inside go to the two clock paths. The rest is the port's own drive and the fanout of ``res_ready`` into the 47 beat registers of the result buffer:

.. code-block:: text

                      355.0  748.1 v input external delay
     1   14.4   49.9   25.0  773.0 v res_ready (in)
     1   10.7   17.5   27.4  800.4 v input1017/Y (BUFx12f_ASAP7_75t_SL)
    32   19.6   32.2   28.7  888.1 v rebuffer13590/Y (BUFx6f_ASAP7_75t_SL)
     1    1.3   28.7   72.3  960.4 v _14237_/Y (AO332x1_ASAP7_75t_R)
                20.6    0.6 1043.1 ^ u_rank.beat_q[29]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                              13.8   slack (MET)

The west inputs lose a similar 53 ps between the two clock paths against 320 ps outside, and the prediction tag's row bits pass the port buffer, a hold buffer and four gates of decode before ``pred_write_q``. The job, AXI and output ports have 41 ps and more. Outputs whose worst path starts at a reset synchronizer (``job_ready``, ``s_axi_awready``) are the ready and valid outputs that the synchronized reset gates.

Read broadcast
~~~~~~~~~~~~~~

The row read from bank to the far lane's input register is limited by the macro's access and then by the broadcast to lane 3. Of the 418 ps that the specification's read path leaves for mux, buffering and wire, the path uses 311.8 ps: 212.6 ps in three cells (the bank mux's AO332 and OR4 and one repeater) and 99.2 ps of wire over about 294 um. The last repeater is a BUFx2 whose slow edge also raises the register's setup time to 34.2 ps. These figures rest on the typical-only SRAM views with their 10% derate, so they are estimates:

.. code-block:: text

     2   22.6   16.8  239.8  633.0 v u_buffers.g_cand[0].u_bank.u_macro/rd_out[69] (fakeram_256x128)
     1   10.3   60.0   89.9  722.9 v _12168_/Y (AO332x2_ASAP7_75t_SL)
     1   24.9  121.8   85.8  808.7 v _12169_/Y (OR4x2_ASAP7_75t_SL)
     4   18.4   84.5  119.3  928.0 v rebuffer10251/Y (BUFx2_ASAP7_75t_SL)
                95.6   16.8  944.8 v g_lane[3].u_lane/input_b[69]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                      -34.2 1009.2   library setup time
                              64.4   slack (MET)

The read select (``sel_a_q``) fans out to the 112 bits of its bank's mux through an inverter and repeaters of fanout 39 and 36 before it joins the same mux and broadcast, and has 76.8 ps. The mask read stays inside its lane's block and has 159.3 ps.

Lanes, weight slices and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane paths are logic, with one or two picoseconds of wire. The worst, in the sum of four, takes 112.7 ps from the clock to the output of an RVT accumulator register with three loads, then the conditional negation of the absolute value, two full adders of the carry-save reduction and a carry chain of eight gates:

.. code-block:: text

     3    3.3   60.1  112.7  506.1 v g_lane[1].u_lane/accumulator[23][5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     2    1.5   17.9   52.7  558.8 ^ g_lane[1].u_lane/_21813_/Y (XOR2x2_ASAP7_75t_L)
     1    1.5   58.7   64.6  648.6 v g_lane[1].u_lane/_21830_/SN (FAx1_ASAP7_75t_L)
     3    3.0  111.5  111.5  760.1 v g_lane[1].u_lane/_21831_/SN (FAx1_ASAP7_75t_L)
                14.3    0.0 1020.5 ^ g_lane[1].u_lane/quad_sum[5][16]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                              16.5   slack (MET)

The weight slice's worst path is the origin of a mask row (17 cells from ``offset_y_q``). The control class is the 32-bit event counters of ``gpm_regs``, whose increment carry takes 19 cells. The reset synchronizer's worst path also ends in a counter, where the synchronous reset joins the increment.

Setup in shift mode
~~~~~~~~~~~~~~~~~~~

At 10 ns every scan path has more than 6.5 ns. The worst of the mode is the path from ``s_axi_aresetn`` through the test bypass of the AXI reset to ``s_axi_awready``, which has both 3 ns port budgets against it:

=============  ========  ===========================================  ===========================================
Class          Slack     Start                                        End
=============  ========  ===========================================  ===========================================
scan chain     9601.1    ``u_buffers.sel_b_q[10]``                    ``u_buffers.src_samples_q[37]`` (SI)
scan in        6690.5    ``scan_in[0]``                               ``u_buffers.cand_rows_q[3][6]`` (SI)
scan out       6585.7    ``g_lane[3].u_weight/write_address[7]``      ``scan_out[9]``
reset ports    3434.7    ``s_axi_aresetn``                            ``s_axi_awready``
=============  ========  ===========================================  ===========================================

Hold at FF
----------

Worst hold slack of each class at FF, in ps. Shift mode times the functional paths too, since the scan flip-flops' data checks hold in either mode. Its figures for the core domain's registers are those of ``func``. Port paths differ by about a picosecond, because their delays count from the shift clock's mean arrival, and the AXI domain's paths move, because that domain is clocked from ``clk``:

=====================  =====  =====  ====================================================================================
Class                  func   shift  Worst path in func
=====================  =====  =====  ====================================================================================
scan chain             6.9    6.9    ``g_lane[0].u_lane/group_sum[0][0]`` to the scan input of ``source_2[57]``
reset ports            none   8.4    ``s_axi_aresetn`` to ``u_rst_sync_axi.sync_0_q`` (shift)
lane                   18.0   18.0   ``g_lane[1].u_lane/stage_row[2][2]`` to ``stage_row[3][2]``
reset sync             18.8   18.8   ``u_rst_sync_axi.sync_0_q`` to ``sync_1_q``
control                19.3   19.3   ``u_buffers.pred_samples_q[85]`` to ``g_cand[6]`` bank ``wd_in[85]``
scan in                20.7   19.7   ``scan_in[10]`` to the scan input of ``g_lane[3].u_weight/read_select``
weight slice           22.1   22.1   ``g_lane[0].u_weight/log2w_q[1]`` to ``offset_x_q[3]``
pred/src in            25.5   24.5   ``src_data[55]`` to ``u_buffers.src_samples_q[55]``
job in                 29.2   28.2   ``job_data[8]`` to ``u_sequencer.queue_q[2][8]``
axi_clk to clk scan    30.2   none   ``u_regs.rdata_q[13]`` to the scan input of ``g_lane[0].u_lane/cost_q[19]``
clk to axi_clk scan    31.0   none   ``u_rank.beat_q[17]`` to the scan input of ``u_regs.aw_addr_q[1]``
clk to axi_clk         32.9   none   ``u_regs.cnt_res_beats_q[27]`` to ``u_regs.rdata_q[27]``
res in                 35.9   34.9   ``res_ready`` to ``u_rank.beat_q[41]``
s_axi in               43.7   31.2   ``s_axi_awaddr[2]`` to ``u_regs.bresp_q[1]``
axi_clk to clk         48.5   none   ``u_regs.err_clear_q[2]`` to ``u_regs.err_status_q[2]``
res out                51.9   50.7   ``u_rank.beat_q[31]`` to ``res_data[31]``
read select            52.9   52.9   ``g_lane[1].u_weight/read_half`` to ``g_lane[1].u_lane/input_weights[28]``
s_axi out              60.9   44.8   ``u_regs.bresp_q[0]`` to ``s_axi_bresp[0]``
scan out               none   61.8   ``g_lane[3].u_lane/accumulator[51][14]`` to ``scan_out[13]`` (shift)
pred/src out           91.5   86.4   ``u_buffers.pred_ready_q`` to ``pred_ready``
job out                110.8  105.7  ``u_sequencer.job_ready_q`` to ``job_ready``
clock gate enable      119.3  119.3  ``g_lane[0].u_weight/config_valid`` to the enable of its clock gate
mask read              188.0  188.0  ``g_lane[0].u_weight/u_mask_1.u_macro`` to ``g_lane[0].u_lane/input_weights[14]``
bank read              209.3  209.3  ``u_buffers.g_src[0].u_bank.u_macro`` to ``g_lane[0].u_lane/input_source[69]``
=====================  =====  =====  ====================================================================================

The reset ports have no hold check in ``func``, because the synchronizers take an edge of the reset at any time, and the scan outputs have no path there, because ``test_mode`` gates them low.

The block's worst hold path is a scan connection with no cell on it. The launching flip-flop is an SLVT SDFHx4, whose output switches 22.9 ps after its clock at FF, and the capturing one is clocked 30.4 ps later, all of which comes back as clock reconvergence pessimism:

.. code-block:: text

                16.6    2.0  194.8 ^ g_lane[0].u_lane/group_sum[0][0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
     3    1.5    9.8   22.9  217.8 v g_lane[0].u_lane/group_sum[0][0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
                 9.8    0.1  217.8 v g_lane[0].u_lane/source_2[57]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                18.2    1.8  225.2 ^ g_lane[0].u_lane/source_2[57]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      -30.6  202.7   clock reconvergence pessimism
                               6.9   slack (MET)

The hold repair aims at 5 ps (``HOLD_SLACK_MARGIN`` and ``ECO_HOLD_MARGIN``), so a path that already has 6.9 ps gets no buffer. Hold on the scan connections is therefore set by the repair's margin. Where the repair found less it added hold buffers, as on the crossing scan paths below. The ECO log of this layout shows the repair in shift mode, where 27 ends missed hold before it:

.. code-block:: text

   ECO shift mode: hold -42.0 ps (27 ends)
   ECO repaired, shift mode: setup 3428.1 ps (TNS 0.0 ps, 0 ends), hold 6.9 ps (TNS 0.0 ps, 0 ends)

The lane's and the reset synchronizer's figures are short register-to-register connections on the data inputs. The control class's worst hold ends at a bank's data input, whose view asks for 50 ps of hold.

Paths between clk and axi_clk
-----------------------------

The two trees share no cell, so no clock reconvergence pessimism comes back on these paths, and the whole OCV of both trees counts. At SS the port registers of ``axi_clk`` are clocked 19.1 ps after those of ``clk`` (381.3 against 362.2 ps in the clock report), which helps setup into ``axi_clk`` and hold into ``clk``. At FF the difference is 2.0 ps (217.7 against 215.7 ps), so the hold margins of the two directions are almost equal there. Worst slack in ``func`` at each corner, in ps:

========================  ========  =======  ========  =======  ========  =======
Paths                     Setup SS  Hold SS  Setup TT  Hold TT  Setup FF  Hold FF
========================  ========  =======  ========  =======  ========  =======
clk to axi_clk            96.1      81.6     269.4     48.8     363.7     32.9
clk to axi_clk, scan      360.3     70.8     474.0     47.5     533.2     31.0
axi_clk to clk            132.9     123.7    299.5     79.0     389.4     48.5
axi_clk to clk, scan      378.1     84.3     480.9     51.9     541.8     30.2
========================  ========  =======  ========  =======  ========  =======

Setup into ``axi_clk`` is worst from the core reset synchronizer into the AXI read data, which reads 0 for the counters while the core domain is in reset. Setup into ``clk`` is worst from the AXI-domain counter clear into ``CNT_JOB_ERRORS``. Hold is worst on scan connections between the domains, which ``func`` times with ``scan_en`` held low, and which already carry two hold buffers each:

.. code-block:: text

     2    1.4   17.2   38.1  245.7 v u_regs.rdata_q[13]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     1    0.4    4.7   15.0  260.7 v hold16190/Y (BUFx2_ASAP7_75t_R)
     1    0.6    7.8   12.5  273.2 v hold18234/Y (HB1xp67_ASAP7_75t_R)
                16.1    1.5  227.0 ^ g_lane[0].u_lane/cost_q[19]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                        0.0  235.0   clock reconvergence pessimism
                              30.2   slack (MET)

A lead of ``s_axi_aclk`` at its port takes slack from the hold of paths into ``clk`` and a lag from the hold of paths into ``axi_clk``, one for one. The figures agree with the window that the specification publishes (30 ps of lead and 25 ps of lag), whose lag also allows for ideal edges at the clock pins ("Port timing 01").

Agreement with the clock report
-------------------------------

The worst path of all equals the timer's worst slack in every session, and it belongs to a class in each. In ``func`` it is in ``res in`` for setup and in ``scan chain`` for hold, and in ``shift`` it is in ``s_axi out`` and ``reset ports`` for setup and in ``scan chain`` for hold. The figures agree with the clock report's logs (``clock_report_*.log``) at every mode and corner, in ps:

=====  =======  ==================  =================  ==================  =================
Mode   Corner   Clock report setup  Clock report hold  Path classes setup  Path classes hold
=====  =======  ==================  =================  ==================  =================
func   SS       13.8                20.4               13.8                20.4
func   TT       107.9               12.7               107.9               12.7
func   FF       158.0               6.9                158.0               6.9
shift  SS       3434.7              20.4               3434.7              20.4
shift  TT       3614.4              12.7               3614.4              12.7
shift  FF       3716.7              6.9                3716.7              6.9
=====  =======  ==================  =================  ==================  =================

The clock arrivals at the registers and banks at the ends of the worst paths also fall inside the clock report's ranges (357.6 to 370.8 ps on ``clk`` and 379.9 to 382.5 ps on ``axi_clk`` at SS, 204.4 to 223.7 ps and 215.4 to 221.7 ps at FF). The clock gates' own clock pins, where the enable paths end, are not sinks of the clock report. Sign-off's +19.3 ps of setup comes from its own extraction and is 5.5 ps better than the router's. Its +6.9 ps of hold is the same figure.

What a faster speed grade would need
------------------------------------

Setup is held within 25 ps at SS by three kinds of path. Each would need its own change for a shorter period:

* Port inputs (``res in`` 13.8 ps, ``pred/src in`` 17.5 ps). The budget outside is fixed, so these lose the whole cut in period. The next step is a register behind ``res_ready`` with a skid entry in the result buffer, and a register for the raw prediction tag ahead of its decode, which costs one cycle of load latency and no throughput.
* Lane and weight-slice arithmetic (16.5 to 35.8 ps over all nine lane stages, 24.6 ps in the weight slice). The stages are balanced, so a faster grade would first move the adders to SLVT cells (19.1% of cells are SLVT against the 35% limit), then split the sum of four and the column transform into the two spare stages that the lane latency leaves.
* The 32-bit event counters (26.8 ps). A counter split into halves with a registered carry would remove them from the list.

The read broadcast (64.4 ps, an estimate) would follow. A stronger last repeater toward lanes 2 and 3 could save part of the 119 ps of the BUFx2 and of the register's setup time. The crossings have 96 ps of setup and more, and hold does not depend on the period. If the window for ``s_axi_aclk`` has to widen, the scan chains can be ordered so that no connection crosses between the domains, which leaves 32.9 ps in one direction and 48.5 ps in the other.

Seen to fail
------------

Each check of the script was run once on a bad input or on a copy of the script with the check's input spoiled:

* ``func`` with the shift constraints: ``Path classes: FAIL, func slow setup clk to axi_clk has no path``, four such lines and ``func slow FAIL, 4 checks missed``.
* A SPEF that is missing, or cut in half: ``Path classes: FAIL, cannot read /nonexistent.spef`` and ``FAIL, read_spef ...: STA-1670``. ``make path-classes`` with the missing SPEF printed the first line at each corner and mode, then ``path-classes: FAIL``, and exited non-zero.
* The DEF in OpenROAD: the parasitics check above.
* A copy with ``-format end``, whose report has no slack line: ``FAIL, the report of the path to g_lane[1].u_lane/quad_sum[5][16]$_DFF_P_/D does not read back as its slack 16.5 ps``.
* A copy expecting the wrong kind for the bank read: ``FAIL, func slow setup bank read worst path is of kind bank read, not mask read``.
* A copy with the timer's worst slack moved by 1 ps: ``FAIL, worst max slack 13.8 ps of the classes against 14.8 ps of the timer``.
* A copy with no annotation report: ``FAIL, the parasitic annotation report cannot be read``.

Not checked
-----------

* OpenROAD's own timer on this layout, since the router's SPEF does not annotate in it. Sign-off times the layout in OpenROAD with its own extraction.
* Recovery, removal, pulse width, slew and capacitance, which sign-off checks.
* The neighbours' latency at the ports and offsets of ``s_axi_aclk`` other than zero, which the port timing script times.
* Paths beyond the worst two of each class and check. No endpoint count or total negative slack is kept per class.
* The lane stages and clock-gate enables have no paths that the script requires, and the typical corner is recorded in the reports but discussed only for the crossings.
* Crosstalk, for which no analysis of its own was run.
