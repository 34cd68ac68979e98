Flat timing 01: the hand-off views read by OpenSTA
==================================================

The integration notes tell the chip to time the block from its hand-off views: the netlist ``gpm_array.v``, the SPEF ``gpm_array.spef`` and the hand-off constraints ``gpm_array_<mode>_<corner>.sdc``. ``make flat-timing`` now does exactly that with OpenSTA alone (``sta``), and ``make views`` runs it as its last step. Each session reads one mode at one corner: the kit's NLDM libraries of the corner (WC, TC or BC), the SRAM views ``build/views/fakeram_256x128.lib`` and ``fakeram_256x64.lib``, the delivered netlist and SPEF, and the hand-off constraints of the mode at that corner. It fails when a driver with a load has no parasitics, when an endpoint is not timed, when a constraint matches nothing in the netlist, or when a view or the clock report is older than the routed database. It sets the worst setup and hold slack beside the layout tool's figure in the clock report.

The layout was rebuilt by ``make gds``, the clock report by ``make clock-report`` and the views by ``make views``, all from the working tree on top of ``fda0b7d``, which became the commits that add the flat timing. The routed DEF is byte-identical to that of release 1.0. The hand-off constraints propagate every clock themselves (``set_propagated_clock`` on each clock), so the flat timing sets nothing beyond them.

Names in the SPEF and the DEF
-----------------------------

The flat netlist keeps the hierarchy of the RTL inside escaped names, such as ``\g_lane[0].u_lane/_00001_``, and the flow's ``6_final.spef`` declares ``*DIVIDER /`` and writes that name as ``g_lane\[0\]\.u_lane/_00001_``. A reader that finds names by path takes the bare ``/`` for a level of hierarchy. ``flow/views/spef_names.py`` now writes the hand-off SPEF from ``6_final.spef`` with every divider inside a name escaped (``g_lane\[0\]\.u_lane\/_00001_``), which 147,970 of the 187,605 mapped names need. The divider, the values and the 99,711 nets are unchanged, and the script fails on a header, section or line that it cannot parse, on an index that the name map lacks and on a net without ``*END``. It was shown failing on a truncated copy, a copy with a line of text inside a net, a copy without ``*DIVIDER`` and a copy with a dangling index.

Each reader was tried on both SPEFs with the TT libraries, the SRAM views and the routed block:

=========================================  ==================  ===========  =======
Design read                                SPEF                Unannotated  Partial
=========================================  ==================  ===========  =======
``sta``, ``gpm_array.v``                   ``6_final.spef``    1,449        0
``sta``, ``gpm_array.v``                   ``gpm_array.spef``  1,449        0
``openroad``, LEFs and ``gpm_array.v``     ``6_final.spef``    1,449        0
``openroad``, LEFs and ``gpm_array.v``     ``gpm_array.spef``  1,449        0
``openroad``, LEFs and ``6_final.def``     ``6_final.spef``    79,754       5,687
``openroad``, LEFs and ``6_final.def``     ``gpm_array.spef``  79,754       5,687
``openroad``, LEFs and ``gpm_array.def``   ``gpm_array.spef``  1,449        0
=========================================  ==================  ===========  =======

OpenSTA finds the names of the flow's SPEF as well, because it tries each name again with its dividers escaped, so the escaped SPEF only makes the names exact. OpenROAD cannot annotate either SPEF on the flow's DEF. That DEF also declares ``DIVIDERCHAR "/"`` and writes ``g_lane\[0\].u_lane/_18280_`` with a bare divider, OpenROAD keeps that name as it stands, and none of the spellings tried in the SPEF (the divider escaped, or declared as ``*DIVIDER |``) reaches it through a lookup by path:

.. code-block:: text

   [WARNING STA-1650] gpm_array.spef line 189392, net g_lane\[0\].u_lane\/_00144_ not found.

A scratch copy of the DEF with every ``/`` inside a name written as ``\/`` annotated in full with the hand-off SPEF. ``flow/views/def_names.py`` therefore writes the hand-off DEF from ``6_final.def`` in the same way (421,007 names), with the divider escape of the SPEF script, and fails on a DEF without ``DIVIDERCHAR`` or ``END DESIGN`` and on a divider inside a quoted string (both shown). ``make flat-timing`` ends with an OpenROAD session that reads the kit's LEFs and TT libraries, the SRAM views, the hand-off DEF and the hand-off SPEF, and fails unless every driver with a load is annotated:

.. code-block:: text

   DEF annotation: 1449 drivers without parasitics, 0 of them with a load, 0 with parasitics on part of their net
   DEF annotation: PASS

On the flow's own DEF the same session fails:

.. code-block:: text

   DEF annotation: FAIL, parasitic annotation: the report counts 5687 partial drivers and lists 59924

Annotation
----------

Every session found 1,449 drivers without parasitics and none with parasitics on part of their net. None of the 1,449 has a load:

=====================================  =====  ==========================================
Cell and pin                           Count  Cause
=====================================  =====  ==========================================
``FAx1_ASAP7_75t_R/CON``               735    unused carries of the adders
``FAx1_ASAP7_75t_L/CON``               102    unused carries of the adders
``FAx1_ASAP7_75t_SL/CON``              12     unused carries of the adders
``FAx1_ASAP7_75t_L/SN``                4      unused sums of the adders
``FAx1_ASAP7_75t_SL/SN``               1      unused sums of the adders
``fakeram_256x128/rd_out``             288    bits 112 to 127 of the 14 banks, bits 80 to 111 of the 2 source banks
``BUFx2_ASAP7_75t_R/Y``                213    repair buffers ``rebuffer*`` without a load
``INVx1_ASAP7_75t_R/Y``                94     repair inverters ``rebuffer*`` without a load
=====================================  =====  ==========================================

The 307 buffers and inverters are left behind by the layout tool's timing repair, each on a net that no pin reads (for example ``rebuffer10215`` on ``net10215``). They serve no function, and the flow does not remove them.

Clock gates in test mode
------------------------

With the kit's libraries as they are, OpenSTA leaves 21,848 endpoints untimed in shift and in capture, and none in the functional mode. The lane and weight registers sit behind integrated clock gates (``ICGx1``), whose ``SE`` input test mode holds at 1. OpenSTA then disables the gate's unconditional arc from ``CLK`` to ``GCLK`` as constant, and only the conditional falling arc is left, so no rising edge reaches the registers behind the gates. The layout tool keeps that arc enabled. The worst slack does not show it, because the worst paths of both modes happen to lie outside the gated registers. The flat timing therefore reads the kit's sequential libraries with the condition ``(ENA) + (!ENA * SE)`` removed from the falling ``GCLK`` arc of the 10 gates in each, which only makes that arc hold in every state, and fails on any untimed endpoint:

.. code-block:: text

   Flat timing: ss shift   Warning: There are 21848 unconstrained endpoints.
   Flat timing: ss shift FAIL, endpoints are not timed

That is the session with the libraries unchanged. With the condition removed, every endpoint is timed in all three modes.

Figures
-------

Worst slack in ps of the flat timing (hand-off constraints) and of the layout tool (sign-off constraints, from the clock report), with the difference:

=======  ======  ==========  ==========  ==========  =========  =========  ==========
Mode     Corner  Setup flat  Setup tool  Difference  Hold flat  Hold tool  Difference
=======  ======  ==========  ==========  ==========  =========  =========  ==========
func     SS      16.5        13.8        +2.7        20.4       20.4       0.0
func     TT      140.0       107.9       +32.1       12.7       12.7       0.0
func     FF      178.1       158.0       +20.1       1.6        6.9        -5.3
shift    SS      3521.6      3434.7      +86.9       17.1       20.4       -3.3
shift    TT      3678.1      3614.4      +63.7       9.5        12.7       -3.2
shift    FF      3763.9      3716.7      +47.2       6.3        6.9        -0.6
capture  SS      3521.6      3434.7      +86.9       17.1       20.4       -3.3
capture  TT      3678.1      3614.4      +63.7       9.5        12.7       -3.2
capture  FF      3763.9      3716.7      +47.2       6.3        6.9        -0.6
=======  ======  ==========  ==========  ==========  =========  =========  ==========

No endpoint fails in any mode or at any corner. Capture gives the figures of shift in both tools, because the same paths are the worst in both modes: the paths from ``s_axi_aresetn``, which test mode times in both, and the scan connection into ``g_lane[0].u_lane/source_2[57]``, whose scan input is timed whatever the scan enable holds.

The views and the readers do not cause the differences. OpenSTA reading the sign-off constraints with the delivered netlist and SPEF, and the same libraries, gives the layout tool's figures to within 0.5 ps in every mode and at every corner, except the setup of the reset bypass in shift and capture, which is explained below. The differences come from the constraints.

Differences
-----------

The two worst paths of each tool, where the figures differ by more than 2 ps, in ps:

===========================================================================  =====  ======  ======  ======  ==========
Path                                                                         Check  Corner  Flat    Tool    Difference
===========================================================================  =====  ======  ======  ======  ==========
``res_ready`` to ``u_rank.beat_q[29]``                                       setup  SS      83.7    13.8    +69.9
``g_lane[1].u_lane/accumulator[23][5]`` to ``quad_sum[5][16]``               setup  SS      16.5    16.5    0.0
``res_ready`` to ``u_rank.beat_q[29]``                                       setup  TT      151.5   107.9   +43.6
``u_rst_sync_core.sync_1_q`` to ``res_valid``                                setup  TT      140.0   135.6   +4.4
``res_ready`` to ``u_regs.cnt_res_beats_q[31]``                              setup  FF      185.7   158.0   +27.7
``u_rst_sync_core.sync_1_q`` to ``res_valid``                                setup  FF      178.1   177.5   +0.6
``u_rank.beat_q[17]`` to ``u_regs.aw_addr_q[1]``                             hold   FF      1.6     31.0    -29.4
``g_lane[0].u_lane/group_sum[0][0]`` to ``source_2[57]``                     hold   FF      6.9     6.9     0.0
``s_axi_aresetn`` to ``s_axi_awready``, shift and capture                    setup  SS      3521.6  3434.7  +86.9
``s_axi_aresetn`` to ``s_axi_awready``, shift and capture                    setup  TT      3678.1  3614.4  +63.7
``s_axi_aresetn`` to ``s_axi_awready``, shift and capture                    setup  FF      3763.9  3716.7  +47.2
``s_axi_aresetn`` to ``u_rst_sync_axi.sync_0_q``, shift and capture          hold   SS      17.1    34.9    -17.8
``g_lane[0].u_lane/group_sum[0][0]`` to ``source_2[57]``, shift and capture  hold   SS      20.4    20.4    0.0
``s_axi_aresetn`` to ``u_rst_sync_axi.sync_0_q``, shift and capture          hold   TT      9.5     16.3    -6.8
``g_lane[0].u_lane/group_sum[0][0]`` to ``source_2[57]``, shift and capture  hold   TT      12.7    12.7    0.0
===========================================================================  =====  ======  ======  ======  ==========

Paths between registers of one tree time the same in both tools, because a driver on the clock port delays the launch and the capture alike. Every difference lies on a path that starts or ends at a port, or that crosses between the two clocks. Each worst figure differs because the worst path changes, and it changes for these reasons.

The setup of the ``clk`` inputs (``res_ready`` at each corner) gains 69.9, 43.6 and 27.7 ps at SS, TT and FF. The sign-off constraints launch the input from a reference register at its late arrival, 393.1, 286.5 and 226.1 ps, where the hand-off constraints launch it from the published mean, 322.2, 243.7 and 199.2 ps, which is 70.9, 42.8 and 26.9 ps earlier. At SS that is 40.0 ps of the ``BUFx4_ASAP7_75t_R`` on ``clk`` (the clock report's mean over the port registers is 362.2 ps with it) and 30.9 ps of late derate and of the reference register's place. The sign-off constraints also add the driver on the data input (25.0, 16.7 and 12.5 ps), whose slew slows the first gate by 11.9, 7.6 and 3.9 ps. The driver on ``clk`` delays the capture register's clock too, which gives 37.7, 23.5 and 15.6 ps back. At SS the internal path from ``accumulator[23][5]`` then becomes the worst in flat timing, with the layout tool's own 16.5 ps, so the worst figure moves by 2.7 ps.

At TT and FF the worst path of flat timing is the output ``res_valid`` from ``u_rst_sync_core.sync_1_q``. The driver on ``clk`` delays its launch in the layout tool by 25.6 and 17.1 ps. The sign-off output budget counts from the reference register's early arrival with the credit for the common clock path (19.2 and 18.9 ps), which leaves 21.2 and 16.5 ps more than the published mean. The two nearly cancel, and the output keeps 4.4 and 0.6 ps more slack in flat timing.

The hold from ``u_rank.beat_q[17]`` on ``clk`` into ``u_regs.aw_addr_q[1]`` on ``axi_clk`` loses 29.4 ps at FF. The hand-off constraints add the 25 ps lag of the offset window of ``s_axi_aclk`` to the hold uncertainty from ``clk`` to ``axi_clk``, 33.0 ps instead of 8.0 ps. The drivers on the two clock ports delay the launch by 15.7 ps and the capture by 11.3 ps in the layout tool, which adds 4.4 ps there. With the whole window the path still meets hold by 1.6 ps.

The setup of the reset bypass from ``s_axi_aresetn`` to ``s_axi_awready`` in shift and capture gains 86.9, 63.7 and 47.2 ps. The layout tool launches it from the reference register's late arrival (389.9, 286.7 and 227.3 ps, against the published 323.9, 241.5 and 195.1 ps, so 66.0, 45.2 and 32.2 ps later) and adds the input's driver (19.8, 13.2 and 9.2 ps) with its slower first gate (14.9, 9.6 and 6.4 ps). It counts the output budget from the same register's early arrival (337.7, 245.8 and 195.8 ps), which gives 13.8, 4.3 and 0.7 ps back. The layout tool therefore charges the spread between the late and the early arrival of that one register, 52.2, 40.9 and 31.5 ps, as variation between launch and capture. OpenSTA picks its own reference register and takes its late arrival at both ends, and with the sign-off constraints it gives 3486.7, 3655.0 and 3748.1 ps, 52.0, 40.6 and 31.4 ps more than the layout tool.

The hold from ``s_axi_aresetn`` into ``u_rst_sync_axi.sync_0_q`` in shift and capture loses 17.8 ps at SS and 6.8 ps at TT. The sign-off constraints launch it from the reference register's early arrival (337.7 and 245.8 ps against the published 323.9 and 241.5 ps) and add the driver (19.6 and 12.3 ps) and its slower first gate (16.0 and 9.5 ps), so the data arrives 49.4 and 26.2 ps later. The driver on ``clk`` delays the capture clock by 31.6 and 19.4 ps. The flat timing then finds this path ahead of the scan connection, which keeps the layout tool's 20.4 and 12.7 ps.

None of these differences is a fault of the views. The hand-off constraints count every port from an ideal edge at the block's pin and the published arrival, without the neighbours' drivers, and they carry the offset window of ``s_axi_aclk``, as the integration notes describe. No constraint was changed to bring the figures together.

Failing check
-------------

A scratch copy of the hand-off SPEF without the 40 nets ``g_lane[2].u_lane/_00001_`` to ``_00040_`` was timed with ``make flat-timing FLAT_TIMING_SPEF=build/flat_timing_scratch/spef_without_lane_nets.spef``. Every session failed, and so did the target:

.. code-block:: text

   Flat timing: ss func 1489 drivers without parasitics, 0 with parasitics on part of their net
   Flat timing: ss func   without parasitics: g_lane\[2\].u_lane\/block_pass\[7\]\[0\]$_DFF_P_/QN
   Flat timing: ss func FAIL, 40 drivers with a load have no parasitics and 0 have them on part of their net
   flat-timing: FAIL
   make: *** [tools/views.mk:123: flat-timing] Error 1

Not checked
-----------

The flat timing compares the worst slack of each mode, and its reports keep the two worst paths of each path group. No other path was compared between the tools. Negative slack does not fail the flat timing, since sign-off judges it. The clock report was run on its own before ``make views``, because the flat timing only reads its logs. The figures through the SRAMs rest on their typical-only views and are estimates. The removal of the unloaded repair buffers was not tried.
