Views 01: timing models against the routed block
================================================

The hand-off views include a functional Liberty model of the block at SS, TT and FF, written by the router's ``write_timing_model`` on the final database and its extracted parasitics, one corner a session, from the functional constraints without their ``set_driving_cell`` lines (``constraints/views/gpm_array_func.sdc``). ``make liberty-check`` compares the SS and FF models with the block's own timing at eight ports. OpenSTA reads each model in a wrapper with the block's ports and times it with the hand-off constraints of its corner, as the chip would. The router times the routed block twice on the same database, once with those hand-off constraints and once with the sign-off constraints (``constraints/gpm_array_func.sdc``). The hand-off constraints name the AXI clock mux inside the block and the SRAMs' Liberty cells, which the wrapper does not have, so OpenSTA skips those lines with a warning.

The layout was built by ``make gds`` from commit ``db10627``. For an input the figures are its setup and hold at the port against the clock edge at the block's clock pin, that is the latest and earliest arrival at the port that meets, without the clock uncertainty. For an output they are its latest and earliest arrival after the clock edge, with the constraints' 10 fF on the port.

Figures
-------

In ps, each corner as model, block with the hand-off constraints, block with the sign-off constraints:

==================  ========  ======  ========  ========  ======  ========  ========
Port                Figure    SS      SS        SS        FF      FF        FF
                              model   hand-off  sign-off  model   hand-off  sign-off
==================  ========  ======  ========  ========  ======  ========  ========
``pred_data[0]``    setup     -121.3  -121.3    -143.7    -96.0   -96.0     -104.5
``pred_data[0]``    hold      214.0   214.0     240.2     148.5   148.5     159.9
``job_valid``       setup     -77.2   -77.2     -106.0    -58.5   -58.5     -69.0
``job_valid``       hold      242.6   237.6     269.2     151.2   148.8     161.6
``res_ready``       setup     -72.9   -72.9     -98.9     -51.9   -51.9     -63.7
``res_ready``       hold      252.5   252.5     285.8     149.9   149.9     163.9
``s_axi_wdata[0]``  setup     -73.3   -73.3     -77.1     -69.3   -69.3     -72.0
``s_axi_wdata[0]``  hold      235.2   235.0     249.0     153.7   153.7     158.7
``pred_ready``      latest    584.2   584.1     626.4     359.0   358.8     376.3
``pred_ready``      earliest  483.0   483.4     521.2     291.2   291.2     306.8
``job_ready``       latest    612.4   612.5     654.7     379.4   379.3     396.7
``job_ready``       earliest  512.6   513.2     551.1     310.4   310.5     326.1
``res_data[0]``     latest    567.6   567.3     609.5     316.4   316.2     333.7
``res_data[0]``     earliest  478.8   479.4     517.2     272.1   272.3     287.9
``s_axi_rdata[0]``  latest    702.9   702.6     731.5     371.6   371.4     383.4
``s_axi_rdata[0]``  earliest  602.9   603.3     629.0     325.9   326.1     336.9
==================  ========  ======  ========  ========  ======  ========  ========

With the same constraints, the models give the block's figures to within 0.6 ps, except the hold of ``job_valid``. There the model asks for 5.0 ps more at SS and 2.4 ps more at FF than any path that the router times from that port, whose worst hold path ends at ``u_sequencer.queue_count_q[2]``. The error is on the safe side, and its cause inside the model writer was not found. The models carry the constraints' on-chip variation inside their arcs: a model written with the derates unset asks for 191.7 ps of hold at ``pred_data[0]`` at SS, against 214.0 ps.

The sign-off constraints differ from the hand-off ones by the neighbour drivers. A ``BUFx4`` on ``clk`` and its slew at the tree's root move the port registers' mean arrival from 322.2 ps to 362.2 ps at SS (199.2 to 215.7 ps at FF), and on ``s_axi_aclk`` from 354.0 to 381.3 ps (206.4 to 217.7 ps at FF). That delays each output by about as much (38 to 42 ps on ``clk`` at SS). It lowers each input's setup and raises its hold by less, 22 to 33 ps on ``clk`` at SS, because the driver on each data input slows the port's first stage too. On the AXI inputs the two nearly cancel for setup. The models themselves do not depend on the drivers: the SS model written from the sign-off constraints is identical to the one written without them.

Slack
-----

Slack in ps of the setup or latest output at SS and of the hold or earliest output at FF, for the model with the hand-off constraints and for the block with the sign-off constraints:

==================  =============  ================  =============  ================
Port                SS model       SS block          FF model       FF block
                    hand-off       sign-off          hand-off       sign-off
==================  =============  ================  =============  ================
``pred_data[0]``    167.1          98.4              42.7           37.3
``job_valid``       158.0          87.5              40.0           37.7
``res_ready``       83.7           13.8              41.3           35.9
``s_axi_wdata[0]``  406.3          333.2             44.7           47.9
``pred_ready``      106.0          102.6             84.0           91.5
``job_ready``       112.8          109.2             103.2          110.8
``res_data[0]``     87.6           79.8              64.9           65.9
``s_axi_rdata[0]``  338.1          353.7             111.5          120.1
==================  =============  ================  =============  ================

The input setup slack differs most, by about 70 ps on ``clk`` at SS (69.9 ps on ``res_ready``). The hand-off constraints launch each input at the published mean arrival of the port registers, 322.2 ps from an ideal edge at the pin. The sign-off constraints launch it from a reference register near the mean at its late-derated arrival, 393.1 ps, of which the driver on ``clk`` gives 40.0 ps, the reference register's place 1.4 ps and the late derate 29.5 ps. They also add the data input's own driver (25.0 ps on ``res_ready``), and the lower setup figure of the table gives 26.0 ps back. The hand-off constraints therefore leave the variation of the neighbours' launch to the chip, which "Port timing 01" covers with the neighbours at their own latency.

.. code-block:: text

   Liberty check: ss res_ready setup: -72.9, -72.9, -98.9; slack 83.7, 83.7, 13.8
   Liberty check: ss job_valid hold: 242.6, 237.6, 269.2; slack 71.6, 76.6, 79.6
   Liberty check: ff job_valid hold: 151.2, 148.8, 161.6; slack 40.0, 42.4, 37.7

Not checked
-----------

The TT model was written but not compared. The figures were taken at zero transition on the pins and 10 fF on the outputs, so the models' tables were not compared with the block at other slews and loads. Only the worst path of each port was compared, for both transitions together.

The functional hand-off constraints at FF, read with the routed block, fail hold by 2.7 ps on the path from ``u_rank.beat_q[17]`` to the scan input of ``u_regs.aw_addr_q[1]``. With an ideal edge at each clock pin, the paths from ``clk`` into ``axi_clk`` allow 27.3 ps of lag of ``s_axi_aclk`` at FF and the paths back allow 36.9 ps of lead, against 31.0 and 30.2 ps with the sign-off drivers, because the two drivers delay their clocks by different amounts. The published window of 30 ps each way holds only with the sign-off drivers.
