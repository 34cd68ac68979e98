Power 05: the flip-flops' power and the result outputs' hold, releases 2.1 and 3.0
==================================================================================

Release 3.0's workload power fell by 0.94 mW against release 2.1's, but its sequential group rose from 25.86 to 26.04 mW, and the result outputs' worst hold from ideal pins fell from 21.3 to 12.3 ps. Both stay inside their bars. This record traces both on the two routed layouts.

The power figures are those of the workload in ``make virus-ratio``: the routed netlist simulated in the sustained workload with seed 1, its activity counted over the window of 12.408 to 8,002.838 ns, and each cell's power taken by ``tests/power/cell_power.tcl`` with the typical libraries, the routed database, its extracted SPEF and the functional constraints. That run writes a table of every instance with its internal, switching and leakage power. Release 2.1's table is the one made in the working build for "Power 01" on the metal ECO variant's database (``build/pnr/results/asap7/gpm_array/metal_eco``, release 2.1's DEF byte for byte). Its groups sum to 25.86, 24.11 and 9.80 mW, the figures of "Power 01". Release 3.0's table comes from the virus-ratio run of the working build of ``7c984a4`` on ``release_3_0``, and its groups sum to 26.04, 22.46 and 10.33 mW, the release record's. The loads on each flip-flop's output were read from both databases in sessions of the layout tool at the typical corner, and the port paths in the flow's port-timing session at the fast corner, both in a scratch folder of the working build.

Flip-flops by master
--------------------

Count, total (mW), power per cell (uW), and internal / switching / leakage (mW) at the workload:

==================  =============================================  =============================================
Master              Release 2.1                                    Release 3.0
==================  =============================================  =============================================
``SDFHx1`` RVT      8,718, 14.517, 1.67, 13.240 / 1.275 / 0.002    10,067, 17.073, 1.70, 15.341 / 1.729 / 0.003
``SDFHx1`` LVT      3,424, 6.758, 1.97, 5.804 / 0.945 / 0.009      1,792, 3.846, 2.15, 3.144 / 0.697 / 0.005
``SDFHx4`` SLVT     437, 1.622, 3.71, 1.386 / 0.208 / 0.027        321, 1.231, 3.84, 1.002 / 0.210 / 0.020
``SDFHx1`` SLVT     621, 1.305, 2.10, 1.138 / 0.151 / 0.017        367, 0.777, 2.12, 0.669 / 0.098 / 0.010
``SDFHx2`` LVT      208, 0.541, 2.60, 0.383 / 0.157 / 0.001        331, 0.932, 2.81, 0.614 / 0.317 / 0.001
``SDFHx2`` RVT      354, 0.523, 1.48, 0.478 / 0.045 / 0.000        571, 0.887, 1.55, 0.795 / 0.092 / 0.000
``SDFHx2`` SLVT     136, 0.386, 2.84, 0.288 / 0.093 / 0.004        172, 0.468, 2.72, 0.350 / 0.112 / 0.006
``SDFHx4`` LVT      58, 0.148, 2.56, 0.130 / 0.018 / 0.000         84, 0.258, 3.07, 0.217 / 0.040 / 0.001
``SDFHx3`` LVT      7, 0.014, 2.03, 0.012 / 0.003 / 0.000          187, 0.354, 1.89, 0.317 / 0.036 / 0.001
``SDFHx3`` RVT      1, 0.004, 4.07, 0.002 / 0.002 / 0.000          73, 0.144, 1.97, 0.129 / 0.015 / 0.000
``SDFHx4`` RVT      14, 0.026, 1.85, 0.023 / 0.003 / 0.000         13, 0.031, 2.42, 0.031 / 0.000 / 0.000
``SDFHx3`` SLVT     3, 0.010, 3.24, 0.007 / 0.003 / 0.000          11, 0.032, 2.94, 0.024 / 0.008 / 0.000
``DFFHQNx1`` RVT    3, 0.003, 1.11, 0.003 / 0.000 / 0.000          3, 0.003, 1.12, 0.003 / 0.000 / 0.000
``DFFHQNx1`` SLVT   1, 0.002, 1.94, 0.002 / 0.000 / 0.000          1, 0.002, 1.95, 0.002 / 0.000 / 0.000
Sequential group    13,985, 25.859, 1.85, 22.895 / 2.903 / 0.061   13,993, 26.038, 1.86, 22.637 / 3.355 / 0.046
==================  =============================================  =============================================

Flip-flops by threshold
-----------------------

==========  =============================================  =============================================
Threshold   Release 2.1                                    Release 3.0
==========  =============================================  =============================================
RVT         9,090, 15.073, 1.66, 13.746 / 1.325 / 0.003    10,727, 18.139, 1.69, 16.299 / 1.837 / 0.003
LVT         3,697, 7.461, 2.02, 6.328 / 1.123 / 0.010      2,394, 5.389, 2.25, 4.292 / 1.090 / 0.007
SLVT        1,198, 3.325, 2.78, 2.821 / 0.455 / 0.049      872, 2.510, 2.88, 2.046 / 0.428 / 0.036
==========  =============================================  =============================================

Where the 0.18 mW comes from
----------------------------

The registers keep their RTL names in both layouts, so 13,947 of them pair up by name. The other flip-flops are spares, whose names differ between the two spare plans (38 in release 2.1, 46 in release 3.0).

=====================================  ======  =================  ============================================
Registers                              Count   Change (mW)        Internal / switching / leakage (mW)
=====================================  ======  =================  ============================================
Same master in both layouts            9,521   +0.219             +0.003 / +0.215 / -0.000
Another master in release 3.0          4,426   -0.054             -0.274 / +0.236 / -0.015
Spares named in one layout only        38, 46  +0.014             +0.014 / 0.000 / 0.000
Sequential group                               +0.179             -0.258 / +0.452 / -0.015
=====================================  ======  =================  ============================================

The rise is switching power, the charge of each flip-flop's output net, and it is larger than the rise of the group. On the registers that kept their master the internal power did not move (+0.003 mW), so neither the clock pins nor the activity of the scan and data inputs changed it. The activity at the outputs is the same in both layouts: on the 329 registers whose output-net capacitance differs by less than 1%, release 3.0's switching power is release 2.1's times 1.000 (median, 0.991 to 1.009 for the middle 90%). The switching rose because the outputs carry more capacitance:

=======================================  ===============  ===============  =====================
Output nets of the 13,947 registers      Release 2.1      Release 3.0      Share of the +0.451 mW
=======================================  ===============  ===============  =====================
Wire capacitance (fF)                    17,607           19,421           +0.254
Load pins other than scan inputs (fF)    24,288           26,852           +0.169
Scan inputs driven directly (fF)         7,150            7,940            +0.034
Hold cells driven directly (fF)          74               4                -0.005
Load pins, count                         41,435           44,764
Buffers driven directly, count           1,944            647
Scan inputs driven directly, count       12,112           13,574
=======================================  ===============  ===============  =====================

Each register's change in switching was shared out over its wire, pin and scan-input capacitance in proportion to their change, with its own ratio of switching power to capacitance, and the shares add up to the measured +0.451 mW. In release 2.1 the outputs of 1,869 flip-flops fed a buffer (mostly ``BUFx2``, ``BUFx4`` and ``BUFx3``), which drove part of their fanout and its wire. Release 3.0 has 4,532 fewer ``rebuffer`` cells and the chains ordered by clock leaf ("Power 03"), and only 631 flip-flops feed a buffer, while 1,462 more drive the next scan input themselves. The flip-flops therefore charge wire and pins that buffers charged before, and that part of the power moved from the combinational group (which fell by 1.65 mW) to the sequential group. The buffers of release 2.1 were not sorted into repair and scan-path buffers. Scan inputs themselves add little (+0.034 mW), since a scan input moves only when its neighbour's output does.

The change of masters lowered the internal power by 0.274 mW. Most of it is 1,701 ``SDFHx1`` that went from LVT to RVT (-0.133 mW, 78 nW each) and 122 ``SDFHx4`` of SLVT that became ``SDFHx1`` (-0.193 mW), against 328 that went from RVT to LVT (+0.067 mW) and 157 LVT ``SDFHx1`` upsized to ``SDFHx2`` (+0.118 mW, most of it switching). The 1,701 registers that changed only their threshold saved 0.076 uW each, while release 2.1's LVT ``SDFHx1`` draw 0.31 uW more than its RVT ones on average. Most of that gap is therefore activity and load, not threshold, which answers the question that the design review of release 3.0 left open on the 3,424 LVT scan flip-flops.

In short, the sequential group rose by 0.18 mW because the flip-flops now drive the wire and fanout that release 2.1's repair and scan-path buffers drove (+0.45 mW), less the internal power saved by moving about 1,700 scan flip-flops from LVT to RVT (-0.27 mW). Neither the clock pins nor the leaf sizes of the tree, which count in the clock group, take part. The step from 25.5 to 26.0 mW between trials t4 and t6 of "Power 03", where the leaf order came in and the repair buffers fell, fits this cause, but those trials were not read again.

The result outputs' hold from ideal pins
----------------------------------------

The port timing from ideal pins at the fast corner (``flow/port_timing.tcl`` with ``PORT_TIMING_DRIVE=ideal-pins`` and the hand-off functional constraints) gave again both figures, release 2.1's from its database with the clock report rerun on it:

.. code-block:: text

   Port timing: PASS fast ideal-pins offset +0 ps, result outputs hold slack 21.3 ps, u_rank.beat_job_q[10]$_SDFFE_PP0P_/QN to res_data[57]
   Port timing: PASS fast ideal-pins offset +0 ps, result outputs hold slack 12.3 ps, u_rank.beat_q[14]$_SDFFE_PP0P_/QN to res_data[14]

The worst path of release 3.0, with its clock from the ideal edge at the ``clk`` pin:

.. code-block:: text

     2   12.9    0.0    0.0    0.0 ^ clk (in)
     1    0.6    4.5    8.2    8.3 ^ g_lane[3].u_lane/clk_eco_delay_015717/Y (BUFx2_ASAP7_75t_L)
     1    2.8   10.4   11.9   20.2 ^ g_lane[3].u_lane/clk_root_delay_011454/Y (BUFx2_ASAP7_75t_L)
     1   20.2   11.5   10.9   31.6 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     4   24.5   17.8   13.9   80.9 ^ clkbuf_2_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
     1    4.2   11.7   20.4  108.9 ^ clkbuf_leaf_4_clk/Y (BUFx4_ASAP7_75t_L)
     8   20.4   20.9   19.9  163.7 ^ clkbuf_6_20__f_clk/Y (BUFx8_ASAP7_75t_L)
    18   10.6    9.3   15.1  180.1 ^ clkbuf_leaf_144_clk/Y (BUFx16f_ASAP7_75t_L)
                 9.6    0.8  180.9 ^ u_rank.beat_q[14]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
     2    1.2   15.7   36.4  217.3 ^ u_rank.beat_q[14]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     2    1.9   12.2    6.8  224.1 v _11392_/Y (INVx1_ASAP7_75t_SL)
     1   15.1   39.4   16.2  240.4 v output664/Y (BUFx2_ASAP7_75t_SL)
                58.9   14.5  254.9 v res_data[14] (out)
                      234.6  234.6   clock network delay (ideal)
                        8.0  242.6   clock uncertainty
                              12.3   slack (MET)

And release 2.1's:

.. code-block:: text

     2   13.6    0.0    0.0    0.0 ^ clk (in)
     1    1.8    7.7    9.8    9.9 ^ clk_eco_delay_027448/Y (BUFx2_ASAP7_75t_L)
     1   12.1   15.3   11.3   21.5 ^ clk_root_delay_013560/Y (BUFx6f_ASAP7_75t_L)
     5   47.1   24.9   20.8   69.4 ^ clkbuf_1_0__f_clk/Y (BUFx24_ASAP7_75t_L)
     5   23.5   15.1   17.9  123.4 ^ clkbuf_leaf_4_clk/Y (BUFx24_ASAP7_75t_L)
    12   35.6   24.5   15.2  164.3 ^ clkbuf_5_12__f_clk/Y (BUFx12f_ASAP7_75t_L)
    24   12.7   11.3   19.4  188.9 ^ clkbuf_leaf_100_clk/Y (BUFx24_ASAP7_75t_L)
                11.5    0.7  189.6 ^ u_rank.beat_job_q[10]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
     1    0.5   11.3   33.9  223.5 ^ u_rank.beat_job_q[10]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     3    2.6   15.7   10.5  234.1 v _11193_/Y (INVx1_ASAP7_75t_R)
     1   15.8   43.7   23.1  257.3 v output967/Y (BUFx2_ASAP7_75t_L)
                50.1    8.3  265.5 v res_data[57] (out)
                      236.2  236.2   clock network delay (ideal)
                        8.0  244.2   clock uncertainty
                              21.3   slack (MET)

Each path is a result register, one inverter and the port's output buffer, and the neighbour captures at its late latency (the specification's 380 ps scaled to the fast corner, plus 5%).

===============================================  =========================  =========================  ==========
Part of the path (ps)                            Release 2.1                Release 3.0                Change
===============================================  =========================  =========================  ==========
Clock at the launching flip-flop                 189.6                      180.9                      -8.7
Clock to output (``SDFHx1`` RVT)                 33.9 (0.5 fF)              36.4 (1.2 fF)              +2.5
Inverter                                         10.5 (``INVx1`` RVT)       6.8 (``INVx1`` SLVT)       -3.7
Output buffer                                    23.1 (``BUFx2`` LVT)       16.2 (``BUFx2`` SLVT)      -6.9
Wire to the pin                                  8.3                        14.5                       +6.2
Neighbour's late latency                         236.2                      234.6                      -1.6
Slack                                            21.3                       12.3                       -9.0
===============================================  =========================  =========================  ==========

The launching register's clock accounts for 8.7 ps of the 9.0 ps. ``u_rank.beat_q[14]`` hangs on ``clkbuf_leaf_144_clk`` and its clock arrives at 180.9 ps from the ideal edge, 18.3 ps before the published arrival of the ``clk`` port registers at FF (199.2 ps), while release 2.1's worst register arrived at 189.6 ps, 8.4 ps before its published 198.0 ps. The data path is 1.9 ps shorter: the output's inverter and buffer are SLVT in the new layout, 10.6 ps faster than release 2.1's RVT and LVT pair, and the longer wire to the pin and the heavier flip-flop output take back 8.7 ps of that. The neighbour's latency fell by 1.6 ps, because this block's tree is a little faster at FF against SS (scale 0.5880 against 0.5920), which gives 1.6 ps back. The flow repairs the port paths with the constraints' drivers, and with them the result outputs keep 26.9 ps ("Release 3.0"), so nothing in the repair looks at the ideal-pin figure. Which step chose the SLVT output cells was not read.

Release 3.0 has more result outputs near its worst: 20 of them under 19.7 ps, where release 2.1's best 20 lie between 21.3 and 25.1 ps.

Before and after
----------------

================================================  ==========================  ==========================
Figure                                            Release 2.1                 Release 3.0
================================================  ==========================  ==========================
Sequential group at the workload                  25.86 mW                    26.04 mW
Flip-flops: internal / switching / leakage (mW)   22.90 / 2.90 / 0.06         22.64 / 3.36 / 0.05
LVT flip-flops, count and power                   3,697, 7.46 mW              2,394, 5.39 mW
Wire on the flip-flops' outputs                   17,607 fF                   19,421 fF
Flip-flops that feed a buffer                     1,869                       631
Result outputs' worst hold from ideal pins, FF    21.3 ps                     12.3 ps
Its launching register, clock arrival             ``beat_job_q[10]``, 189.6   ``beat_q[14]``, 180.9
================================================  ==========================  ==========================

No fix was made. Both figures stay inside their bars, and the causes are properties of the new layout rather than faults. If the flip-flops' share matters later, the repair's buffers are the lever, since each one moves power between the groups rather than removing it.

Not checked
-----------

Release 2.1's activity file is no longer in the working build, because the release 3.0 run overwrote it, so release 2.1's power table was not made again. Its group sums equal "Power 01", and the pairing of registers shows the activity of both runs to be the same. The split of the switching power between wire and pins is proportional, not a second power run, and the wire of a scan link was not separated from the rest of its net. The activity comes from a two-state simulation without cell delays, so glitch power is not counted. The hold path was read at the fast corner and at offset 0 only, where the figure is the same at both ends of the window of ``s_axi_aclk``. Trials t4 and t6 were not read again.
