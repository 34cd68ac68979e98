Release 3.0
===========

Release 3.0 of ``gpm_array`` is new base layers for the function of release 2.1, laid out to recover power and area that no requirement asks for ("Power 01" to "Power 04"). The RTL, the registers and ``ID`` are release 2.1's. The sign-off run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``5040d5d`` with an empty build folder and an empty ``HOME``, followed in the same clone by ``make releases``, ``make buffer-classes``, ``make unit-power``, ``make ir-maps IR_MAPS=release_3_0``, ``make virus`` and ``make ir-without-edge-pads``. The commits after ``5040d5d`` change documents and records, ``runs/signoff.csv`` from this run, and two scripts that no layout reads: ``d69716b`` makes one make function of the four copy-and-check steps of the released DEFs, and ``73684d6`` has the unit table read the power report with the virus-ratio check's reader. Both give the same commands and figures ("Runs", Flow changes after a release). ``make signoff`` took 52 minutes and ``make releases`` 5 minutes more.

Verdict
-------

.. code-block:: text

   signoff 1.6d: gpm_array (block, asap7); logs in build/signoff/gpm_array
   PASS  slack        54 of 54 items passed, 230 s
   PASS  frozen       3 of 3 items passed, 269 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  power        4 of 4 items passed, 580 s
   PASS  routing      6 of 6 items passed, 603 s
   PASS  rtl          7 of 7 items passed, 773 s
   PASS  mutants      2 of 2 items passed, 782 s
   PASS  ir           2 of 2 items passed, 787 s
   PASS  drc          3 of 3 items passed, 839 s
   PASS  clocks       18 of 18 items passed, 850 s
   SIGNOFF PASS gpm_array: 30 passed; not applicable: antenna, levels, faults, record

Every check of the command passed in ``func``, ``shift`` and ``capture`` at SS, TT and FF, with ``frozen``, ``equiv`` and ``rtl`` judged. ``frozen`` held the pins, their order and the outline against ``build/pnr/release_2_1.def``, which the build made again and found byte for byte release 2.1's (``eco/release_2_1_def.sha256``). ``record`` wrote the new figures to ``runs/signoff.csv``.

The routed DEF of release 3.0 (``build/pnr/final.def``) has the sha256 ``103960f5cdf7f85315ab3bc78da0d7eec602d9fccc8d223a33e185dbad336f5f``. The working build of ``70e3568``, the CI run on a clean clone of ``70e3568`` and trial t6 of "Power 03", each at the pinned 6 threads of the variant, gave the same bytes.

Against release 2.1
-------------------

Sign-off's worst setup and hold of each mode and corner, release 2.1's from its record:

==============  ======================  ======================
Mode, corner    Release 2.1 (ps)        Release 3.0 (ps)
==============  ======================  ======================
``func`` SS     +26.9 / +21.0           +23.1 / +21.4
``func`` TT     +134.4 / +11.9          +124.0 / +11.8
``func`` FF     +171.7 / +6.9           +166.0 / +6.9
``shift`` SS    +3553.0 / +21.0         +3490.2 / +20.9
``shift`` TT    +3673.9 / +11.9         +3651.3 / +11.8
``shift`` FF    +3737.3 / +6.9          +3742.4 / +6.9
``capture`` SS  +3553.0 / +21.0         +3490.2 / +20.9
``capture`` TT  +3673.9 / +11.9         +3651.3 / +11.8
``capture`` FF  +3737.3 / +6.9          +3742.4 / +6.9
==============  ======================  ======================

The rest, from this run's sign-off report, clock report, port timing, own checks, cell classes and power by unit, and release 2.1's from its record, "Power 01" and "Cells 01":

=================================================  =====================  =====================
Figure                                             Release 2.1            Release 3.0
=================================================  =====================  =====================
Workload, standard cells (mW)                      59.78                  58.84 (-1.6%)
Workload: sequential / combinational / clock (mW)  25.86 / 24.11 / 9.80   26.04 / 22.46 / 10.33
Workload: lanes / bank array / control (mW)        43.64 / 3.18 / 2.79    42.10 / 3.34 / 2.71
Virus, sign-off, standard cells (mW)               97.25                  94.89 (-2.4%)
Virus, sign-off: sequential / comb. / clock (mW)   40.14 / 45.22 / 11.89  40.40 / 42.09 / 12.40
Virus, sign-off: lanes / bank array / control      75.10 / 6.98 / 2.90    72.01 / 7.36 / 2.77
Virus ratio                                        1.646                  1.633
Logic cells without spares                         92,101                 89,642
Cell area without spares (um2)                     13,905.09              13,555.55 (-2.5%)
Cells named ``rebuffer`` / ``hold``                8,926 / 4,191          4,394 / 2,172
Cells on scan paths (um2)                          3,065 (260.50)         972 (90.67)
Sign-off ``cell_area_um2``, spares included        14,157.6               13,822.7
Setup at SS, ``func`` (sign-off)                   +26.9 ps               +23.1 ps
Hold at FF, every mode                             +6.9 ps                +6.9 ps
Ports, drivers: setup SS / hold FF                 +34.7 / +21.3 ps       +24.1 / +26.9 ps
Ports, ideal pins: setup SS / hold FF              +34.7 / +21.3 ps       +27.2 / +12.3 ps
Window of ``s_axi_aclk``, lead / lag allowed       64.8 / 47.7 ps         63.0 / 55.9 ps
``clk`` tree, latest at SS / skew (clock report)   365.0 / 14.1 ps        366.2 / 16.2 ps
``axi_clk`` tree, latest at SS                     381.1 ps               381.5 ps
Port registers of ``clk``, mean at SS              359.0 ps               357.5 ps
Skew, sign-off                                     36.7 ps                34.3 ps
IR drop at the virus, ``VDD`` / ``VSS``            1.13% / 1.09%          1.05% / 1.01%
IR drop without the edge pads                      1.94% / 1.09%          1.76% / 1.01%
SLVT share                                         20.98%                 15.52%
Spare groups, cells                                89, 1,992              95, 2,120
Worst register from a whole spare group            75.1 um                37.3 um
Scan chains                                        873 or 874             874 or 875
=================================================  =====================  =====================

The port figures of release 2.1 are those its README gives, from ideal pins. With the constraints' drivers release 3.0's worst port setup is the west inputs' 24.1 ps and its worst hold the result outputs' 26.9 ps. The cell area fell by the repair buffers and the scan hold cells: 4,532 fewer ``rebuffer`` cells and 2,019 fewer ``hold`` cells, while the synthesis cells of the new netlist take 141.6 um2 more. The workload's power fell by 0.94 mW, in the combinational group (-1.65 mW), while the clock group rose with the 179 more tree buffers (+0.53 mW).

The worst points of the drop lie among the inner bumps over lanes 0 and 3, at clock-tree buffers of the lanes' gated trees:

.. code-block:: text

   ir_hotspot: 211277 pins, worst drop 7.36 mV at FILLER_546_3755 (205.0, 149.8)
   ir_hotspot: hottest 20 um area at x 190.0 to 210.0, y 130.0 to 150.0 um, mean drop 5.11 mV, 3086 pins, worst 7.36 mV at FILLER_546_3755
   ir_hotspot: 211277 pins, worst drop 7.08 mV at clkbuf_3_0__f_g_lane_2__u_lane__02755_ (237.2, 126.4)
   ir_hotspot: hottest 20 um area at x 230.0 to 250.0, y 60.0 to 80.0 um, mean drop 4.75 mV, 3076 pins, worst 6.17 mV at clkbuf_3_4__f_g_lane_3__u_lane__02755_

At the row ends east of the far mask macros (review finding H2), the mean drop in the 20 um squares at x = 258 um, y = 190 and 10 um, from ``flow/ir_hotspot.py --at`` on the sign-off voltages of release 2.1 (sign-off run of its DEF with ``--only power,ir``, "Power 01") and of this layout:

==============  =================  =================
Square, rail    Release 2.1 (mV)   Release 3.0 (mV)
==============  =================  =================
North, ``VDD``  3.43 (worst 5.06)  2.17 (worst 3.31)
North, ``VSS``  4.49 (worst 5.68)  2.98 (worst 4.35)
South, ``VDD``  1.59 (worst 3.63)  1.23 (worst 2.31)
South, ``VSS``  3.10 (worst 5.46)  2.62 (worst 4.06)
==============  =================  =================

The layout under the squares changed too, so the figures do not isolate the strap pairs.

The layouts and their references
--------------------------------

.. code-block:: text

   release-2-1: the routed DEF is that of release 2.1
   Spare check: PASS, 2120 spare cells in 95 groups, every other cell with an output drives a load
   spare-check-bad-inputs: PASS
   spare_report: every register lies within 40 um of a group with a spare of every kind

``make releases`` in the same clone:

.. code-block:: text

   start: the routed DEF is that of release 1.1
   release-1-2: the routed DEF is that of release 1.2
   release-2-0: the routed DEF is that of release 2.0
   release-2-1: the routed DEF is that of release 2.1
   Spare check: PASS, 1992 spare cells in 89 groups, 7 used and 3 reclaimed by the map, every other cell with an output drives a load
   spare-check-bad-inputs: PASS
   Metal ECO compare: PASS, 27 nets changed, all listed by the ECO, on M2, M3, M4, V12, V23, V34 only
   metal-eco-paths: PASS

So every flow change after release 2.1's run left the released layouts as they were ("Runs", Flow changes after a release).

Own scripts
-----------

.. code-block:: text

   routed_check: func slow: setup 17.9 ps, hold 21.3 ps
   routed_check: func fast: setup 163.9 ps, hold 6.9 ps
   routed_check: PASS
   clock-report: PASS
   port-timing: PASS
   equiv: pass
   scan_shift: 16 chains, 13989 flip-flops, 1750 shift cycles at 100 MHz
   scan_shift: PASS
   reset_sim: PASS
   slvt_share: SLVT share 15.52%, limit 35%
   virus_ratio: virus: standard cells 96.06 mW (sequential 40.68, combinational 42.70, clock 12.68), 352290 pins annotated, 0 without activity
   virus_ratio: workload: standard cells 58.84 mW (sequential 26.04, combinational 22.46, clock 10.33), 352290 pins annotated, 0 without activity
   virus_ratio: ratio 1.633, limit 1.3
   virus_activity: virus: (length) run of 17525 cycles, window 16391 cycles, limit 20000
   virus_activity: virus: PASS
   load-started: PASS
   flat-timing: PASS

The routed check's slack is the layout tool's own on the extracted wires, a few picoseconds under sign-off's at SS. The hand-off views were written and timed flat in every mode at every corner. ``flow/views/compare_views.py`` found the abstract identical to release 2.1's, pins and their order included, and every timing model changed (integration notes, Changes in release 3.0); release 2.1's views for that comparison were those of its working build, from the same DEF.

Open and not checked
--------------------

* The workload target of 5% is missed: 58.84 mW against 56.79 mW. Three attempts are recorded ("Power 02" to "Power 04"). Clock gates from synthesis reached 56.59 mW in one draw, but no gated draw kept the port timing or the 10 ps margin, and the flip-flops' clock pins, which only gates reduce, draw 26.0 mW of the 58.84 mW. The row stays in ``signoff/pending``.
* The other rows of ``signoff/pending`` stand with this run's figures. ``spare_reach`` is closed.
* The DRC deck ran on its default draw of 134 of the 667 windows.
* The figures of the trials are single draws of placement, and the power of four of them was not measured.
