Flat timing 03: release 3.0's hand-off views against the layout tool
======================================================================

The hand-off views of release 3.0 (netlist, SPEF and hand-off constraints) are timed flat with OpenSTA by ``make flat-timing``, one mode and one corner a session, and each session sets its worst setup and hold slack beside the layout tool's figure from the clock report. The release record quotes only ``flat-timing: PASS``. This record quotes every line, names the path and the cause of each difference over 2 ps, and sets each figure beside release 2.1's.

Release 3.0's figures come from the working build of commit ``7c984a4``: the views and the flat-timing logs that ``make views`` wrote there from release 3.0's routed database (``build/pnr/views/flat_timing``), and the clock report of the same build. The design review of release 3.0 quotes the same differences from its clean-clone rebuild of ``7c984a4``. Release 2.1 has no flat-timing logs in the working build: the views in ``build/views_2_0`` and their flat timing are release 2.0's, since their database is byte for byte the spare variant's. Release 2.1's sessions were therefore run again in a scratch folder of the working build, from the routed database, netlist and SPEF of the metal ECO variant (``build/pnr/results/asap7/gpm_array/metal_eco``, whose DEF is byte for byte ``build/pnr/release_2_1.def``) and the hand-off constraints written from that database for release 3.0's comparison of the views, which are kept outside the build folder. Those constraints are release 2.0's except ``func`` at SS, as the integration notes say of release 2.1. The layout tool's figures of release 2.1 come from the flow's own clock report, run on that database in the same scratch folder. The paths below come from sessions of the flow's scripts in that folder, run from the working tree on top of ``7c984a4``. OpenSTA read the flow's SPEF of release 2.1 rather than a hand-off copy with escaped dividers, which gives the same annotation ("Flat timing 01").

Every line of release 3.0
-------------------------

.. code-block:: text

   Flat timing: ss func setup slack 18.0 ps, layout tool 17.9 ps, difference +0.1 ps
   Flat timing: ss func hold slack 21.3 ps, layout tool 21.3 ps, difference +0.0 ps
   Flat timing: tt func setup slack 133.5 ps, layout tool 122.4 ps, difference +11.1 ps (over 2 ps)
   Flat timing: tt func hold slack 11.9 ps, layout tool 11.9 ps, difference +0.0 ps
   Flat timing: ff func setup slack 172.9 ps, layout tool 163.9 ps, difference +9.0 ps (over 2 ps)
   Flat timing: ff func hold slack 6.9 ps, layout tool 6.9 ps, difference +0.0 ps
   Flat timing: ss shift setup slack 3515.6 ps, layout tool 3421.8 ps, difference +93.8 ps (over 2 ps)
   Flat timing: ss shift hold slack 6.0 ps, layout tool 19.1 ps, difference -13.1 ps (over 2 ps)
   Flat timing: tt shift setup slack 3667.5 ps, layout tool 3603.9 ps, difference +63.6 ps (over 2 ps)
   Flat timing: tt shift hold slack 7.1 ps, layout tool 11.9 ps, difference -4.8 ps (over 2 ps)
   Flat timing: ff shift setup slack 3753.8 ps, layout tool 3707.7 ps, difference +46.1 ps (over 2 ps)
   Flat timing: ff shift hold slack 6.7 ps, layout tool 6.9 ps, difference -0.2 ps
   Flat timing: ss capture setup slack 3515.6 ps, layout tool 3421.8 ps, difference +93.8 ps (over 2 ps)
   Flat timing: ss capture hold slack 6.0 ps, layout tool 19.1 ps, difference -13.1 ps (over 2 ps)
   Flat timing: tt capture setup slack 3667.5 ps, layout tool 3603.9 ps, difference +63.6 ps (over 2 ps)
   Flat timing: tt capture hold slack 7.1 ps, layout tool 11.9 ps, difference -4.8 ps (over 2 ps)
   Flat timing: ff capture setup slack 3753.8 ps, layout tool 3707.7 ps, difference +46.1 ps (over 2 ps)
   Flat timing: ff capture hold slack 6.7 ps, layout tool 6.9 ps, difference -0.2 ps

No endpoint fails in any session, and every session reports parasitics on every driver with a load. Capture gives the figures of shift, as in "Flat timing 01", because the same port paths are the worst in both modes.

Against release 2.1
-------------------

Worst slack in ps, flat and in the layout tool, with the difference. Capture equals shift in both releases.

==============  =============================  =============================  ===========================  ===========================
Mode, corner    Setup 2.1: flat, tool, diff.   Setup 3.0: flat, tool, diff.   Hold 2.1: flat, tool, diff.  Hold 3.0: flat, tool, diff.
==============  =============================  =============================  ===========================  ===========================
``func`` SS     22.0, 22.0, +0.0               18.0, 17.9, +0.1               21.1, 21.0, +0.1             21.3, 21.3, +0.0
``func`` TT     143.0, 133.1, +9.9             133.5, 122.4, +11.1            11.9, 11.9, +0.0             11.9, 11.9, +0.0
``func`` FF     177.3, 172.0, +5.3             172.9, 163.9, +9.0             7.1, 7.1, -0.0               6.9, 6.9, +0.0
``shift`` SS    3583.8, 3487.6, +96.2          3515.6, 3421.8, +93.8          21.1, 21.0, +0.1             6.0, 19.1, -13.1
``shift`` TT    3695.0, 3635.0, +60.0          3667.5, 3603.9, +63.6          11.9, 11.9, +0.0             7.1, 11.9, -4.8
``shift`` FF    3754.3, 3705.4, +48.9          3753.8, 3707.7, +46.1          7.1, 7.1, -0.0               6.7, 6.9, -0.2
==============  =============================  =============================  ===========================  ===========================

Release 2.1's layout-tool figures are those of its clock report rerun here; its ``func`` SS and FF figures match the routed check of the release record (22.0 and 21.0 ps, 172.0 and 7.1 ps). The last record with a full table, "Flat timing 01" on release 1.1, gave SS hold 17.1 ps flat against 20.4 ps in ``shift`` and ``capture``, on the same reset path as now.

Differences over 2 ps
---------------------

================================  ============================================================  ==============  ==============  ==========
Mode, corner, check               Path                                                          Flat            Tool            Difference
================================  ============================================================  ==============  ==============  ==========
``func`` TT setup, tool's worst   ``res_ready`` to ``u_regs.cnt_res_beats_q[7]``                167.9           122.4           +45.5
``func`` TT setup, flat worst     ``u_rst_sync_core.sync_1_q`` to ``res_valid``                 133.5           124.6           +8.9
``func`` FF setup                 ``u_rst_sync_core.sync_1_q`` to ``res_valid``                 172.9           163.9           +9.0
``shift`` SS setup                ``s_axi_aresetn`` to ``s_axi_awready``                        3515.6          3421.8          +93.8
``shift`` TT setup                ``s_axi_aresetn`` to ``s_axi_awready``                        3667.5          3603.9          +63.6
``shift`` FF setup                ``s_axi_aresetn`` to ``s_axi_awready``                        3753.8          3707.7          +46.1
``shift`` SS hold                 ``s_axi_aresetn`` to ``u_rst_sync_axi.sync_0_q``              6.0             19.1            -13.1
``shift`` TT hold, flat worst     ``s_axi_aresetn`` to ``u_rst_sync_axi.sync_0_q``              7.1             12.7            -5.6
``shift`` TT hold, tool's worst   ``g_lane[2].u_lane/group_sum[0][0]`` to ``group_sum[1][1]``   11.9            11.9            0.0
================================  ============================================================  ==============  ==============  ==========

Every difference lies on a path from or to a port, and every one comes from the constraints, as in "Flat timing 01". The sign-off constraints drive each input and each clock port through a ``BUFx4_ASAP7_75t_R`` and count the port budgets from a reference register of the tree, launching at its late arrival and capturing at its early arrival with the credit for the clock path that it shares with the register inside. The hand-off constraints count every port from an ideal edge at the block's pin and the published arrival (``clk_register_arrival_ps`` and the like), so the views carry no driver, no late-early spread and no common-path credit. Register-to-register paths time alike in both tools.

The ``func`` setup at TT differs by 11.1 ps because the worst path differs. The layout tool's worst is the input ``res_ready`` into ``u_regs.cnt_res_beats_q[7]``, launched at 284.1 ps, the late arrival of its reference register with the 16.1 ps of the clock driver, and 15.1 ps later again through the input's own driver. Flat timing launches it at the published 242.8 ps and finds 167.9 ps on it. Flat timing's worst is the output ``res_valid`` from ``u_rst_sync_core.sync_1_q``, which the layout tool gives 124.6 ps: the clock driver delays its launch there by 24.4 ps, and the output budget, counted from the reference register's early arrival (244.5 ps against the published 242.8 ps) with 13.8 ps of common-path credit, gives back 15.5 ps. At FF the same output is the worst path of both tools. Its launch is 16.3 ps later in the layout tool, and its budget gives back 7.3 ps (10.6 ps of credit, and an early arrival of 195.9 ps against the published 199.2 ps), so the difference is +9.0 ps.

The reset bypass from ``s_axi_aresetn`` to ``s_axi_awready`` is the worst setup path of ``shift`` in both tools. At SS the layout tool launches it at 388.1 ps, the late arrival of its reference register ``g_lane[3].u_lane/accumulator[48][9]``, adds the input's driver (21.9 ps) and a slower first gate (``input525``, 37.8 ps), and counts the output budget from the same register's early arrival, 330.7 ps. It therefore charges the 57.4 ps between the register's late and early arrival as variation, and the data reaches the port 102.2 ps later than in flat timing while its required time is 8.5 ps later. At TT and FF the same path differs by 63.6 and 46.1 ps for the same reason.

The reset synchronizer's hold
-----------------------------

The hold at SS of ``shift`` and ``capture`` is the path class of "Flat timing 01". The flat session's path:

.. code-block:: text

   Startpoint: s_axi_aresetn (input port clocked by scan_clk)
   Endpoint: u_rst_sync_axi.sync_0_q$_DFF_P_
                         322.2  322.2 ^ input external delay
        1    0.4    9.8   17.9  340.2 ^ input525/Y (BUFx2_ASAP7_75t_R)
        1    0.5   24.2   51.2  391.4 ^ hold19726/Y (HB3xp67_ASAP7_75t_R)
        2    1.2   18.6   16.5  407.9 v _18582_/Y (INVx1_ASAP7_75t_R)
                                408.0   data arrival time
        1    0.7   15.1   18.6   18.9 ^ u_axi_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
        1    8.3   68.8   50.6  272.6 ^ axi_clk_root_delay_011467/Y (BUFx2_ASAP7_75t_R)
        9    7.3   20.0   24.4  374.7 ^ clkbuf_leaf_7__03994_/Y (BUFx6f_ASAP7_75t_L)
                   20.1    0.8  375.4 ^ u_rst_sync_axi.sync_0_q$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
                           8.0  383.4   clock uncertainty
                          18.6  402.0   library hold time
                                  6.0   slack (MET)

In ``shift`` the AXI registers take ``clk`` through the AXI clock mux and the nine root delay buffers (``axi_clk_root_delay_0`` to ``_8``) that bring ``axi_clk`` to its 380 ps target. The synchronizer's clock therefore arrives at 375.4 ps, while the shift constraints publish one arrival for ``scan_clk``, 322.2 ps, the mean over every register, and launch the input from it. The path gets 53.2 ps less hold than a register at the mean would, and its input carries a single hold cell, ``hold19726`` (``HB3xp67_ASAP7_75t_R``, 51.2 ps at SS).

The layout tool times the same path at 19.1 ps. Its launch is the reference register's early arrival with the clock driver, 330.7 ps, and the input's driver and the slower ``input525`` that the driver's slew makes (19.6 and 33.4 ps against 17.9 ps) bring the data to 452.0 ps, 44.0 ps later than flat timing. Its capture clock is later by 30.9 ps (406.3 ps), 25.6 ps of it in the driver on ``clk``. The net is 13.1 ps more hold in the layout tool. At TT the same path gives 7.1 ps flat against 12.7 ps in the layout tool. At FF it gives 6.7 ps flat and 8.7 ps in the layout tool, 3.7 ps over the repair's 5 ps hold margin (``HOLD_SLACK_MARGIN``), so the repair appears to have stopped near its margin with one hold cell. Which session of the repair placed the cell was not read.

Release 2.1 had this path far from its limit. Its input passed ``input781`` and ``u_rst_sync_axi.u_reset_inv`` and then three hold cells (``HB3xp67`` 67.2 ps, ``HB2xp67`` 48.6 and 48.2 ps at SS), 164.0 ps of hold delay, and arrived at 513.0 ps against a capture clock at 373.3 ps on ten root delay buffers. It had 111.1 ps flat at SS (122.9 ps in the layout tool) and 71.5 ps at TT, so the worst hold of both modes was a scan connection inside lane 2 (``g_lane[2].u_lane/predicted[3][0]`` to ``blend_sum[4][9]``, 21.1 ps), the same in both tools. Release 3.0's new layout repaired the path with one cell against the sign-off constraints, and the flat figure fell from 21.1 to 6.0 ps. The published arrival (320.2 to 322.2 ps) and the synchronizer's clock (373.3 to 375.4 ps) moved by about 2 ps each, so the hold cells make the difference. Why release 2.1's repair put three cells on this input was not traced. It belongs to the question of hold cells on input ports that the design review of release 3.0 leaves open for the next power work.

The path meets hold in every mode and at every corner in both tools, and sign-off passed. A chip top that times the block from these views sees 6.0 ps at SS on this reset input in test mode. Nothing was changed: the views are correct, and a margin for ideal pins on the reset inputs in ``shift`` would be a repair setting of a later layout.

Release 2.1's other differences
-------------------------------

In release 2.1 the ``func`` TT difference of +9.9 ps is the same case as release 3.0's: the layout tool's worst is ``res_ready`` into ``u_rank.beat_q[24]`` (133.1 ps, 176.3 ps flat) and flat timing's is ``res_valid`` (143.0 ps flat, 139.6 ps in the layout tool). On ``res_valid`` the common-path credit was 20.0 ps at TT, against 13.8 ps now, so the difference on that output grew from +3.4 to +8.9 ps. Its flat figure fell by 9.5 ps, all in the data path from ``u_rst_sync_core.sync_1_q`` to the port (169.5 ps in release 2.1, 179.1 ps now). At FF the output's difference grew from +5.3 to +9.0 ps, because the credit fell from 11.3 to 10.6 ps and the reference register's early arrival moved from 0.3 ps after the published arrival to 3.3 ps before it. The worst ``shift`` setup of release 2.1 is the reset bypass of the other domain, ``rst_n`` to ``job_ready`` (3583.8 ps flat, 3487.6 ps in the layout tool), with the same cause.

Before and after
----------------

===================================================  ==================================  ==================================
Figure                                               Release 2.1                         Release 3.0
===================================================  ==================================  ==================================
``shift`` SS hold, flat / tool                       21.1 / 21.0 ps                      6.0 / 19.1 ps
Worst ``shift`` SS hold path, flat                   scan link in lane 2                 ``s_axi_aresetn`` to ``sync_0_q``
``s_axi_aresetn`` to ``sync_0_q``, SS flat / tool    111.1 / 122.9 ps                    6.0 / 19.1 ps
Hold cells on that input, delay at SS                3, 164.0 ps                         1, 51.2 ps
``sync_0_q`` clock at SS, published ``scan_clk``     373.3 / 320.2 ps                    375.4 / 322.2 ps
``func`` TT setup difference                         +9.9 ps                             +11.1 ps
``func`` FF setup difference                         +5.3 ps                             +9.0 ps
Common-path credit on ``res_valid``, TT / FF         20.0 / 11.3 ps                      13.8 / 10.6 ps
===================================================  ==================================  ==================================

How to repeat the figures
-------------------------

For release 3.1, with release 3.0 as the reference release:

#. Build the views and time them with ``make views`` (which ends with ``make flat-timing``). The lines above are the ``Flat timing:`` lines of ``build/pnr/views/flat_timing/<mode>_<corner>.log``, and the files ``setup_<mode>_<corner>.rpt`` and ``hold_<mode>_<corner>.rpt`` beside them keep the two worst paths of each group. The layout tool's figures come from ``make clock-report``.
#. For a named path, start ``sta -no_init -no_splash -threads 2`` with the ``FLAT_TIMING_*`` variables that the flat-timing target in the make include for the views sets for that mode and corner, source ``flow/views/flat_timing.tcl``, and then ask ``report_checks -path_delay min -from [get_ports s_axi_aresetn] -to [get_pins {u_rst_sync_axi.sync_0_q$_DFF_P_/D}] -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1``. Use ``-path_delay max -to [get_ports res_valid]``, ``-from [get_ports res_ready]`` and ``-from [get_ports s_axi_aresetn] -to [get_ports s_axi_awready]`` for the setup paths.
#. For the layout tool's side of the same path, run a session through the flow's ``run`` target as ``make clock-report`` does, with a script that sets ``mode``, ``corner`` and ``constraints`` (``constraints/gpm_array_<mode>.sdc``), sources ``flow/read_final.tcl`` and asks the same ``report_checks``.
#. For the reference release, point ``WORK_HOME`` of the flow's ``run`` target at a scratch folder whose ``results/asap7/gpm_array/<variant>`` holds links to the reference's ``6_final.odb`` and ``6_final.spef``, with that variant's settings file and ``FLOW_VARIANT``, and run ``flow/clock_report.tcl`` for each mode, the slow corner first. Then run the flat session of step 2 on the reference's ``6_final.v``, SPEF and hand-off constraints, with ``FLAT_TIMING_CLOCK_LOG`` naming the scratch clock report and ``FLAT_TIMING_ROUTED`` the reference's database.

The session's age check compares every view with the routed database. While these sessions ran, a later build in the working build rewrote release 3.0's stage files, and two extra sessions at FF failed it as they should: ``Flat timing: ff func FAIL, build/views/gpm_array/gpm_array.v is older than the routed database``. The rewritten ``6_final.odb`` is byte for byte trial t6's, whose routed DEF the release record gives as the release's. The release 3.0 figures quoted here come from the release's own logs, from sessions on the views, which were not rewritten, or from layout-tool sessions that ran on the database before the rewrite, and their slack equals the release's logs to 0.1 ps.

Not checked
-----------

Only the worst paths of each session and the named paths above were compared, not every port path. Release 2.1's hand-off constraints were not written again in this run, and its SPEF was read without the escaped dividers of a hand-off copy. Release 2.1's flat figures at ``func`` TT and FF and at ``shift`` SS, TT and FF were each timed twice, in the full set and in the path sessions, with the same slack. Why release 2.1's repair put three hold cells on ``s_axi_aresetn`` was not traced. The figures through the SRAMs rest on their typical-only views and are estimates.
