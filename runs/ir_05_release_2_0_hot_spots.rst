IR 05: hot spots of release 2.0's layout
========================================

Release 2.0's sign-off gave a static drop of 1.13% on ``VDD`` and 1.09% on ``VSS`` at the virus power, against 1.32% and 1.57% on release 1.1's layout, on the same grid and bumps with 1.6% more power. Without the shared edge pads ``VSS`` stayed at 1.09%, where release 1.1's layout rose to 1.78% (design review, H2). This record locates the worst point and the hottest 20 um area of both layouts on both rails, with and without the edge pads, and finds the cause of the change.

The runs
--------

Four runs of the sign-off command's power and IR checks were made, one at a time, each from a copy of ``signoff/gpm_array.toml`` in a scratch folder (``build/h2``) whose ``[files]`` name copies of the routed DEFs and which leaves out the ``[frozen]`` table. The configurations without the edge pads were written from these copies by ``flow/inner_bumps.py``, which left out the same ten bumps of each net as in "IR 02". The first try on release 1.1's layout failed in the workload, because the present bench reads ``CNT_RES_STALL`` (0x038) after the virus window and that layout's registers answer with SLVERR (``read of 038: response 10``). Release 1.1's configuration therefore names a design file whose RTL and bench are those of commit ``6e2dc97``, unchanged up to release 1.1's commit ``75f8290``. Runs C and D used the bench of commit ``48b57ad``, unchanged since release 2.0's run from ``5218193``. Both layouts' virus windows run from 737.715 to 12358.9 ns.

.. code-block:: text

   python3 flow/inner_bumps.py --config build/h2/cfg_1_1/gpm_array.toml --def build/h2/inputs/start.def --out build/h2/cfg_1_1_inner
   python3 flow/inner_bumps.py --config build/h2/cfg_2_0/gpm_array.toml --def build/h2/inputs/ref20_final.def --out build/h2/cfg_2_0_inner
   signoff run build/h2/cfg_1_1/gpm_array.toml --only power,ir -j 4 --out build/h2/run_1_1_all          # A
   signoff run build/h2/cfg_1_1_inner/gpm_array.toml --only power,ir -j 4 --out build/h2/run_1_1_inner  # B
   signoff run build/h2/cfg_2_0/gpm_array.toml --only power,ir -j 4 --out build/h2/run_2_0_all          # C
   signoff run build/h2/cfg_2_0_inner/gpm_array.toml --only power,ir -j 4 --out build/h2/run_2_0_inner  # D

===  ===============================  ==============  ===============  ==========  ===========  ===========
Run  Layout (routed DEF sha256)       VDD, VSS feeds  Power (mW)       VDD         VSS          Time
===  ===============================  ==============  ===============  ==========  ===========  ===========
A    release 1.1 (``564234e0...``)    396 and 352     133.71           1.32%       1.57%        11 min
B    release 1.1 (``564234e0...``)    300 and 300     133.71           2.27%       1.78%        11 min
C    release 2.0 (``9b252d27...``)    396 and 352     135.85           1.13%       1.09%        9 min
D    release 2.0 (``9b252d27...``)    300 and 300     135.85           1.94%       1.09%        10 min
===  ===============================  ==============  ===============  ==========  ===========  ===========

Every check passed and each run gave the figures of its release's records. The IR reports of runs A and C:

.. code-block:: text

   A  VDD  Average IR drop  : 2.21e-03 V  Worstcase IR drop: 9.26e-03 V  Percentage drop  : 1.32 %
   A  VSS  Average IR drop  : 2.35e-03 V  Worstcase IR drop: 1.10e-02 V  Percentage drop  : 1.57 %
   C  VDD  Average IR drop  : 2.26e-03 V  Worstcase IR drop: 7.90e-03 V  Percentage drop  : 1.13 %
   C  VSS  Average IR drop  : 2.40e-03 V  Worstcase IR drop: 7.60e-03 V  Percentage drop  : 1.09 %

``flow/ir_hotspot.py`` then read each run's voltage file with the run's own power table (``power/instances.tsv``). Its new option ``--power`` names the worst pin's cell and the area's strongest cells with their power, and fails when a pin has no row in the table, as with the table of the other layout (``102387 of 210693 pins have no instance``). Its option ``--at X Y`` reports a given area, to read one place on two maps. Without them it gives run A the figures and registers of "IR 03" again, and the area's line now also names the worst pin in it. The lines of runs A and C on ``VSS``, shortened:

.. code-block:: text

   python3 flow/ir_hotspot.py build/h2/run_1_1_all/ir/VSS.voltage.csv --supply 0 --power build/h2/run_1_1_all/power/instances.tsv --units 3 --cells 3
   ir_hotspot: 210693 pins, worst drop 10.97 mV at clkbuf_3_6__f_g_lane_3__u_lane__02755_ (263.7, 24.3)
   ir_hotspot: worst pin's cell BUFx16f_ASAP7_75t_L, 0.048 mW
   ir_hotspot: hottest 20 um area at x 250.0 to 270.0, y 20.0 to 40.0 um, mean drop 5.34 mV, 1291 pins, worst 10.97 mV at clkbuf_3_6__f_g_lane_3__u_lane__02755_
   ir_hotspot: 60 registers of g_lane[3].u_lane accumulator
   ir_hotspot: area power 0.801 mW in the power table

   python3 flow/ir_hotspot.py build/h2/run_2_0_all/ir/VSS.voltage.csv --supply 0 --power build/h2/run_2_0_all/power/instances.tsv --units 3 --cells 3
   ir_hotspot: 215525 pins, worst drop 7.60 mV at clkbuf_3_2__f_g_lane_0__u_lane__02755_ (173.2, 130.1)
   ir_hotspot: worst pin's cell BUFx16f_ASAP7_75t_L, 0.032 mW
   ir_hotspot: hottest 20 um area at x 180.0 to 200.0, y 120.0 to 140.0 um, mean drop 5.05 mV, 3239 pins, worst 7.54 mV at clkbuf_3_1_0_clk
   ir_hotspot: 56 registers of g_lane[0].u_lane row_coefficient
   ir_hotspot: 55 registers of g_lane[0].u_lane butterfly
   ir_hotspot: area power 2.899 mW in the power table
   ir_hotspot: 0.039 mW BUFx24_ASAP7_75t_L clkbuf_3_1_0_clk (198.9, 128.0)

Before and after
----------------

Places are in um. "All" feeds every bump and "inner" leaves out the edge pads. "Lane N tree" is the tree of lane N's gated clock (``clkbuf_*_g_lane_N__u_lane__02755_``), and "core tree" the ungated tree of ``clk``. The area power is that of the power table, which counts a macro without its estimate. The south-east area also holds the point of lane 3's second mask macro.

=========================  ==========================================  ==========================================
Rail, feed points, figure  Release 1.1 (A, B)                          Release 2.0 (C, D)
=========================  ==========================================  ==========================================
VDD, all, drop             1.32% (9.26 mV)                             1.13% (7.90 mV)
VDD, all, worst point      lane 3 tree, BUFx16f at (263.7, 24.6)       core tree, BUFx24 at (198.9, 128.2)
VDD, all, hottest area     x 190 to 210, y 90 to 110, mean 5.24 mV,    x 190 to 210, y 120 to 140, mean 5.20 mV,
                           2.42 mW                                     2.91 mW
VDD, all, its cells        lane 1 registers (butterfly, predicted,     lane 0 registers (butterfly,
                           blend), lane 1 leaf buffers (BUFx16f)       row_coefficient, accumulator), core tree
                                                                       BUFx24, lane 0 leaf buffers (BUFx16f)
VSS, all, drop             1.57% (10.97 mV)                            1.09% (7.60 mV)
VSS, all, worst point      lane 3 tree, BUFx16f at (263.7, 24.3)       lane 0 tree, BUFx16f at (173.2, 130.1)
VSS, all, hottest area     x 250 to 270, y 20 to 40, mean 5.34 mV,     x 180 to 200, y 120 to 140, mean 5.05 mV,
                           0.80 mW                                     2.90 mW
VSS, all, its cells        lane 3 registers (accumulator, quad_sum),   lane 0 registers (row_coefficient,
                           the lane 3 tree's BUFx16f and leaf          butterfly, predicted), core tree BUFx24,
                           buffers (BUFx12f)                           lane 0 leaf buffers (BUFx16f)
VDD, inner, drop           2.27% (15.91 mV)                            1.94% (13.56 mV)
VDD, inner, worst point    lane 3 tree, BUFx16f at (263.7, 24.6)       lane 3 tree, BUFx24 at (264.4, 91.5)
VDD, inner, hottest area   x 260 to 280, y 80 to 100, mean 10.74 mV,   x 260 to 280, y 130 to 150, mean
                           1.95 mW                                     11.09 mV, 2.04 mW
VDD, inner, its cells      lane 3 registers (accumulator, quad_sum),   lane 2 registers (accumulator,
                           lane 3 leaf buffers (BUFx12f)               quad_sum), lane 2 tree BUFx24 and leaf
                                                                       buffers (BUFx8)
VSS, inner, drop           1.78% (12.45 mV)                            1.09% (7.61 mV)
VSS, inner, worst point    as with all bumps                           as with all bumps
VSS, inner, hottest area   x 250 to 270, y 20 to 40, mean 6.55 mV,     x 250 to 270, y 20 to 40, mean 5.33 mV,
                           0.80 mW                                     0.71 mW, worst 7.59 mV at a row end
VSS, inner, its cells      as with all bumps                           lane 3 registers (accumulator, quad_sum),
                                                                       lane 3 leaf buffers (BUFx16f, BUFx12f)
=========================  ==========================================  ==========================================

Cause
-----

The grid carries the same current in both layouts. The average drop rose by about 2% on each rail, in step with the power, and the mean drop of the hottest area moved by less than 6% (5.24 to 5.20 mV on ``VDD``, 5.34 to 5.05 mV on ``VSS``). What fell is the peak above that mean. Release 1.1's worst point of both rails stands at the west end of a row segment east of lane 3's south mask macro. These segments start at x = 262.55 um, and their first via stacks up to the M5 straps stand at x = 267.06 um (``VDD``) and 267.25 um (``VSS``), because the straps at 261.66 and 261.85 um stand over the macro's halo, west of the segments. The M1 and M2 followpins (1.268 and 0.832 ohm a square at 18 nm) give about 28 ohm a micron of rail, so the first 4.5 to 4.7 um of each such segment hangs on one via stack. Release 1.1's tree put its BUFx16f buffer, at 0.048 mW the strongest cell of the area, on exactly that end. Along that rail the drop rises from 5.63 to 10.93 mV on ``VSS``, and from 3.66 to 9.20 mV on ``VDD``, between the via and the end (run A). On release 2.0's layout the same rails carry only small cells and rise by 0.5 and 0.7 mV (run C). The 329 rail ends that hang more than 4 um from a via all stand in the two strips east of the mask macros of lanes 2 (north) and 3 (south). Every other segment end is within 3.4 um of a via.

Release 1.1's next hottest points were also a local rail drop. Between x = 170 and 186 um the ``VSS`` rail at y = 115.02 um fed 47 repeaters of the timing repair (``rebuffer*`` cells), 36 of which drive the four lanes' ``input_a``, ``input_b`` or ``input_source`` registers and switch with every row of the virus. That gave 9.85 mV on ``VSS`` and 8.43 mV on ``VDD`` (run A), above release 2.0's worst points. The heaviest 5.4 um span of a ``VSS`` rail between two vias east of the bank array carried 0.118 mW there, and carries 0.072 mW on release 2.0's layout (run C). Release 2.0's worst points, over lane 0 at mid-height, are the grid's drop between bumps plus a smaller local part. The ``VDD`` point lies midway between the bumps at (175, 125) and (225, 125) um, and the ``VSS`` point among the four at x = 150 and 200 um, y = 100 and 150 um.

``VSS`` without the edge pads stays at 1.09% because its worst point lies among inner bumps, about 130 um from the nearest left-out ``VSS`` bump in the column at x = 0 or the row at y = 0. It rises by 0.01 mV. The south-east corner, which leans on the ``VSS`` bump at (250, 0), still rises (6.67 to 7.59 mV at a row end east of the mask macro), but it stays just under the mid-block point. On release 1.1's layout the same corner held the worst point and rose from 10.97 to 12.45 mV.

The inputs of the analysis were checked and are the same for both layouts, so none of them is the cause and none was changed:

* The grid: the ``PINS`` and ``SPECIALNETS`` sections of the two DEFs are identical.
* The feed points: ``signoff/gpm_array.power.toml`` is identical to the feed-point file that the floorplan writes, and both layouts use it. ``flow/inner_bumps.py`` writes identical files without the edge bumps for both (300 points a net).
* The activity and power: the power check annotated every pin on both layouts (an empty ``unannotated.txt``). In each IR session every instance given a power is a placed instance of the layout (87,894 on release 1.1, 94,115 on release 2.0), and the powers add up to the run's power figure.

The drop is therefore a property of the layout. The worst point of a layout on this grid is the drop between bumps, about 5 mV under the lanes, plus the drop along the M1 and M2 rails to their nearest via, which depends on the cells placed there. Release 2.0's placement and tree put no strong cell at a rail end east of the mask macros and load no rail span as heavily as release 1.1's. A later layout can bring back release 1.1's peak. With that peak, release 1.1's layout read at most 1.57% with the edge pads and 2.27% without them, against the limit of 2.5% at the virus power.

Not run and not checked
-----------------------

* Release 1.2's layout was not run. It keeps every start cell of release 1.1 and gave the same drop.
* The rail ends east of the mask macros of lanes 2 and 3 keep their 4.5 to 4.7 um to the first via. A strap pair inside the strip, or a keep-out for strong cells at those ends, was not tried, since it needs a new base layout.
* The dynamic drop of the gated clocks' edges and glitch power are not in these figures (the analysis is static), and neither is the drop above M9.
* No map was drawn for these runs. The maps of release 2.0 are those of its release run.
