Route 07: result buffer under its pins
======================================

Route 06 missed setup by 54 ps at SS on 82 paths from ``res_ready``. The result pins stood on the north edge at the north-east, over the mask macros of the lane blocks, while the rank and its three-beat result buffer were placed between the lane blocks about 100 um to the south. The input's budget leaves about 300 ps inside the block after the clock tree's OCV, and the port buffer drove the whole wire.

The result pins now stand on the north edge between the job and AXI ports (at 31% of the width, over the bank array), and an inclusive region of 60 um by the strip above the north tier draws the result buffer's 162 registers (``beat_q``, ``beat_job_q``, ``beats_q``, ``held_q``, ``held_next_q``) under them. The rank's running set stays between the lanes, and the flush that moves the best three into the buffer is a register-to-register path with the whole cycle. The region is removed before the clock tree with the lane regions. The placement check now holds the result pins to the place the floorplan gives them.

.. code-block:: text

   Macros: result port region 58.50 to 118.50 x 213.60 to 224.10 um, 162 registers
   ECO routed: setup 20.7 ps (TNS 0.0 ps, 0 ends), hold 6.0 ps (TNS 0.0 ps, 0 ends)
   routed_check: func slow: setup 17.4 ps, hold 20.6 ps
   routed_check: func fast: setup 165.4 ps, hold 6.9 ps
   Clock report: func slow clk insertion PASS (374.7 ps, limit 380 ps)
   Clock report: func slow clk skew PASS (19.1 ps, limit 60 ps)

==========================  ===========  ===========
Figure                      Route 06     Route 07
==========================  ===========  ===========
Placed setup WNS (ps)       -30.1        +22.2
Routed setup WNS at SS      -54.5        +17.4
Routed hold WNS at FF       +8.8         +6.9
Router violations           0            0
SLVT share                  18.0%        19.0%
==========================  ===========  ===========

The placement check also learnt two cells that repair puts on scan paths: clock inverters (CKINV) in a chain, and a buffered ``test_mode`` at the scan-out gates. The scan shift simulation, the reset simulation and the equivalence of the routed netlist passed on this layout.
