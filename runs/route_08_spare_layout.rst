Route 08: closing the layout with spare cells
=============================================

The layout of release 2.0 is a whole new layout of the design's RTL, with spare cells, at the frozen outline. It had to keep release 1.2's protected figures within 2 ps (worst setup at SS 18.7 ps, worst hold at FF 6.8 ps, ``res_ready`` 6.8 ps of setup at SS from ideal pins, the result outputs 18.5 ps of hold at FF, the window of ``s_axi_aclk``) and bring the core tree's latest sink at SS to 370.8 ps or less (376.0 ps in release 1.2). This record lists the layouts that decided the flow's settings. Each ran ``make final`` and then ``make port-timing routed-check`` in the working tree before commit ``27d35b3``, with the settings named, on one machine at the pinned 8 threads. Figures are the clock report's and the port timing's at SS in ``func`` unless named otherwise.

Trials
------

=====  ======================================================  =============  ===========  ===============================================
Trial  Change from the trial before                            Setup (ps)     Latest sink  Result
=====  ======================================================  =============  ===========  ===============================================
1      spares on a 36 um grid, prune after the stitch          19.0 (ECO)     375.5        the trim filled the tree to the 380 ps cap
2      ECO trim ceiling 370 ps, more delay-cell sizes          n/a            358.4        no cell fitted: port registers at 348.3 ps
3      resize delay cells as well                              n/a            367.4        ``job_valid`` -8.1 ps in port timing
4      tree builder's skew bounded (``-max_skew 8``)           n/a            369.6        ``res_ready`` -24.4 ps, window lead -5.0 ps
5      port margins in the flow constraints from placement on  -178 (placed)  n/a          timed placement went astray, dropped
6      port margins once the tree is built                     -31.9 (CTS)    370.2        ``res_ready`` -28.4 ps, ``job_valid`` -6.4 ps
7      synthesis with the port margins                         11.4 (ECO)     366.6        port timing passed, result hold 9.3 ps at FF
8      output hold margin, 22 um grid                          n/a            370.5        AXI tree 399.7 ps in the test modes (limit 395)
9      small delay cells only                                  n/a            368.3        AXI tree still 401.6 ps in the test modes
10     delay cells beside the clock's source                   -37.8          375.4        ``res_ready`` -38.8 ps, latest over the cap
12     setup guard of 20 ps, trim again after the reroute      7.9            370.2        ``res_ready`` -0.2 ps
13     guard 60 ps, ECO setup margin 25 ps, ceiling 369 ps     13.1           367.7        setup 5.6 ps under release 1.2's
15     price of area for speed at 10 from the floorplan        -5.9           359.4        worse everywhere, dropped
16     area price 30 in the post-route optimization alone      23.7           369.8        99,510 cells, 5,683 of them hold buffers
17     price of area at 10 in the ECO, ceiling 368 ps          22.4           366.0        result outputs 16.3 ps of hold at FF
18     output hold margin of 30 ps                             22.0           365.0        every protected figure kept, the release
=====  ======================================================  =============  ===========  ===============================================

Trial 11 (the test modes' hold repaired ahead of functional repair) and trial 14 (the price of area given to the flow as a variable, which the stages did not read) changed nothing and are left out of the table.

Causes and fixes
----------------

The latest sink. Release 1.1's flow trims each tree at its root toward the port registers' target of 365 ps under the cap, and the core tree's latest sink then comes wherever the tree's spread puts it. The layout's tree spread 16 ps from its earliest to its latest sink, with gated lane branches latest. A ceiling of 370 ps on the trim alone left the port registers at 348 ps, because one delay cell adds 16 ps at the root on the routed wires. The flow now bounds the tree builder's skew (``CTS_ARGS`` with ``-max_skew 8``), resizes the delay cells as well as adding them (``CLOCK_TRIM_RESIZE``), places them beside the clock's source so that a far root hangs on the cell and not on the ``clk`` port, whose net also feeds the AXI clock mux in the test modes (``CLOCK_DELAY_AT_SOURCE``), and trims again after the ECO's reroute, which had moved the latest sink by up to 7 ps (``flow/eco.tcl``). The post-route optimization's ceiling is 368 ps (``CLOCK_ECO_LIMITS``), 2.8 ps under the target, for what the last reroute may add.

The ports. The flow's constraints count the port budgets from the block's mean clock arrival, while the port timing script counts them from the neighbours' tree latency with on-chip variation and times the paths between the clocks at both ends of the published window. Release 1.2's ECO met ``res_ready`` because its patch was synthesized at 600 ps. Synthesized and placed as a whole, the new count's enable missed by 24 to 38 ps. ``constraints/gpm_array_flow_ports.sdc`` adds the difference to the budgets (the neighbours' late launch of 399 ps over each tree's target, their early capture, their late capture for the outputs' hold, and the window as inter-clock uncertainty). Synthesis of the layout's netlist reads it (``constraints/gpm_array_synth.sdc``), and the flow reads it once the tree is built. Placement meets it with ideal clocks: with it in the timed global placement, the placer and its repair went astray (trial 5).

Test-mode hold repair. The post-route optimization repairs hold under the shift constraints after the functional repair, and that repair cannot see functional setup: it put two hold buffers (85 ps) on the shared net of ``res_ready``. The flow now keeps the nets of functional paths within 60 ps of failing setup, the delay of a hold buffer, from the test-mode repair (``ECO_SETUP_GUARD``). These trials also showed that the layout tool times only the first mode that a session reads under ``read_sdc -mode``: a later mode has no scene, so the capture-mode step of the ECO (also in release 1.1's and 1.2's flow) measured the shift mode again. Sign-off times every mode, and the capture mode passes there.

Setup in the lanes. With the port margins, the lanes' worst setup came out at 13.1 ps, and the post-route optimization's repair stopped there although the setup margin asked for 25 ps: the layout tool judged that further steps gained less than they cost in area. Its price of area for speed, raised to 10 in the post-route optimization alone (``tools/eco_repair_settings.tcl``), brought the lanes to 22.0 ps. At 30 it gave 23.7 ps for 5,400 more cells, most of them hold buffers behind the sized paths. Raised from the floorplan on, it made every stage worse.

The result
----------

=======================================================  =============  =============
Figure                                                   Release 1.2    Trial 18
=======================================================  =============  =============
Worst setup at SS, ``func``                              +18.7 ps       +22.0 ps
Worst hold at FF, every mode                             +6.8 ps        +7.1 ps
``res_ready`` setup at SS from ideal pins                +6.8 ps        +34.7 ps
Result outputs' hold at FF from ideal pins               +18.5 ps       +21.3 ps
Core tree's latest sink at SS                            376.0 ps       365.0 ps
Core tree's port registers at SS                         362.6 ps       359.0 ps
Cells after routing (logic, without fill, taps, decap)   88,367         94,115
=======================================================  =============  =============

Not checked in these trials: sign-off itself, which the release run gives ("Release 2.0"), and the power, which rises with the 5,700 more cells than release 1.2. They were taken here for hold buffers of the port and window margins and of the ECO's sizing. A count made later ("Cells 01") found them to be mostly setup repair's buffers in the lanes and hold cells on scan links.
