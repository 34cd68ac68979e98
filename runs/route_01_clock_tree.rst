Route 01: clock trees of clk and axi_clk
========================================

The first trees were built on the placement of 5215df3 and timed with the placer's wire estimates at the slow corner. Arrivals are midway between early and late, which is the arrival without the derates. With the tool's own choice of cells (RVT) the clk tree ran from 350 to 391 ps, over the 380 ps cap before any delay was added. A list of LVT buffers brought it to 291 to 327 ps:

.. code-block:: text

   [INFO CTS-0901]  Latency 274.8 - 311.3 ps, skew 36.6 ps, largest slew at a register 69.2 ps, wire 25094 um
   Clock tree built: clk 13658 sinks, 291.1 to 327.1 ps, skew 36.0 ps, port registers at 301.0 ps (slow)

The port registers sat at the early end of that spread. A delay at the root that kept the latest sink 10 ps under the cap left them at 328 ps, under the 340 ps floor of the target. Delay cells on the leaf nets of the port registers raised them to 364 ps, but the skew grew to 75 ps, because the leaf buffers then drove fewer loads and their other registers came earlier. That approach was dropped.

The cause of the spread was the exclusive lane regions. They kept every buffer of the tree out of the lane blocks, so the leaf buffers of the lanes stood on the edges of the blocks (lane 0's at x = 159.4 um, the block starting at 159.8 um) and their wires reached 30 um into them. The lane cells are legal where placement left them, so a hook before the tree now removes the regions and their groups. The same tree then gave:

.. code-block:: text

   [INFO CTS-0901]  Latency 285.4 - 297.9 ps, skew 12.5 ps, largest slew at a register 38.1 ps, wire 18694 um

Making the regions inclusive instead was worse (skew 90 ps, slew 180 ps, no buffer inside a block).

The tree builder kept the SRAM clock pins on the register tree (305.8 to 318.1 ps against 303.2 to 318.4 ps for the registers), so they were not taken off before the tree and hung on again after it.

The AXI tree below the clock mux came at 107 to 115 ps. A chain of 11 to 12 LVT buffers after the mux output brings its port registers to the target. The hook tries BUFx2, BUFx4 and BUFx6f at each step and keeps the one that lands nearest the target. The builder also hung the mux's test input on a leaf of the clk tree, so that in shift mode the AXI registers were clocked through both trees (608 ps at the slow corner on the routed design). The hook joins that input to the clk port again.

Results
-------

The table is the clock tree stage of the final flow, on the placement that the flow made again from the netlist of a fresh synthesis run, which differs from the one that 5215df3 placed (placed setup slack +9.3 ps, 82,743 cells). The tree figures are at the slow corner with placement estimates.

===================================  ===============  ================
Figure                               Tree as built    After the stage
===================================  ===============  ================
clk sinks (registers and SRAMs)      308.0 to 322.1   350.7 to 364.9
clk port registers (mean)            315.5            358.2
axi_clk sinks                        110.6 to 115.1   376.1 to 380.7
axi_clk port registers (mean)        112.1            377.7
Setup WNS (ps)                       -40.1            -36.3
Setup TNS (ns)                       n/a              -2.86
Hold WNS (ps)                        -58.8            +1.5
Overflow                             n/a              n/a
Router DRC                           n/a              n/a
===================================  ===============  ================

The slack before repair is with the delay cells in place. The setup miss after the stage's repair (-36.3 ps) was closed by the repair at global routing (route 02). The stage added 1,100 hold buffers and 359 setup buffers, and the design area (macros and taps included) was 38,568 um2 after the tree, 63% of the core. It takes 31 to 40 s.

Not checked here: clock slew at the typical corner (sign-off limits it to 60 ps on ASAP7), which the clocks check of sign-off judges on the routed design.
