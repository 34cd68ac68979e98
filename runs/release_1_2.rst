Release 1.2
===========

Release 1.2 of ``gpm_array`` is the commit that carries this record. It adds the register ``CNT_RES_STALL`` and the ``ID`` ``0x47504D02`` as a functional ECO on the routed layout of release 1.1 ("ECO 01"). The sign-off run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``48a6515``, placed where the lock check finds the locked limits, with an empty build folder and an empty ``HOME``. ``make signoff`` builds the start layout from the RTL as frozen, checks its routed DEF against release 1.1's, runs the ECO, the final report and the GDS merge, the clock report, the routed check, the port timing, the equivalence, ``make eco-paths``, the own checks, the proofs, the views and their flat timing, and then the sign-off command. The run took 61 minutes. The commits after ``48a6515`` change only documents, records, ``tools/README.rst`` and ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   signoff 1.6d: gpm_array (block, asap7); logs in build/signoff/gpm_array
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 239 s
   PASS  slack        54 of 54 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 298 s
   PASS  frozen       6 of 6 items passed, 331 s
   PASS  routing      6 of 6 items passed, 680 s
   PASS  power        4 of 4 items passed, 826 s
   PASS  rtl          7 of 7 items passed, 889 s
   PASS  drc          3 of 3 items passed, 980 s
   PASS  ir           2 of 2 items passed, 1000 s
   PASS  clocks       18 of 18 items passed, 1013 s
   SIGNOFF PASS gpm_array: 30 passed; not applicable: antenna, levels, faults, record

Every check of the command passed in ``func``, ``shift`` and ``capture`` at SS, TT and FF, with ``frozen``, ``equiv`` and ``rtl`` judged. The checks not applicable, with the command's reasons: ``antenna`` (the kit has no antenna rules), ``levels`` (no macro is a hardened block), ``faults`` (no fault is listed) and ``record`` (the figures were written to ``runs/signoff.csv`` and not compared).

A first run of the same kind, from commit ``ae1b750``, failed only ``electrical``: the 32 new flip-flops hung on the nearest scan-enable net took its slew to 418 ps at SS against 320 ps. The ECO now feeds them through their own buffers, and the run above is of the fixed commit.

The ECO against its start
-------------------------

.. code-block:: text

   start: the routed DEF is that of release 1.1
   frozen: cells_added 495, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 722
   eco_added: 968 cells added (495 logic, 473 fill), 594 removed (594 fill), 0 changed in master or place

The ``frozen`` check held the placement of every start cell, the pins, their order, the outline and the clock tree against ``build/pnr/start.def``, release 1.1's routed DEF, with the 32 new sinks of the core tree excepted. It counts as rerouted every net whose wires differ, which includes neighbours that the router moved, so its figure is above the 658 nets whose pins the ECO changed.

Own scripts
-----------

.. code-block:: text

   clock-report: PASS
   routed_check: func slow: setup 13.4 ps, hold 20.4 ps
   routed_check: func fast: setup 156.7 ps, hold 6.9 ps
   routed_check: PASS
   port-timing: PASS
   equiv: pass
   ECO paths: PASS func slow setup slack 39.6 ps, u_regs.cnt_res_valid_q[5]$_SDFFE_PP0P_/QN to u_regs.cnt_res_valid_q[31]$_SDFFE_PP0P_/D
   ECO paths: PASS func fast hold slack 13.3 ps, u_regs.cnt_res_beats_q[17]$_SDFFE_PP0P_/QN to u_regs.cnt_res_valid_q[4]$_SDFFE_PP0P_/SI
   eco-paths: PASS
   scan_chains: 16 chains of 860 to 861, 13769 flip-flops, record consistent
   scan_shift: PASS
   reset_sim: PASS
   slvt_share: SLVT share 19.12%, limit 35%
   virus_ratio: ratio 1.655, limit 1.3
   views: PASS, 19 views in build/views/gpm_array
   DEF annotation: 1449 drivers without parasitics, 0 of them with a load, 0 with parasitics on part of their net
   Flat timing: ss func setup slack 14.0 ps, layout tool 13.4 ps, difference +0.6 ps
   Flat timing: ff func hold slack 1.7 ps, layout tool 6.9 ps, difference -5.2 ps (over 2 ps)
   flat-timing: PASS

Before and after
----------------

=====================================  =======================  =======================
Figure                                 Release 1.1              Release 1.2
=====================================  =======================  =======================
Placed cells                           87,872                   88,367 (495 added)
Cells moved, resized or removed        n/a                      0
Setup at SS, ``func``                  +19.3 ps                 +18.7 ps
Setup at SS, test modes                +3492.0 ps               +3482.8 ps
Hold at FF, ``func``                   +6.9 ps                  +6.9 ps
Hold at FF, test modes                 +6.9 ps                  +6.8 ps
Paths through the ECO's cells          n/a                      +39.6 / +8.5 ps
Clock skew (sign-off)                  29.6 ps                  30.9 ps
Insertion, ``clk`` at SS               370.8 ps                 376.0 ps
Port-register arrival, ``clk`` at SS   362.2 ps                 362.6 ps
``res_ready`` against the neighbours   +6.9 ps                  +6.8 ps
Result outputs, hold at FF             +18.2 ps                 +18.5 ps
AXI inputs, setup at SS                +77.3 ps                 +52.0 ps
Window of ``s_axi_aclk`` allowed       30.2 / 27.3 ps           31.1 / 27.4 ps
Power at the virus                     133.71 mW                133.88 mW
Virus to workload, standard cells      1.656                    1.655
IR drop, VDD / VSS                     1.32% / 1.57%            1.32% / 1.57%
SLVT share                             19.09%                   19.12%
Scan chains                            858 or 859               860 or 861
Virus length                           17,519 cycles            17,525 cycles
=====================================  =======================  =======================

Setup is at SS and hold at FF. The clock report's and the port timing's figures are those of the layout tool with the constraints' drivers, and sign-off's its own.

Skipped or not checked
----------------------

``signoff/pending`` lists each open point with its figure. In short:

* Two of the three mutant survivors are argued unobservable but not proved (design review, C3).
* The worst port path against the neighbours, ``res_ready``, has 6.8 ps of setup from ideal pins.
* The SRAMs' timing is typical only, their power an estimate, and the GDS holds no SRAM layout.
* Glitch power is not in the power or IR figures, and the IR analysis is static. The drop without the shared edge pads and the IR maps were not redone on this layout.
* The DRC deck ran on 134 of 667 windows in this run.
* Antennas are not checked, because the kit has no antenna rules.
* Capture is timed, but no capture cycle was simulated, no test patterns were generated and no fault coverage was measured.
* 307 buffers and inverters that the timing repair of the start layout left drive no load; the ECO adds none.
* The flat timing reads the clock gates with one arc condition removed ("Flat timing 01").
* The power-virus vectors (``make virus``) were not rewritten in this run.
