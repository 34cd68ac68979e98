Route 03: detailed routing
==========================

Detailed routing on M2 to M7 with 8 threads cleared its own violations in seven rounds and took 20 s. Five markers are left, all of the same kind:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5.
   Violations left: 5 Metal Spacing on M4.
     1 at ( 39.94 128.52 ) - ( 39.96 212.52 ): pins or wires hemmed in by obstructions or supply wires

   violation type: Metal Spacing
           srcs: inst:u_buffers.g_cand\[1\].u_bank.u_macro inst:u_buffers.g_cand\[2\].u_bank.u_macro
           bbox = (39.9400, 128.5200) - (39.9600, 212.5200) on Layer M4

Each marker runs the full height of a bank (84 um) between two banks of neighbouring pairs that stand back to back: candidates 1 and 2, 3 and 4, 5 and the source bank in the north tier, and candidates 7 and 8, 9 and 10 in the south tier. The macro placement steps the pairs by a slot of 37.80 um, the pair being 37.78 um wide (16.72 + 4.34 + 16.72 um), so that facing edges stand 0.02 um apart and their M4 obstructions break the spacing rule. No wire of the router is involved, and routing cannot remove them. They are a fault of the floorplan, which the clock tree, routing and ECO stages leave as it is: the slot has to be the pair's width exactly, or wider by at least the M4 spacing.

The routed wires were extracted and timed at both corners at the start of the ECO stage:

.. code-block:: text

   ECO routed: setup 10.6 ps (TNS 0.0 ps, 0 ends), hold 5.8 ps (TNS 0.0 ps, 0 ends)
   ECO routed: clk 331.5 to 346.8 ps, port registers at 339.2 ps (slow)
   ECO routed: axi_clk 370.2 to 373.1 ps, port registers at 372.0 ps (slow)

On the extracted wires the clk tree came 19 ps earlier than the placer's estimate had put it at the clock tree stage (350.7 to 364.9 ps), so its port registers fell under the 340 ps floor of their target. The AXI tree moved by 4 ps. The ECO of route 04 trims the clk tree at its root.

==========================  ================  ===================
Figure                      Global route      Detailed route
==========================  ================  ===================
Setup WNS (ps)              +8.7 (estimate)   +10.6 (extracted)
Setup TNS (ns)              0                 0
Hold WNS (ps)               +6.2 (estimate)   +5.8 (extracted)
Overflow (edges)            0                 n/a
Router DRC                  n/a               5 (macro spacing)
Design area (um2)           38,814            38,814
Wire (um)                   882,558           723,668
==========================  ================  ===================

Not checked here: timing in shift mode, which the flow does not time (route 04), and the router's checker on the whole layout, which sign-off runs.
