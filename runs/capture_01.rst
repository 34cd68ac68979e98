Capture 01: scan capture timed at every corner
==============================================

In scan capture (``test_mode`` high, ``scan_en`` low) the block captures on ``clk``, every clock gate is open, the AXI domain is clocked from ``clk`` through ``gpm_clock_mux``, and the reset inputs drive the resets past their synchronizers. Neither ``func`` nor ``shift`` timed the functional paths in that state: ``shift`` holds ``scan_en`` high, and ``func`` times the paths between the domains with ``axi_clk`` on its own port. In capture those paths run on one clock whose AXI branch passes the mux, so their hold at the fast corner depends on the skew between the core tree and the mux branch.

The new mode ``capture`` (``constraints/gpm_array_capture.sdc``) puts ``scan_clk`` (10 ns) on ``clk``, holds ``test_mode`` at 1 and ``scan_en`` at 0, keeps the margins and derates of the other modes, and gives every port 3 ns of the period outside, the reset inputs included, since the tester drives them as data. No exception stands between the domains. Sign-off times it at SS, TT and FF, the clock report and the path classes report it, and the ECO repairs hold under it after shift.

Runs
----

* Sign-off's timing groups (``--only lock,slack,sdc,exceptions,constrained,clocks,electrical``) on the release-1.0 layout, built from commit ``9880dd5`` with the new mode added to the configuration: ``SIGNOFF PARTIAL``, all seven groups passed, ``slack`` 54 of 54 items.
* The layout built again with the capture repair in the ECO (the working tree of commits ``d27de8a`` to ``8dde715``), then ``make routed-check`` and ``make path-classes``.

The ECO found nothing to repair in capture, so the layout did not change: the routed DEF is byte-identical to that of release 1.0 (sha256 ``564234e0...``).

.. code-block:: text

   ECO shift mode: hold -42.0 ps (27 ends)
   ECO capture mode: hold 6.9 ps (0 ends)
   ECO: 0 router violations, 0 after detailed routing

Slack in capture
----------------

Sign-off's worst slack in each mode, in ps:

=======  ========  =======  ========  =======  ========  =======
Mode     Setup SS  Hold SS  Setup TT  Hold TT  Setup FF  Hold FF
=======  ========  =======  ========  =======  ========  =======
func     19.3      20.4     111.2     12.6     160.3     6.9
shift    3492.0    20.4     3658.4    12.6     3750.2    6.9
capture  3492.0    20.4     3658.4    12.6     3750.2    6.9
=======  ========  =======  ========  =======  ========  =======

The worst hold path is the same in all three modes, a scan connection from ``g_lane[0].u_lane/group_sum[0][0]`` to the scan input of ``source_2[57]``, because the kit's scan flip-flop checks hold on its scan input whatever the scan enable holds. The worst setup in the test modes is an AXI output with its 3 ns budget.

Hold between the domains and from the reset ports
-------------------------------------------------

Worst capture hold of each class, from the path classes, in ps:

======================  =====  =====  =====  ==============================================================
Class                   SS     TT     FF     Worst path at FF
======================  =====  =====  =====  ==============================================================
core to AXI             75.7   44.6   29.4   ``u_regs.cnt_res_beats_q[27]`` to ``u_regs.rdata_q[27]``
core to AXI, scan       64.9   43.3   27.5   ``u_rank.beat_q[17]`` to ``u_regs.aw_addr_q[1]``, scan input
AXI to core             128.0  82.1   50.9   ``u_regs.err_clear_q[2]`` to ``u_regs.err_status_q[2]``
AXI to core, scan       88.7   54.9   32.6   ``u_regs.rdata_q[13]`` to ``g_lane[0].u_lane/cost_q[19]``, scan input
reset ports             34.9   16.3   8.4    ``s_axi_aresetn`` to ``u_rst_sync_axi.sync_0_q``
reset through bypass    186.6  117.2  81.6   ``s_axi_aresetn`` to ``u_regs.rvalid_q``
======================  =====  =====  =====  ==============================================================

The tighter reset path ends at the first synchronizer flip-flop, which captures the port in capture as in ``func``; the reset reaches the registers through the bypass with at least 81.6 ps. The classes sort registers by the tree that clocks them, so that the crossing classes exist in capture, and a class that has no path in a mode where it must fails the script.

Arrival of the AXI branch
-------------------------

In capture the AXI branch starts at ``clk``, passes the mux (15 ps at FF) and the eleven delay buffers at the AXI tree's root, which the tree build placed to bring the AXI port registers to their target from ``s_axi_aclk``. The clock report in capture gives, in ps:

=======  ===========================  ===========================  =====================
Corner   Core tree, earliest to last  AXI tree, earliest to last   AXI mean after core
=======  ===========================  ===========================  =====================
SS       357.6 to 370.8               385.0 to 387.6               22.8
TT       260.5 to 276.6               279.8 to 284.7               15.7
FF       204.4 to 223.7               218.3 to 224.7               9.2
=======  ===========================  ===========================  =====================

The AXI registers are clocked after the core ones, which helps hold into the core domain and costs hold into the AXI domain. On the worst core-to-AXI path the launch clock arrives at 200.2 ps (early derate) and the capture clock at 237.2 ps (late derate, no common path after the port), 37 ps of skew against 29.4 ps left. No repair was needed, so neither hold buffers nor the AXI root delay were changed.

Not checked
-----------

No capture patterns were generated, so the stuck-at coverage and whether the capture paths that a pattern set uses are the ones timed here were not checked. The hold check on the scan input in capture is the kit's, and is kept although the scan enable is low.
