Route 04: metal ECO, final layout and clock report
==================================================

The ECO runs on the routed database before the fill cells. It extracts the routed wires once for both corners, trims each tree at its root on the extracted wires, repairs what fails, puts back only the new and resized cells, and routes again the nets whose pins changed or moved.

Two faults were left after routing. The clk tree had come 19 ps earlier than estimated (route 03), which put its port registers at 339.2 ps, under the 340 ps floor. One delay cell at the root moved the tree by 26 ps:

.. code-block:: text

   ECO routed: clk 331.5 to 346.8 ps, port registers at 339.2 ps (slow)
   Clock tree: clk 1 delay cells at the root, 358.1 to 373.5 ps, port registers at 365.9 ps (slow)

The second fault was hold in shift mode, which the flow does not time: its constraints are the functional ones with the scan enable free. In shift mode one clock drives both trees, and the shift budgets count from the mean arrival of all registers. The AXI tree comes after that mean (12 ps at SS on the final layout, 41 ps at FF on the placement of 5215df3), so the AXI inputs and scan paths into the AXI domain missed hold. On the placement of 5215df3 the worst miss was 44.6 ps, with 68 ends failing over both corners, and on the final placement 24.4 ps at one end. A path of the first, at FF:

.. code-block:: text

   Startpoint: s_axi_aresetn (input port clocked by scan_clk)
   Endpoint: u_rst_sync_axi.sync_0_q$_DFF_P_
   ...
            -31.67   slack (VIOLATED)

The ECO now reads the shift constraints after the functional repair and repairs hold under them too. The functional repair added 211 hold buffers for the moved tree, the shift repair 163. The ECO routed 2,001 nets again in the same session, and the router kept the five markers of route 03 and added none. The stage takes 14 to 15 s.

Results
-------

The final report extracts the final layout. The project's clock report times each mode at each corner on it (``make clock-report``):

.. code-block:: text

   Clock report: func slow clk insertion PASS (373.6 ps, limit 380 ps, at u_sequencer.build_mode[14]$_SDFFE_PP0P_/CLK)
   Clock report: func slow clk skew PASS (15.3 ps, limit 60 ps, earliest 358.3 ps at g_lane[0].u_weight/write_data[18]$_DFF_P_/CLK)
   Clock report: func slow clk port_registers PASS (mean 366.1 ps of 568 registers, target 365.0 ps within 340.0 to 380.0 ps)
   Clock report: func slow axi_clk port_registers PASS (mean 372.1 ps of 126 registers, target 380.0 ps within 355.0 to 395.0 ps)
   clock-report: PASS

=====  ======  ==============  =============  ==============  ==================  =============  ==============
Mode   Corner  clk sinks (ps)  clk skew (ps)  clk ports (ps)  axi_clk sinks (ps)  axi skew (ps)  axi ports (ps)
=====  ======  ==============  =============  ==============  ==================  =============  ==============
func   SS      358.3 to 373.6  15.3           366.1           370.3 to 373.2      3.0            372.1
func   TT      260.7 to 274.2  13.6           267.9           270.1 to 272.7      2.6            271.7
func   FF      205.0 to 218.2  13.2           211.9           211.6 to 214.0      2.5            213.1
shift  SS      358.3 to 373.6  15.3           366.1           376.1 to 379.0      3.0            377.9
shift  TT      260.7 to 274.2  13.6           267.9           274.2 to 276.8      2.6            275.8
shift  FF      205.0 to 218.2  13.2           211.9           214.8 to 217.2      2.5            216.3
=====  ======  ==============  =============  ==============  ==================  =============  ==============

The clk sinks are 13,614 registers and the 22 SRAM clock pins, the AXI sinks 127 registers. The report was seen to fail with the cap on clk set to 360 ps by an argument (``make clock-report CLOCK_LIMITS="clk 360 axi_clk 450"``):

.. code-block:: text

   Clock report: func slow clk insertion FAIL (373.6 ps, limit 360 ps, at u_sequencer.build_mode[14]$_SDFFE_PP0P_/CLK)
   clock-report: FAIL

Sign-off's slack, clocks and electrical checks on the final DEF (``--only slack,clocks,electrical``, 14 minutes) passed every item. Each check still failed, on one item alone: its pending row, which now covers nothing.

.. code-block:: text

   FAIL  clocks       13 of 14 items passed, 835 s
           fail pending/*: nothing fails under the pending row gpm_array:clocks: remove the row
   figures: period_ns=0.709 setup_slack_ns=0.014741 hold_slack_ns=0.007423

==========================  ==============  ===============  =========================
Figure                      Routed          After the ECO    Sign-off on the final DEF
==========================  ==============  ===============  =========================
Setup WNS, func SS (ps)     +10.6 (both)    +10.4            +14.7
Setup TNS (ns)              0               0                0
Hold WNS, func FF (ps)      +5.8 (both)     +7.4             +7.4
Hold WNS, shift FF (ps)     -24.4 (both)    +7.4             +7.4
Overflow (edges)            0               0                n/a
Router DRC                  5               5                not run
Design area (um2)           38,814          38,836           n/a
==========================  ==============  ===============  =========================

"Both" marks a figure over both corners together. After the ECO the slack is the clock report's, on the final report's extraction. Sign-off's other figures: clock latency 372.9 ps, clock skew 19.8 ps, port skew 12.1 ps, clock slew 28.1 ps at the typical corner, mean arrival 367.4 ps on clk and 372.9 ps on axi_clk at SS.

A second run of the flow from the clock tree to the GDS gave databases with the same checksums at every stage, in 1 minute 56 seconds.

Not run or not checked: the rest of sign-off (routing, DRC, LVS, IR drop, power and the others), the router's five markers between banks (route 03), equivalence of the final netlist with the RTL, and antenna rules, which ASAP7 does not have. The IR figure that the flow's own report prints (4.3% on VDD) feeds every M9 strap and is not the specification's figure.
