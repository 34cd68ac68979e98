Route 05: bank clearance and scan-out gate
==========================================

Route 04 left two faults that the layout below the clock tree had caused. Detailed routing ended with five M4 spacing markers, each along the 84 um of two back-to-back banks of neighbouring pairs. The bank slot was the pair's width rounded up to whole sites, 0.02 um wider than the pair, so the two macros' M4 obstructions stood 0.02 um apart. The four-state reset simulation of the routed netlist also found 12 of the 16 ``scan_out`` ports unknown after reset, because each followed the last flop of its chain, most of which are datapath flops without a reset.

The slot now adds a clearance of 0.1 um before rounding up, and the stitch script drives each ``scan_out`` through an AND gate with ``test_mode`` instead of a buffer, so the port is low in functional mode as the RTL ties it. The ECO's setup margin went from 0 to 10 ps, because in the first run with these changes the reroute after repair left one endpoint at -0.3 ps.

.. code-block:: text

   ECO: 0 router violations, 0 after detailed routing
   Clock report: func slow slack setup 3.4 ps, hold 19.0 ps, 0 and 0 ends failing
   Clock report: func fast slack setup 145.6 ps, hold 7.2 ps, 0 and 0 ends failing
   Clock report: func slow clk insertion PASS (371.8 ps, limit 380 ps, at u_buffers.g_cand[9].u_bank.u_macro/clk)
   Clock report: func slow clk skew PASS (16.7 ps, limit 60 ps, ...)
   Clock report: func slow clk port_registers PASS (mean 362.5 ps of 568 registers, target 365.0 ps within 340.0 to 380.0 ps)
   Clock report: func slow axi_clk port_registers PASS (mean 377.1 ps of 126 registers, target 380.0 ps within 355.0 to 395.0 ps)
   reset_sim: PASS
   scan_shift: PASS (16 chains of 858 or 859 flops)
   slvt_share: SLVT share 17.40%, limit 35%

==========================  ===========  ===========
Figure                      Route 04     Route 05
==========================  ===========  ===========
Setup WNS at SS (ps)        +10.4        +3.4
Hold WNS at FF (ps)         +7.4         +7.2
Overflow                    0            0
Router violations           5            0
Design area (um2)           38,836       38,969
clk insertion at SS (ps)    373.6        371.8
clk skew at SS (ps)         15.3         16.7
==========================  ===========  ===========

The routed netlist was proved equal to the RTL with ``scan_en`` held low (``make equiv``). Not checked here: the sign-off command's own checks, which the first full sign-off run records.
