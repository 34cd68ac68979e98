Power 02: repair margins and sizing for power
=============================================

The first trials of release 3.0's layout took release 2.0's settings onto release 2.1's RTL and then changed how the repair steps spend slack. Each trial is a flow variant of its own (``make trial-timing PNR_VARIANT=NAME PNR_TRIAL_SETTINGS='...'``), built from the floorplan to the final report at six threads, about five minutes each. Slack comes from the clock report of the trial (``flow/clock_report.tcl``, each mode at one corner a session, as sign-off times it), area from ``flow/buffer_classes.py`` (logic cells without the spares, as in "Cells 01"), and power from ``make virus-ratio`` on the trial's database. Release 2.1 gave 13,905 um2 and 59.78 mW at the workload.

Trials
------

=====  =======================================================================  ======================  ==========  =============  ===============
Trial  Change                                                                   Setup SS, hold FF (ps)  Area (um2)  Workload (mW)  Result
=====  =======================================================================  ======================  ==========  =============  ===============
t0     release 2.0's settings on release 2.1's netlist                          see below               n/a         n/a            port path stuck
t1     post-route margin 10 ps, default price of area                           +8.1 (res_ready)        13,727      n/a            port path short
t2     slack spent for power in every repair, margin 15 ps                      -23.7, +7.5             13,863      n/a            dropped
t3     t2 without spending in the tree's repair, ends within reach closed       -52.9, +5.7             n/a         n/a            dropped
t4     t3 with port budgets read again on the routed tree, spares within 40 um  +28.9, +8.3             13,891      58.99          kept
t5     t4 with no slack spent and no ends closed                                +4.5, +5.3              13,695      58.74          dropped
=====  =======================================================================  ======================  ==========  =============  ===============

t0 and t1 were timed only by the flow's final report, and t1's worst port paths by a path report: ``res_ready`` to the result buffer at +8.1 ps and ``job_valid`` at +42.1 ps at SS. t0's post-route optimization stopped at ``job_valid`` to ``u_sequencer.queue_count_q[0]``, 17 ps short of its 25 ps margin, and added no cell elsewhere (RSZ-9933). Their area and power were not measured before their databases were rebuilt with later settings.

Slack spent for power
---------------------

The layout tool's setup repair can give the slack beyond its margin back for area and power. On release 2.0's placed database it took the cell area from 13,408 to 12,974 um2 and the estimated power by 7% while it closed setup. In t2 the setting stayed in the database for every later repair, and the tree's repair (estimated wires) then left -26 ps that the post-route optimization could not recover. t3 turned it off for the tree and let the post-route optimization close every end within reach, and sign-off's timing then missed by 52.9 ps on ``pred_data[123]``, while the flow's own timing of the same database read -2.8 ps.

The port budgets count from the register nearest the tree's mean arrival (``at_mean_arrival``). The flow picks it once, when the constraints are read after the tree is built on estimated wires, and the post-route step reads the constraints that the flow wrote then: ``g_lane[0].u_lane/accumulator[61][7]`` in t3. Sign-off picks it on the routed tree, and in t2 took ``g_lane[3].u_lane/source_3[49]``, whose late arrival is 390 ps against a mean of 364 ps. The flow thus timed every input port 26 ps more kindly than sign-off. ``POST_ROUTE_BUDGETS`` reads the constraints again on the extracted wires at the start of the post-route optimization, so that the repair sees sign-off's budgets. With it, t4 closed at +28.9 ps.

.. code-block:: text

   t3  Post-route routed: setup -2.8 ps (TNS -4.6 ps, 2 ends), hold 5.2 ps
   t3  Clock report: func slow slack setup -52.9 ps, hold 21.4 ps, 13 and 0 ends failing
   t4  Post-route routed, budgets of the routed tree: setup 13.2 ps (TNS 0.0 ps, 0 ends), hold 7.2 ps
   t4  Clock report: func slow slack setup 28.9 ps, hold 22.5 ps, 0 and 0 ends failing

What it gained
--------------

Neither way of spending slack gave much. t4 and t5 drew 58.99 and 58.74 mW at the workload (1.3% and 1.7% under release 2.1), nearly all of it in the combinational group, and the sequential group stayed at 25.5 mW. The synthesis cells of release 2.1's netlist take 12,700 um2 against 12,574 in release 2.0's, so the new netlist starts 126 um2 behind. Spending slack at placement saved area there, but the repair after the tree gave it back: t4's synthesis cells hold 12,700 um2 as t5's do, and its 8,189 repair buffers (584 um2) against t5's 4,491 (338 um2) made it larger. t5 met setup only by 4.5 ps at ``job_valid``, behind a port buffer that the post-route optimization puts back and keeps from repair, and without closing the ends within reach the repair stopped there.

t4's settings stayed: slack is spent at placement and in the post-route optimization, not in the tree's repair, every reachable end is closed, and the budgets are read again. The setup margin of the post-route optimization is 15 ps, 5 ps above the specification's margin at sign-off.

Not covered: each trial is one draw of placement. The power of t0 to t3 was not measured.
