Route 02: capacity of the global routing layers
================================================

With the platform's adjustment of 25% on every layer, the global route after the clock tree ended with overflow against the adjusted capacity, though every edge still had free tracks:

.. code-block:: text

   [INFO GRT-9010] 19 gcell edges exceed the adjusted capacity by 19 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (94.6, 102.6) (96.9, 104.9) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.

The congestion report placed the edges in the broadcast channel between the north and south lane blocks (x = 164 to 202 um, y = 106 to 120 um), where the rows of the lanes meet the bus, and at the east end of the bank street. Usage over the whole die was 18.5%.

Each setting below was tried on the same clock tree database, with a fresh global route of 50 rounds:

=====================================  ================  ======================================
Adjustment                             Overflow (edges)  Tightest area, share of die over 100%
=====================================  ================  ======================================
0.25 on M2 to M7 (platform)            19                103%, 0.0%
0.25 on M2, M3; 0.15 on M4 to M7       4                 not recorded
0.25 on M2, M3; 0.10 on M4 to M7       4                 not recorded
0.20 on M2, M3; 0.10 on M4 to M7       2                 not recorded
0.25; 0.05 on M4 and M6 only           7                 110%, 0.2%
0.25 on M2, 0.15 on M3, 0.10 above     1                 115%, 0.9%
0.20 on M2, M3; 0.05 on M4 to M7       1                 113%, 1.0%
0.25 on M2, M3; 0.05 on M4 to M7       0                 114%, 0.9%
=====================================  ================  ======================================

The first flow run with the last setting reached no overflow in the first route, but the incremental route after the timing repair left one edge over, at the north edge of the street (94.1, 127.7 um, vertical). Relieving M3 to 15% cleared it, while M2 keeps the quarter that pin access needs:

.. code-block:: text

   set_global_routing_layer_adjustment M2 0.25
   set_global_routing_layer_adjustment M3 0.15
   set_global_routing_layer_adjustment M4-M7 0.05

In the final flow the global route ends with no overflow, also after the repair's incremental routes (no GRT-9010 message), with 882,558 um of wire. The detailed router then met every rule but the five markers of route 03, so the smaller reserve on the upper layers cost it nothing that could be seen.

=====================  ==================  ==================
Figure                 Platform setting    Chosen setting
=====================  ==================  ==================
Overflow (edges)       14 to 19            0
Setup WNS (ps)         +17.0               +8.7
Setup TNS (ns)         0                   0
Hold WNS (ps)          +6.8                +6.2
Router DRC             not routed          5 (route 03)
Design area (um2)      38,907              38,814
=====================  ==================  ==================

Slack is the stage's own, with global-route parasitics at both corners. The two columns are on different placements (5215df3's and the one made again from the current netlist), so they show the range, not the effect of the setting on slack. The stage takes 23 to 34 s.

The overflow figure of a stage is read from its log. The congestion reports in the reports folder are not written again when a route has no overflow, so an old report can stand beside a clean route.
