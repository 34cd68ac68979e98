Port timing 01: the neighbours' latency and the AXI clock window
================================================================

Sign-off times the port budgets from the block's own mean arrival at its port registers, 362.2 ps on ``clk`` and 381.3 ps on ``axi_clk`` at the slow corner on the signed-off layout. Both neighbours launch and capture at the 380 ps that their trees are built to, so an input path has 17.8 ps less on ``clk`` in the chip than sign-off gave it, and an output path 17.8 ps less hold. The paths between ``clk`` and ``axi_clk`` were timed with both clocks rising together at the ports, and no tolerance for the offset of ``s_axi_aclk`` was derived.

``make port-timing`` (``flow/port_timing.tcl``, one corner a session) now times every port path of ``func`` on the routed database and its extracted parasitics. The functional constraints are read with two virtual neighbour clocks whose source latency is 380 ps at the slow corner, scaled at the typical and fast corners by the ratio of the tree's mean arrival (from the clock report) to its slow-corner mean. The neighbours' trees are built of the same cells as this block's, so their latency carries the constraints' 5% on-chip variation: 361 ps early and 399 ps late at the slow corner. The budgets are unchanged. The same session times the paths between the clocks with ``s_axi_aclk`` moved by the lead and the lag of its published window (``flow/clock_offset.tcl``), the AXI neighbour moving with it, and fails on negative slack or on a window wider than the crossing paths give. Each corner runs twice, as the next section but one explains.

The layout was built from commit ``6b7bb58``, whose scripts and RTL are those of the signed-off layout of ``bfea2d5``.

Ports against the neighbours
----------------------------

Worst slack of each group in ps, at offset 0:

==============  ========  =======  ========  =======  ========  =======
Group           Setup SS  Hold SS  Setup TT  Hold TT  Setup FF  Hold FF
==============  ========  =======  ========  =======  ========  =======
west inputs     11.6      90.7     120.4     58.0     180.4     38.7
west outputs    70.8      114.2    148.7     83.9     190.4     66.7
job inputs      35.6      85.9     151.4     57.2     210.3     42.4
job outputs     109.3     144.1    177.7     108.8    216.3     86.0
result inputs   7.9       92.0     102.3     62.3     152.1     49.1
result outputs  52.9      81.2     134.9     51.8     171.8     33.8
AXI inputs      77.3      110.6    223.7     69.9     263.2     45.0
AXI outputs     236.2     104.0    386.8     64.3     472.2     41.9
test inputs     35.4      76.6     131.6     50.2     182.3     33.9
reset inputs    127.8     n/a      201.2     n/a      243.1     n/a
==============  ========  =======  ========  =======  ========  =======

The scan outputs have no path in ``func``, because ``test_mode`` gates them low, and the reset inputs have no hold check, because their synchronizers take an edge at any time. The script prints both as NONE with that reason. The worst port path is ``res_ready`` into the result buffer at the slow corner:

.. code-block:: text

   Port timing: neighbours of clk at 380.0 ps, early 361.0 ps, late 399.0 ps (380.0 ps at the slow corner, scale 1.0000)
   Port timing: PASS slow offset +0 ps, result inputs setup slack 7.9 ps, res_ready to u_rank.beat_q[29]$_SDFFE_PP0P_/D
   Port timing: PASS slow offset +0 ps, west inputs setup slack 11.6 ps, pred_data[117] to u_buffers.pred_write_q$_SDFF_PP0_/D

The same path has 13.8 ps in the router's timing of the ordinary constraints, whose budget counts from a reference register at 393.1 ps with the late derate, and 26.9 ps if the neighbours' latency is taken without variation. The 399 ps late neighbour therefore costs it 5.9 ps against sign-off's view. No port path fails, so neither a path nor the port-register arrival was changed. The margin on ``res_ready`` is small, and "Paths 01" in the run records says what limits it.

Window of s_axi_aclk
--------------------

A lag of ``s_axi_aclk`` takes setup slack from the paths into ``clk`` and hold slack from the paths into ``axi_clk``, and a lead does the reverse. The two trees share no cell, so the slack moves one for one with the offset. At offset 0:

==================  ===========  ==========  ==========  ==========
Paths               Setup at SS  Hold at SS  Hold at TT  Hold at FF
==================  ===========  ==========  ==========  ==========
clk to axi_clk      96.1         70.8        47.5        31.0
axi_clk to clk      132.9        84.3        51.9        30.2
==================  ===========  ==========  ==========  ==========

Hold at the fast corner bounds both sides: the paths allow 30.2 ps of lead and 31.0 ps of lag. Both worst hold paths are scan connections between the domains (``u_regs.rdata_q[13]`` to the scan input of ``g_lane[0].u_lane/cost_q[19]``, ``u_rank.beat_q[17]`` to that of ``u_regs.aw_addr_q[1]``), which the functional constraints time with ``scan_en`` held low.

The offset is defined at the block's clock pins. The constraints drive every input, the clock ports too, with a ``BUFx4_ASAP7_75t_R``, whose delay and output slew differ between the two ports, while the hand-off views time the block from ideal edges at its pins. The script therefore runs each corner twice, with the constraints' drivers and with the driving cells left out (the views' constraints), and the window must hold in both:

=======  ===================  ==================  ======================  =====================
Corner   Lead room, drivers   Lag room, drivers   Lead room, ideal pins   Lag room, ideal pins
=======  ===================  ==================  ======================  =====================
SS       84.3                 70.8                100.9                   61.8
TT       51.9                 47.5                62.2                    41.8
FF       30.2                 31.0                36.9                    27.3
=======  ===================  ==================  ======================  =====================

The window is published as 30 ps of lead and 25 ps of lag in the specification's clocking section, rounded down from 30.2 and 27.3 ps. Both are above the 20 ps that a chip tree can hold, so no hold buffer was added. At the ends of the window the fast corner leaves 0.2 ps of hold (lead, with drivers) and 2.3 ps (lag, ideal pins):

.. code-block:: text

   Port timing: PASS fast drivers offset -30 ps, axi_clk to clk hold slack 0.2 ps, u_regs.rdata_q[13]$_SDFFE_PP0P_/QN to g_lane[0].u_lane/cost_q[19]$_DFFE_PP_/SI
   Port timing: PASS fast ideal-pins offset +25 ps, clk to axi_clk hold slack 2.3 ps, u_rank.beat_q[17]$_SDFFE_PP0P_/QN to u_regs.aw_addr_q[1]$_SDFFE_PP0P_/SI

In shift mode the AXI domain runs on ``clk`` and the offset does not apply. With ideal pins the port paths themselves change little: the worst is again ``res_ready`` at SS, with 6.9 ps of setup, and the worst hold is 18.2 ps on the result outputs at FF.

Seen to fail
------------

With the neighbours 35 ps late and offsets of 35 ps each way added, the script failed at the slow and fast corners in both sessions, and ``make port-timing`` failed:

.. code-block:: text

   make port-timing PORT_TIMING_LATENCY_SHIFT=35 PORT_TIMING_EXTRA_OFFSETS='-35 35'

   Port timing: FAIL slow drivers offset +0 ps, west inputs setup slack -25.2 ps, pred_data[117] to u_buffers.pred_write_q$_SDFF_PP0_/D
   Port timing: FAIL slow drivers offset +0 ps, result inputs setup slack -28.9 ps, res_ready to u_rank.beat_q[29]$_SDFFE_PP0P_/D
   Port timing: slow drivers FAIL, 20 checks missed
   Port timing: FAIL fast drivers offset -35 ps, axi_clk to clk hold slack -4.8 ps, u_regs.rdata_q[13]$_SDFFE_PP0P_/QN to g_lane[0].u_lane/cost_q[19]$_DFFE_PP_/SI
   Port timing: FAIL fast drivers offset +35 ps, clk to axi_clk hold slack -4.0 ps, u_rank.beat_q[17]$_SDFFE_PP0P_/QN to u_regs.aw_addr_q[1]$_SDFFE_PP0P_/SI
   Port timing: FAIL fast ideal-pins offset +0 ps, result outputs hold slack -3.2 ps, u_rank.beat_q[31]$_SDFFE_PP0P_/QN to res_data[31]
   Port timing: fast ideal-pins FAIL, 6 checks missed
   port-timing: FAIL

A published lead of 35 ps failed at the fast corner with ``Port timing: FAIL, fast: the published window is wider than the paths give`` (a run before the ideal-pin sessions were added, whose lines name the corner alone).

Not checked
-----------

The shift mode's ports are not timed against the neighbours, since a tester drives them with 3 ns budgets. The neighbours' latency at the typical and fast corners is taken to scale like this block's tree, as the specification states; it is not measured on a neighbour.
