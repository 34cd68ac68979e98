Release 3.1
===========

Release 3.1 of ``gpm_array`` is a metal-only change on the spare cells of release 3.0's layout: a write to ``ERR_STATUS`` clears its bits at the first core edge of the AXI cycle that follows it, and no longer at the second, and ``ID`` reads ``0x47504D04`` ("Metal ECO 02"; design review, H6). The sign-off run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``a62a7f1`` with an empty build folder and an empty ``HOME``, followed in the same clone by ``make metal-eco-picture``, ``make ir-maps IR_MAPS=release_3_1``, ``make ir-without-edge-pads``, ``make metal-eco-drc`` and ``make releases``. A first start of ``make releases`` and ``make metal-eco-drc`` beside the other steps stopped at once with an error, since two make calls rebuilt the copies of release 2.1's and 2.0's RTL in the same build folder at the same time; both were started again after the others, one at a time. The build folder takes one make call at a time. ``make signoff`` took 80 minutes, beside a CI run of the same commit on another clone, and ``make releases`` 14 minutes more. The commits after ``a62a7f1`` change only documents, records, the IR maps of this run and ``runs/signoff.csv`` from this run.

Verdict
-------

.. code-block:: text

   signoff 1.6d: gpm_array (block, asap7); logs in build/signoff/gpm_array
   PASS  slack        54 of 54 items passed, 304 s
   PASS  frozen       18 of 18 items passed, 414 s
   PASS  equiv        6 of 6 items passed, 418 s
   PASS  power        4 of 4 items passed, 720 s
   PASS  routing      6 of 6 items passed, 840 s
   PASS  ir           2 of 2 items passed, 982 s
   PASS  rtl          7 of 7 items passed, 1001 s
   PASS  mutants      2 of 2 items passed, 1064 s
   PASS  clocks       18 of 18 items passed, 1083 s
   PASS  drc          3 of 3 items passed, 1086 s
   SIGNOFF PASS gpm_array: 30 passed; not applicable: antenna, levels, faults, record

``frozen``'s items and figures:

.. code-block:: text

   base_layers, placement, clock_tree, pins, pin_order, outline: 0 changes
   layer/M5 to layer/M9, layer/Pad, layer/V4 to layer/V9: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 58

Every check of the command passed in ``func``, ``shift`` and ``capture`` at SS, TT and FF, with ``frozen``, ``equiv`` and ``rtl`` judged against the changed RTL. ``frozen`` held the base layers, the placement, the clock tree, the pins, their order, the outline and the layers M5 to M9, Pad and V4 to V9 against ``build/pnr/release_3_0.def``, which the build made again and found byte for byte release 3.0's (``eco/release_3_0_def.sha256``). ``record`` wrote the new figures to ``runs/signoff.csv``.

The routed DEF of release 3.1 (``build/pnr/final.def``) has the sha256 ``b28bc73412ed961fe7a6ad35d0c363599f92c7d8edbd292814ffa6ed8605905d``. The working build of ``5b8167e``, the CI run on a clean clone of ``a62a7f1`` and an earlier release run from a clean clone of ``517984e`` (on another machine of the same kind, with the same sign-off verdict and ``runs/signoff.csv``) gave the same bytes, the metal ECO's route at its pinned 8 threads and release 3.0's layout at its pinned 6.

Against release 3.0
-------------------

Sign-off's worst setup and hold of each mode and corner, release 3.0's from its record:

==============  ======================  ======================
Mode, corner    Release 3.0 (ps)        Release 3.1 (ps)
==============  ======================  ======================
``func`` SS     +23.1 / +21.4           +23.1 / +21.4
``func`` TT     +124.0 / +11.8          +124.8 / +11.8
``func`` FF     +166.0 / +6.9           +166.1 / +6.9
``shift`` SS    +3490.2 / +20.9         +3490.2 / +17.9
``shift`` TT    +3651.3 / +11.8         +3651.3 / +11.8
``shift`` FF    +3742.4 / +6.9          +3742.4 / +6.9
``capture`` SS  +3490.2 / +20.9         +3490.2 / +17.9
``capture`` TT  +3651.3 / +11.8         +3651.3 / +11.8
``capture`` FF  +3742.4 / +6.9          +3742.4 / +6.9
==============  ======================  ======================

The worst hold at SS in ``shift`` and ``capture`` (``s_axi_aresetn`` to ``u_rst_sync_axi.sync_0_q``) fell by 2.9 ps. Its data path and its capture clock are release 3.0's within 0.1 ps. Sign-off launches the input from the clock arrival of a reference register that it picks on the routed tree, and its pick moved: ``spare_g20_flop_1`` at 334.6 ps in release 3.0's report, ``g_lane[1].u_lane/row_coefficient[0][3]`` at 331.8 ps in this one. The trees' cells and sinks did not change (``frozen``), and why the pick moved was not traced further. The output paths' setup at SS (``u_rst_sync_core.sync_1_q`` to ``res_valid``), whose budget counts from the same kind of reference, fell by 4.0 ps, and was not traced either. Neither is one of the figures that the change must keep. The figures that it must keep, from this run's sign-off report, clock report, port timing and own checks:

=================================================  =====================  =====================
Figure                                             Release 3.0            Release 3.1
=================================================  =====================  =====================
Setup at SS, ``func`` (sign-off)                   +23.1 ps               +23.1 ps
Hold at FF, every mode (sign-off)                  +6.9 ps                +6.9 ps
Ports, drivers: setup SS / hold FF                 +24.1 / +26.9 ps       +24.1 / +26.9 ps
Ports, ideal pins: setup SS / hold FF              +27.2 / +12.3 ps       +27.2 / +12.3 ps
Window of ``s_axi_aclk``, lead / lag allowed       63.0 / 55.9 ps         62.9 / 56.9 ps
``clk`` tree, latest at SS                         366.2 ps               366.4 ps
``axi_clk`` tree, latest at SS                     381.5 ps               381.5 ps
Port registers of ``clk``, mean at SS              357.5 ps               357.5 ps
=================================================  =====================  =====================

And the rest:

=================================================  =====================  =====================
Figure                                             Release 3.0            Release 3.1
=================================================  =====================  =====================
New paths: worst setup at SS / hold at FF          (none)                 +44.0 / +24.0 ps
From ``err_clear_q``: setup SS / hold FF                                  +171.9 / +62.9 ps
Skew, sign-off                                     34.3 ps                34.4 ps
Workload, standard cells (mW)                      58.84                  58.84
Workload: sequential / combinational / clock (mW)  26.04 / 22.46 / 10.33  26.04 / 22.46 / 10.34
Virus, sign-off, all (mW)                          133.60                 133.60
Virus ratio                                        1.633                  1.633
IR drop at the virus, ``VDD`` / ``VSS``            1.05% / 1.01%          1.05% / 1.01%
IR drop without the edge pads                      1.76% / 1.01%          1.76% / 1.01%
SLVT share                                         15.52%                 15.52%
Spare cells, used / reclaimed                      0 / 0 of 2,120         26 / 4 of 2,120
Whole spare groups, worst register from one        95, 37.3 um            88, 37.3 um
Layers changed                                     (new base layers)      M2 to M4, vias M1 to M4
Scan chains                                        874 or 875             874 or 875
Timing models, differences over 0.5 ps (SS/TT/FF)  (all new)              98 / 27 / 19
=================================================  =====================  =====================

The new wiring's squares and the deck
--------------------------------------

The sign-off deck's draw of 134 windows covered four of the six squares of the die's grid that the new wiring touches. ``make metal-eco-drc`` ran the flow's deck on the other two, on release 3.0's GDS and on release 3.1's, and compared the markers:

.. code-block:: text

   drc_coverage: 1055 new pieces on 6 of the die's 667 squares: 11,12 12,12 13,11 13,12 14,12 15,12
   DRC coverage: 4 of 6 squares of the new wiring in the windows; not in any: 12,12 13,12
   window_drc: window 0 (116.0 117.0 127.8 128.9): 2638 markers in the base, 2638 in the final layout, 0 new
   window_drc: window 1 (125.8 117.0 137.5 128.9): 2690 markers in the base, 2694 in the final layout, 4 new
     new marker M4.S.5 (stock, not judged): edge: (130.096,123.48;130.097,123.48)
     new marker M4.S.5 (stock, not judged): edge: (130.097,123.504;130.096,123.504)
     new marker M4.S.5 (stock, not judged): edge: (130.633,123.816;130.634,123.816)
     new marker M4.S.5 (stock, not judged): edge: (130.634,123.84;130.633,123.84)
   Window DRC: PASS, 2 windows, no marker of a judged rule in the final layout that the base lacks, 4 new markers of stock rules

``M4.S.5`` is one of the 15 rules whose markers the sign-off run counted as stock and did not judge. The four markers are those of the working build ("Metal ECO 02") and were left in place.

The layouts and their references
--------------------------------

.. code-block:: text

   release-3-0: the routed DEF is that of release 3.0
   metal_eco_compare: 101966 nets in the base, 101991 in the final DEF, 58 with other wiring or pins
   Metal ECO compare: PASS, 58 nets changed, all listed by the ECO, on M2, M3, M4, V12, V23, V34 only
   Spare check: PASS, 2120 spare cells in 95 groups, 26 used and 4 reclaimed by the map, every other cell with an output drives a load
   spare-check-bad-inputs: used-flop-unlisted fails with: spare_g53_flop_1 D: spare input not tied by group 53, a used spare that the map does not list (driven by spare_g60_buf_1/Y)
   spare-check-bad-inputs: PASS
   spare_report: every register lies within 40 um of a group with a spare of every kind
   metal-eco-paths: PASS

``make releases`` in the same clone:

.. code-block:: text

   start: the routed DEF is that of release 1.1
   release-1-2: the routed DEF is that of release 1.2
   release-2-0: the routed DEF is that of release 2.0
   Metal ECO compare: PASS, 27 nets changed, all listed by the ECO, on M2, M3, M4, V12, V23, V34 only
   release-2-1: the routed DEF is that of release 2.1
   release-3-0: the routed DEF is that of release 3.0
   Spare check: PASS, 1992 spare cells in 89 groups, 7 used and 3 reclaimed by the map, every other cell with an output drives a load
   spare-check-bad-inputs: PASS
   Spare check: PASS, 2120 spare cells in 95 groups, every other cell with an output drives a load
   spare-check-bad-inputs: PASS
   metal-eco-paths-2-1: PASS

The first spare check and its failing copies are release 2.1's, with its map; the second pair is release 3.0's, before the change.

So every flow change after release 3.0's run left the released layouts as they were ("Runs", Flow changes after a release).

Own scripts
-----------

.. code-block:: text

   routed_check: router violations after the post-route optimization: 0
   routed_check: router violations after the metal ECO's route: 0
   routed_check: func slow: setup 17.9 ps, hold 21.3 ps
   routed_check: func fast: setup 163.6 ps, hold 6.9 ps
   routed_check: PASS
   clock-report: PASS
   port-timing: PASS
   equiv: pass
   scan_shift: 16 chains, 13989 flip-flops, 1750 shift cycles at 100 MHz
   scan_shift: PASS
   reset_sim: PASS
   slvt_share: SLVT share 15.52%, limit 35%
   virus_ratio: virus: standard cells 96.06 mW (sequential 40.68, combinational 42.70, clock 12.68), 352290 pins annotated, 0 without activity
   virus_ratio: workload: standard cells 58.84 mW (sequential 26.04, combinational 22.46, clock 10.34), 352290 pins annotated, 0 without activity
   virus_ratio: ratio 1.633, limit 1.3
   virus_activity: virus: (length) run of 17525 cycles, window 16391 cycles, limit 20000
   load-started: PASS
   load-started-control: PASS, counterexample found
   row-control: PASS
   lane-gate: PASS
   lane-gate-control: PASS, counterexample found
   lane-gate-test-mode: PASS, counterexample found
   views: PASS, 20 views in build/views/gpm_array
   flat-timing: PASS

The power figures are those of release 3.0 within 0.01 mW. The used spares sit on the error and register-read paths. ``make compare-views`` wrote release 3.0's views from the database that the same run rebuilt and checked, and compared release 3.1's with them (design review, K5):

.. code-block:: text

   LEF: identical
   LEF pin order: same (490 PIN statements)
   Liberty ss: 98 differences over 0.01 fF or 0.5 ps
   Liberty tt: 27 differences over 0.01 fF or 0.5 ps
   Liberty ff: 19 differences over 0.01 fF or 0.5 ps

The integration notes give each port's change (Changes in release 3.1). No port moved by more than 6 ps, and the largest, ``s_axi_araddr``'s setup at SS, fell by 5.98 ps.

Flat timing
-----------

Every line of the flat timing of the hand-off views against the layout tool's figure (design review, K1):

.. code-block:: text

   flat-timing: ss func setup slack 18.0 ps, layout tool 17.9 ps, difference +0.1 ps
   flat-timing: ss func hold slack 21.3 ps, layout tool 21.3 ps, difference +0.0 ps
   flat-timing: tt func setup slack 133.1 ps, layout tool 123.1 ps, difference +10.0 ps (over 2 ps)
   flat-timing: tt func hold slack 11.9 ps, layout tool 11.9 ps, difference +0.0 ps
   flat-timing: ff func setup slack 172.6 ps, layout tool 163.6 ps, difference +9.0 ps (over 2 ps)
   flat-timing: ff func hold slack 6.9 ps, layout tool 6.9 ps, difference +0.0 ps
   flat-timing: ss shift setup slack 3515.6 ps, layout tool 3422.3 ps, difference +93.3 ps (over 2 ps)
   flat-timing: ss shift hold slack 6.0 ps, layout tool 19.3 ps, difference -13.3 ps (over 2 ps)
   flat-timing: tt shift setup slack 3667.5 ps, layout tool 3604.5 ps, difference +63.0 ps (over 2 ps)
   flat-timing: tt shift hold slack 7.0 ps, layout tool 11.9 ps, difference -4.9 ps (over 2 ps)
   flat-timing: ff shift setup slack 3753.8 ps, layout tool 3707.1 ps, difference +46.7 ps (over 2 ps)
   flat-timing: ff shift hold slack 6.7 ps, layout tool 6.9 ps, difference -0.2 ps
   flat-timing: ss capture setup slack 3515.6 ps, layout tool 3422.3 ps, difference +93.3 ps (over 2 ps)
   flat-timing: ss capture hold slack 6.0 ps, layout tool 19.3 ps, difference -13.3 ps (over 2 ps)
   flat-timing: tt capture setup slack 3667.5 ps, layout tool 3604.5 ps, difference +63.0 ps (over 2 ps)
   flat-timing: tt capture hold slack 7.0 ps, layout tool 11.9 ps, difference -4.9 ps (over 2 ps)
   flat-timing: ff capture setup slack 3753.8 ps, layout tool 3707.1 ps, difference +46.7 ps (over 2 ps)
   flat-timing: ff capture hold slack 6.7 ps, layout tool 6.9 ps, difference -0.2 ps

The flat sessions' worst paths (``build/pnr/views/flat_timing/*.rpt``) are those that "Flat timing 03" traced on release 3.0, and so are the causes of each difference over 2 ps:

* Hold at SS and TT in ``shift`` and ``capture``, -13.3 and -4.9 ps (release 3.0: -13.1 and -4.8 ps): ``s_axi_aresetn`` to ``u_rst_sync_axi.sync_0_q``, through one ``HB3xp67``. The hand-off constraints launch the input at the published arrival of ``s_axi_aclk`` (322.2 ps at SS), while the synchronizer's clock arrives at 375.4 ps after the AXI clock mux and its root delay buffers. The layout tool's figure comes from the sign-off constraints, with the ports' drivers and the budget counted from the reference register. The flat figures moved by 0.0 and -0.1 ps (6.0 and 7.0 ps), the layout tool's by +0.2 and 0.0 ps.
* Setup at TT and FF in ``func``, +10.0 and +9.0 ps (+11.1 and +9.0): the flat worst path is ``u_rst_sync_core.sync_1_q`` to ``res_valid``, and the layout tool's at TT is ``res_ready`` to ``u_regs.cnt_res_beats_q[7]``. The hand-off constraints credit less of the common clock path than the layout tool does, and the layout tool adds the input driver. The layout tool's TT figure rose by 0.7 ps (122.4 to 123.1 ps) and the flat one fell by 0.4 ps, so the difference fell from 11.1 to 10.0 ps.
* Setup in ``shift`` and ``capture``, +93.3, +63.0 and +46.7 ps (+93.8, +63.6 and +46.1): ``s_axi_aresetn`` to ``s_axi_awready`` at the 100 MHz shift clock. The layout tool counts the spread between its reference register's late and early arrival as variation and adds the input driver; the flat session launches at the published arrival. Each moved by 0.5 to 0.6 ps with the layout tool's figure.

No cell on these paths is one that the change used or reclaimed.

Open and not checked
--------------------

* The workload target of 5% stays missed: 58.84 mW against 56.79 mW, as in release 3.0 ("Power 02" to "Power 04"; design review, K2). A metal-only change cannot move it.
* The weight-generator mutant survivor was not proved in this run. Its proof (``weight-gen`` in ``make proofs``, with a cover run and three searches that must each find a counterexample) was added after it and passed in the working build on the files of commit ``274d2f7`` (46 s for the proof, 194 s for the cover run), and ``make proofs`` on a clean clone of ``6819812`` passed every proof and control in 26 minutes. The next run of ``make signoff`` runs it with the other proofs (design review, C3). The lane clock-gate survivor is proved with ``test_mode`` held low.
* Mutant draws with other seeds, run in the working build on the bench of this release: seeds 1, 2, 4, 5 and 6 passed (seed 6 put a mutant in ``err_status_q``'s new update, which the ``errors`` run caught), and seed 3 caught 25 of 30, under the bar of 26, with five survivors in the buffers' row count, the weight generator and the clock gates, none in ``gpm_regs``. Sign-off draws its default seed, which passed. Those survivors have no better test yet.
* The other rows of ``signoff/pending`` stand with this run's figures.
* The DRC deck ran on its default draw of 134 of the 667 windows, and the flow's deck on the two squares of new wiring that the draw left out.
* The flip-flop's scan path was simulated only by the chains' shift simulation.
