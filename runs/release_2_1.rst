Release 2.1
===========

Release 2.1 of ``gpm_array`` is the commit that carries this record. It is a metal-only ECO on the routed layout of release 2.0: ``STATUS`` bit 4 reads 1 while any ``ERR_STATUS`` bit is set, and ``ID`` reads ``0x47504D03`` ("Metal ECO 01"). The sign-off run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``b85d562``, placed where the lock check finds the locked limits, with an empty build folder and an empty ``HOME``. ``make signoff`` synthesizes release 2.0's RTL, made from ``rtl/`` by reversing ``eco/rtl_2_1.patch``, builds release 2.0's layout and checks its routed DEF byte for byte, synthesizes the design's RTL, maps the patch onto the spares, makes the metal ECO and the flow's final report and GDS, runs the clock report, the routed check, the port timing and the equivalence, rebuilds release 1.1's layout and release 1.2's ECO and checks both routed DEFs byte for byte, runs the spare check with the ECO's map and its failing copies, the comparison of every net with release 2.0's DEF, the ECO's paths, the own checks, the proofs, the views and their flat timing, and then the sign-off command. The run took 83 minutes, with a second build running on the machine for part of it. The commits after ``b85d562`` change only documents, records and ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   signoff 1.6d: gpm_array (block, asap7); logs in build/signoff/gpm_array
   PASS  slack        54 of 54 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 352 s
   PASS  frozen       18 of 18 items passed, 408 s
   PASS  mutants      2 of 2 items passed, 525 s
   PASS  routing      6 of 6 items passed, 828 s
   PASS  power        4 of 4 items passed, 914 s
   PASS  rtl          7 of 7 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 1116 s
   PASS  ir           2 of 2 items passed, 1141 s
   SIGNOFF PASS gpm_array: 30 passed; not applicable: antenna, levels, faults, record

Every check of the command passed in ``func``, ``shift`` and ``capture`` at SS, TT and FF, with ``frozen``, ``equiv`` and ``rtl`` judged. ``frozen`` held the base layers, the placement, the clock trees, the pins, their order, the outline and the layers M5 to M9, Pad and V4 to V9 against ``build/pnr/release_2_0.def``, with no cell added, removed, resized or moved and 27 nets rerouted. ``equiv`` compared the final netlist with the synthesis of the design's RTL (``build/synth_2_1``), and ``rtl`` with the RTL itself. The checks not applicable, with the command's reasons: ``antenna`` (the kit has no antenna rules), ``levels`` (no macro is a hardened block), ``faults`` (no fault is listed) and ``record`` (the figures were written to ``runs/signoff.csv`` and not compared). Sign-off's worst slacks: setup 26.9 ps at SS in ``func``, hold 6.9 ps at FF in every mode.

Sign-off's worst setup and hold of each mode and corner, from the sign-off run of release 2.0's routed DEF with ``--only slack`` in the working build (``build/signoff/slack_2_0``, a copy of the configuration whose files name release 2.0's DEF and netlist) and from this run. Each figure takes the worst of the register and the port paths:

==============  ======================  ======================
Mode, corner    Release 2.0 (ps)        Release 2.1 (ps)
==============  ======================  ======================
``func`` SS     +26.9 / +21.0           +26.9 / +21.0
``func`` TT     +134.4 / +11.9          +134.4 / +11.9
``func`` FF     +171.8 / +6.9           +171.7 / +6.9
``shift`` SS    +3553.1 / +21.0         +3553.0 / +21.0
``shift`` TT    +3674.0 / +11.9         +3673.9 / +11.9
``shift`` FF    +3737.4 / +6.9          +3737.3 / +6.9
``capture`` SS  +3553.1 / +21.0         +3553.0 / +21.0
``capture`` TT  +3674.0 / +11.9         +3673.9 / +11.9
``capture`` FF  +3737.4 / +6.9          +3737.3 / +6.9
==============  ======================  ======================

The mutants check drew its default set, which put no mutant in the new logic. A draw with ``--seed 2`` on the same bench, in the working build, put one in ``err_pending`` (``|err_status_q`` inverted), which the bench's ``reset_axi`` run caught, and passed at 27 of 30 and 19 of 20.

The layouts and their references
--------------------------------

.. code-block:: text

   release-2-0: the routed DEF is that of release 2.0
   Metal ECO compare: PASS, 27 nets changed, all listed by the ECO, on M2, M3, M4, V12, V23, V34 only
   start: the routed DEF is that of release 1.1
   release-1-2: the routed DEF is that of release 1.2
   Spare check: PASS, 1992 spare cells in 89 groups, 7 used and 3 reclaimed by the map, every other cell with an output drives a load
   spare-check-bad-inputs: PASS

The routed DEF of release 2.1 (``build/pnr/final.def``) has the sha256 ``8b8ff88412653c39d3d21d2b5e1307ea0299143a8107e1fb7e3e5f49cbd48ff7``. The working build of the same commit, at the pinned 8 threads of the flow and its ECOs, gave the same bytes. Release 2.0's routed DEF, the ECO's start and the reference of ``frozen``, is checked against ``eco/release_2_0_def.sha256`` (``9b252d27...``), and releases 1.1's and 1.2's against ``eco/start_def.sha256`` and ``eco/release_1_2_def.sha256``. This run therefore also shows that the flow changes after release 2.0's run (``48b57ad``, ``80ea8d8`` and ``523434f``) leave the released DEFs unchanged ("Runs", Flow changes after a release).

Own scripts
-----------

.. code-block:: text

   clock-report: PASS
   routed_check: router violations after the base's ECO: 0, after the metal ECO: 0
   routed_check: func slow: setup 22.0 ps, hold 21.0 ps
   routed_check: func fast: setup 172.0 ps, hold 7.1 ps
   routed_check: capture fast: setup 3705.4 ps, hold 7.1 ps
   routed_check: PASS
   port-timing: PASS
   equiv: pass
   metal-eco-paths: PASS
   scan_chains: 16 chains of 873 to 874, 13981 flip-flops, record consistent
   slvt_share: SLVT share 20.98%, limit 35%
   virus_ratio: ratio 1.646, limit 1.3
   load-started: PASS
   views: PASS, 20 views in build/views/gpm_array
   DEF annotation: 2862 drivers without parasitics, 0 of them with a load, 0 with parasitics on part of their net
   Flat timing: ss func setup slack 22.0 ps, layout tool 22.0 ps, difference +0.0 ps
   Flat timing: ff func hold slack 7.1 ps, layout tool 7.1 ps, difference -0.0 ps
   flat-timing: PASS

The new paths, from the ECO's path report (``build/pnr/metal_eco_paths``):

=====================  ===============  =================  ================
Mode, corner           Through spares   From the address   From the errors
=====================  ===============  =================  ================
``func`` SS, setup     +98.2 ps         +104.4 ps          +220.9 ps
``func`` FF, hold      +59.5 ps         +85.7 ps           +77.2 ps
``shift`` FF, hold     +55.9 ps         +77.7 ps           +73.6 ps
``capture`` FF, hold   +55.9 ps         +77.7 ps           +73.6 ps
=====================  ===============  =================  ================

Views
-----

``flow/views/compare_views.py`` compared the run's views with release 2.0's, written from release 2.0's database in the working build. The abstract is identical, pin order included, and the timing models differ on the AXI read port (integration notes, Changes in release 2.1):

.. code-block:: text

   LEF: identical
   LEF pin order: same (490 PIN statements)
   LEF OBS: identical
   Liberty ss: 70 differences over 0.01 fF or 0.5 ps
   Liberty tt: 70 differences over 0.01 fF or 0.5 ps
   Liberty ff: 49 differences over 0.01 fF or 0.5 ps

The spare list view (``gpm_array_spares.txt``) marks the seven used spares and the three reclaimed buffers.

After the run, in the same build
--------------------------------

The drop without the shared edge pads, the IR maps, the virus vectors and the DRC of the change's squares that the deck's windows left out were made from the run's build, with the targets of commit ``cb723fb``, which adds the merge of release 2.0's GDS for the last. Without the twenty bumps whose pads reach over the die's edge, the drop is 1.94% on ``VDD`` and 1.09% on ``VSS``, as on release 2.0's layout, and the worst points are those that "IR 05" located there.

.. code-block:: text

   make ir-without-edge-pads
   PASS  ir           2 of 2 items passed, 679 s
   drop/VDD 1.937 % (at most 2.5), 13.6 mV at clkbuf_3_4__f_g_lane_3__u_lane__02755_ (264.438, 91.53)
   drop/VSS 1.0866 % (at most 2.5), 7.61 mV at clkbuf_3_2__f_g_lane_0__u_lane__02755_ (173.178, 130.14)
   make ir-maps IR_MAPS=release_2_1
   make virus
   virus: wrote build/views/gpm_array_virus_ports.vcd and build/views/gpm_array_virus.saif

The sign-off deck ran on 134 of the die's 667 windows of about 10 um, a draw that favours windows with more wire. ``make metal-eco-drc`` (which now checks release 3.1 against release 3.0) found the squares that the new wiring touches and those that the run's windows covered, from the span of each window file's small shapes, and runs the flow's deck flat on each square left out, in release 2.0's GDS and in the final one. The deck finds thousands of markers in each cut, most at the cut's edges and in the rules that stock blocks break, so the check fails on any marker that the final GDS has and release 2.0's lacks. Run in the working build with the two GDS swapped, it fails on 17 markers, where rerouted tie nets crossed a cut's edge.

.. code-block:: text

   drc_coverage: 690 new pieces on 27 of the die's 667 squares
   drc_coverage: build/signoff/gpm_array/drc: 134 windows, 12 of the squares
   DRC coverage: 12 of 27 squares of the new wiring in the windows; not in any: 13,12 14,12 14,13 14,21 14,22 15,13 ...
   window_drc: window 4 (135.5 215.4 147.3 227.3): 2594 markers in the base, 2577 in the final layout, 0 new
   Window DRC: PASS, 15 windows, no marker in the final layout that the base lacks

So the sign-off deck judged 12 of the 27 squares of the new wiring with no violation, and the other 15 have no marker that release 2.0's layout lacks. That is the flow's deck, not sign-off's judgement of it, and it leaves a fault that release 2.0 has at the same place unjudged.

Before and after
----------------

=====================================  =============================  ===========================================
Figure                                 Release 2.0                    Release 2.1
=====================================  =============================  ===========================================
Cells, synthesized netlist             78,017 (``build/synth_rtl``)   81,470 (``build/synth_2_1``, ``files.synth``)
Cells after routing, with spares       94,093                         94,093
Spares used and reclaimed              0 and 0                        7 and 3
Setup at SS, ``func`` (sign-off)       +26.9 ps                       +26.9 ps
Setup at SS, test modes, registers     +6221.8 ps                     +6222.3 ps
Hold at FF, every mode (sign-off)      +6.9 ps                        +6.9 ps
Setup at SS, ``func`` (layout tool)    +22.0 ps                       +22.0 ps
Clock skew (sign-off)                  36.5 ps                        36.7 ps
Insertion, ``clk`` at SS               365.0 ps                       365.0 ps
Skew of ``clk`` at SS (clock report)   14.1 ps                        14.1 ps
Port-register arrival, ``clk`` at SS   359.0 ps                       359.0 ps
Insertion, ``axi_clk`` at SS           380.9 ps                       381.1 ps
``res_ready``, setup at SS             +34.7 ps                       +34.7 ps
Result outputs, hold at FF             +21.3 ps                       +21.3 ps
Window of ``s_axi_aclk`` allowed       64.8 / 47.7 ps                 64.8 / 47.7 ps
New paths, setup at SS / hold at FF    n/a                            +98.2 / +55.9 ps
Power at the virus                     135.85 mW                      135.86 mW
Virus to workload, standard cells      1.646                          1.646
IR drop, VDD / VSS                     1.13% / 1.09%                  1.13% / 1.09%
IR drop without the edge pads          1.94% / 1.09%                  1.94% / 1.09%
Signal wire length                     742,292 um                     742,724 um
Layers changed against release 2.0     n/a                            M2 to M4, V1 to V3
SLVT share                             20.98%                         20.98%
Scan chains                            873 or 874                     873 or 874
=====================================  =============================  ===========================================

Setup is at SS and hold at FF. The port figures are the port timing's from ideal pins, the window the narrowest the paths allow over the corners, and the clock figures the clock report's, each with the layout tool. Release 2.0's figures are those of its release run ("Release 2.0"), and its clock and port figures were timed again in the working build for "Metal ECO 01", with the same results. The test modes' worst setup into registers, sign-off's own, runs from ``rst_n`` against the 10 ns scan clock in both releases. The synthesized netlist of the design's RTL has 3,453 cells more than release 2.0's, because synthesis draws its cells anew after a change of its text; the layout keeps release 2.0's netlist with the change wired in, and ``equiv`` proves it equal to this netlist.

Skipped or not checked
----------------------

``signoff/pending`` lists each open point with its figure. In short:

* Two of the three mutant survivors are argued unobservable but not proved (design review, C3).
* The SRAMs' timing is typical only, their power an estimate, and the GDS holds no SRAM layout.
* Glitch power is not in the power or IR figures, and the IR analysis is static.
* The DRC deck ran on 134 of 667 windows in this run, 12 of the 27 squares of the change's new wiring among them; the other 15 were checked with the flow's deck against release 2.0's GDS only.
* Antennas are not checked, because the kit has no antenna rules.
* Capture is timed, but no capture cycle was simulated, no test patterns were generated and no fault coverage was measured.
* The flat timing reads the clock gates with one arc condition removed ("Flat timing 01").
* The spares beside the lanes' mask macros are up to 74 um away, and the strip east of them has no group (design review, H4).
* A new ``ERR_STATUS`` error is lost when it meets a clear of its bit at the first core edge; the interface document gives the rule and the RTL stays as released (design review, H6).
