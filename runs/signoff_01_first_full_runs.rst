Sign-off 01 and 02: the first full runs
=======================================

The whole sign-off command ran twice on the routed layout in both modes (``func`` and ``shift``) at SS, TT and FF.

The first run, on the layout of route 05, failed every check whose pending row had been written before any layout existed, because nothing failed under those rows any more. Its real misses were three: 12 unread inputs (reserved bits of the job beats and the prediction tag, and the AXI write strobes) that no ``[[allow]]`` entry named, 17 ports that met logic with no buffer (``job_valid`` and the 16 ``scan_out``), and 3.61% static drop on VDD against 2.5%. The inputs are now listed with the interface's reason, the ECO puts the port buffers back (route 06), and the pending list was cut to the real misses.

The second run, on the layout of route 06, with ``--record``:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.053967 ns (at least 0), res_ready to u_rank.beat_q[2]$_SDFFE_PP0P_/D; 82 of 29704 endpoints miss
   OPEN  ir           1 of 2 items passed
         fail drop/VDD: 3.543 % (at most 2.5), 24.8 mV at clkbuf_leaf_114_g_lane_2__u_lane__02755_ (276.75, 135.27)
   SIGNOFF OPEN gpm_array (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, levels, faults, record

==============================  =====================  =====================
Figure                          First run (route 05)   Second run (route 06)
==============================  =====================  =====================
Setup slack, func SS (ps)       +10.8                  -54.0
Hold slack, FF (ps)             +7.2                   +8.8
Clock arrival, clk SS (ps)      365.4                  370.8
Clock skew (ps)                 24.4                   27.3
Clock slew at TT (ps)           25.4                   24.6
Placed cells                    87,829                 87,012
Utilization                     63.2%                  62.9%
Power at the virus (mW)         131.7                  130.6
Macro power (mW)                38.66                  38.72
IR drop, VDD                    3.61%                  3.54%
Router and deck violations      0                      0
Checks failing outside pending  3                      0
==============================  =====================  =====================

The macro power is the estimate of 37.6 mW (14 macros of 2.0 mW and 8 of 1.2 mW) plus about 1.1 mW of switching on the nets that the macros drive, which sign-off charges to their drivers. The macros' own views carry no power, so design review finding R4 is closed.

The IR map of VDD (``doc/images/ir_before_vdd.png``, drawn by ``make ir-maps`` from the second run's voltage file, full colour at 25 mV) shows the drop rising from west to east, worst over the lane blocks at the east edge. This is the "before" map of the hot-spot work. VSS drops 14.5 mV at worst.

Not checked here: the virus-to-workload power ratio, which needs a script of the project's own.
