Release 2.0
===========

Release 2.0 of ``gpm_array`` is the commit that carries this record. It is a whole new layout of release 1.2's RTL (``LANES`` = 4) at the frozen outline, with 89 groups of spare cells ("Spares 01") and the flow settings that "Route 08" describes. The sign-off run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``5218193``, placed where the lock check finds the locked limits, with an empty build folder and an empty ``HOME``. ``make signoff`` synthesizes the RTL, builds the layout with the spares, the final report and the GDS merge, runs the clock report, the routed check, the port timing and the equivalence, rebuilds release 1.1's layout and release 1.2's ECO and checks both routed DEFs byte for byte, runs the spare-cell check and its failing copies, the own checks, the proofs, the views and their flat timing, and then the sign-off command. The run took 65 minutes. The commits after ``5218193`` change only documents, records, report scripts (``flow/clock_report.tcl`` and ``flow/spare_report.py`` print more lines), ``tools/pnr.mk``'s report target and ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   signoff 1.6d: gpm_array (block, asap7); logs in build/signoff/gpm_array
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  frozen       3 of 3 items passed, 346 s
   PASS  power        4 of 4 items passed, 645 s
   PASS  routing      6 of 6 items passed, 737 s
   PASS  rtl          7 of 7 items passed, 837 s
   PASS  ir           2 of 2 items passed, 923 s
   PASS  clocks       18 of 18 items passed, 931 s
   PASS  drc          3 of 3 items passed, 952 s
   SIGNOFF PASS gpm_array: 30 passed; not applicable: antenna, levels, faults, record

Every check of the command passed in ``func``, ``shift`` and ``capture`` at SS, TT and FF, with ``frozen``, ``equiv`` and ``rtl`` judged. ``frozen`` held the pins, their order and the outline against ``build/pnr/release_1_2.def``. The checks not applicable, with the command's reasons: ``antenna`` (the kit has no antenna rules), ``levels`` (no macro is a hardened block), ``faults`` (no fault is listed) and ``record`` (the figures were written to ``runs/signoff.csv`` and not compared). Sign-off's worst slacks: setup 26.9 ps at SS in ``func``, hold 6.9 ps at FF in every mode.

The layout and its reference
----------------------------

.. code-block:: text

   start: the routed DEF is that of release 1.1
   release-1-2: the routed DEF is that of release 1.2
   Spare check: PASS, 1992 spare cells in 89 groups, every other cell with an output drives a load
   spare-check-bad-inputs: PASS

The routed DEF of release 2.0 (``build/pnr/final.def``) has the sha256 ``9b252d27ee0e6934f700292730c40d8b6dac46573120c8954e94f6df061cc700``. A build in the working checkout from the same files, at the pinned 8 threads of the flow and its ECO, gave the same bytes. This DEF is the base that a later metal-only change starts from. Release 1.2's routed DEF, against which the pins and outline are frozen, is checked against ``eco/release_1_2_def.sha256`` (``da1e3de9...``), the sha256 of the DEF that an unchanged build of commit ``81d891a`` gave. Four refactors came before the layout: one procedure for the functional ECO's tap, scan and scan-enable buffers (commit ``70aa736``), one for its nearest tree net (``509721a``), one shared opening of the clock report and the ECO's path report (``f41a6a9``), and the shared synthesis settings of the block and the ECO's patch (``74f5f18``). After each, ``make final`` at 4 threads rebuilt release 1.2's DEF to that sha256 (it comes out the same at 4 and at the pinned 8), and after the last the three synthesized netlists came out byte for byte as before. The release run rebuilt it once more with all of them and every later flow change, since the base and ECO variants read the same scripts.

Own scripts
-----------

.. code-block:: text

   clock-report: PASS
   routed_check: router violations after the ECO: 0
   routed_check: func slow: setup 22.0 ps, hold 21.0 ps
   routed_check: func fast: setup 170.3 ps, hold 7.1 ps
   routed_check: shift fast: setup 3707.1 ps, hold 7.1 ps
   routed_check: capture fast: setup 3707.1 ps, hold 7.1 ps
   routed_check: PASS
   port-timing: PASS
   equiv: pass
   scan_chains: 16 chains of 873 to 874, 13981 flip-flops, record consistent
   scan_shift: PASS
   reset_sim: PASS
   slvt_share: SLVT share 20.98%, limit 35%
   virus_ratio: ratio 1.646, limit 1.3
   virus_activity: virus: PASS
   load-started: PASS
   views: PASS, 20 views in build/views/gpm_array
   DEF annotation: 2866 drivers without parasitics, 0 of them with a load, 0 with parasitics on part of their net
   Flat timing: ss func setup slack 22.0 ps, layout tool 22.0 ps, difference +0.0 ps
   Flat timing: ff func hold slack 7.1 ps, layout tool 7.1 ps, difference -0.0 ps
   flat-timing: PASS

The 2,866 drivers without parasitics are unconnected outputs, among them the spares' gate outputs, which are unconnected by design.

After the run, in the same build
--------------------------------

The drop without the shared edge pads, the IR maps and the virus vectors were made from the run's build (design review, G4). Without the twenty bumps whose pads reach over the die's edge, the drop is 1.94% on ``VDD`` and 1.09% on ``VSS``, under the 2.5% at the virus power. ``VDD`` loses the most, as on release 1.1's layout (2.27% and 1.78%), where run record "IR 02" traced it to the rail's east column over the lanes. The worst point of this layout was not located.

.. code-block:: text

   make ir-without-edge-pads
   PASS  ir           2 of 2 items passed, 576 s
           note: static, with ideal supplies: VDD at the 300 points of power.sources; VSS at the 300 points of power.sources
   VDD  Percentage drop  : 1.94 %
   VSS  Percentage drop  : 1.09 %
   make ir-maps IR_MAPS=release_2_0
   make virus
   virus: wrote build/views/gpm_array_virus_ports.vcd and build/views/gpm_array_virus.saif

Before and after
----------------

=====================================  =======================  ===========================================
Figure                                 Release 1.2              Release 2.0
=====================================  =======================  ===========================================
Cells, synthesized netlist             77,993 (frozen RTL)      78,017 (``rtl/`` with the port margins)
Cells after routing, with spares       88,367                   94,093
Cells after routing, without spares    88,367                   92,101
Unloaded cells other than spares       307                      0
Setup at SS, ``func`` (sign-off)       +18.7 ps                 +26.9 ps
Setup at SS, test modes (sign-off)     +3482.8 ps               +6221.8 ps
Hold at FF, every mode (sign-off)      +6.8 ps                  +6.9 ps
Setup at SS, ``func`` (layout tool)    +13.4 ps                 +22.0 ps
Clock skew (sign-off)                  30.9 ps                  36.5 ps
Insertion, ``clk`` at SS               376.0 ps                 365.0 ps
Skew of ``clk`` at SS (clock report)   18.1 ps                  14.1 ps
Port-register arrival, ``clk`` at SS   362.6 ps                 359.0 ps
Insertion, ``axi_clk`` at SS           384.1 ps                 380.9 ps
``res_ready``, setup at SS             +6.8 ps                  +34.7 ps
Result outputs, hold at FF             +18.5 ps                 +21.3 ps
Window of ``s_axi_aclk`` allowed       31.1 / 27.4 ps           64.8 / 47.7 ps
Power at the virus                     133.88 mW                135.85 mW
Spares' power at the virus             n/a                      0.36 mW
Virus to workload, standard cells      1.655                    1.646
IR drop, VDD / VSS                     1.32% / 1.57%            1.13% / 1.09%
IR drop without the edge pads          2.27% / 1.78% (1.1)      1.94% / 1.09%
SLVT share                             19.12%                   20.98%
Scan chains                            860 or 861               873 or 874
Virus length                           17,525 cycles            17,525 cycles
=====================================  =======================  ===========================================

Setup is at SS and hold at FF. The port figures are the port timing's from ideal pins, the window the narrowest the paths allow over the corners, and the clock figures the clock report's, each with the layout tool. The test modes' worst setup of release 2.0 runs from ``rst_n`` against the 10 ns scan clock. Release 1.2's drop without the edge pads was measured on release 1.1's layout. The cells after routing count logic cells without fill, taps and decap, as sign-off's ``placed_cells``. The 5,700 cells more than release 1.2 were put down here to hold buffers of the port and window margins and the ECO's sizing ("Route 08"). A count made later ("Cells 01") found them to be mostly setup repair's buffers in the lanes and hold cells on scan links.

Skipped or not checked
----------------------

``signoff/pending`` lists each open point with its figure. In short:

* Two of the three mutant survivors are argued unobservable but not proved (design review, C3).
* The SRAMs' timing is typical only, their power an estimate, and the GDS holds no SRAM layout.
* Glitch power is not in the power or IR figures, and the IR analysis is static.
* The DRC deck ran on 134 of 667 windows in this run, the one draw on this layout.
* Antennas are not checked, because the kit has no antenna rules.
* Capture is timed, but no capture cycle was simulated, no test patterns were generated and no fault coverage was measured.
* The flat timing reads the clock gates with one arc condition removed ("Flat timing 01").
* No change was made on the spare cells, so their use is mapped on paper only ("Spares 01").
* The layout tool times only the first mode of a session, so the metal ECO's capture-mode hold step timed shift ("Route 08"); sign-off times capture, and it passes.
