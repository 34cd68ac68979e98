Release 1.1
===========

Release 1.1 of ``gpm_array`` is the commit that carries this record. It adds the scan capture mode, the flat timing of the delivered views and hand-off names that every reader resolves. The RTL and the layout are those of release 1.0. The sign-off run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``e197461``, placed where the lock check finds the locked limits, with an empty build folder and an empty ``HOME``, followed by ``make ir-maps IR_MAPS=after`` and ``make virus`` in the same clone. ``make signoff`` now writes the hand-off views and runs ``make flat-timing`` before the sign-off command. The run took about 60 minutes. The commit that carries this record changes only documents, records and ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   signoff 1.6d: gpm_array (block, asap7); logs in build/signoff/gpm_array
   PASS  lock         2 of 2 items passed, 0 s
   ...
   PASS  crossings    6 of 6 items passed, 238 s
   PASS  slack        54 of 54 items passed, 241 s
   PASS  corners      14 of 14 items passed, 241 s
   ...
   PASS  exceptions   3 of 3 items passed, 1027 s
   PASS  constrained  26 of 26 items passed, 1027 s
   PASS  clocks       18 of 18 items passed, 1027 s
   PASS  sdc          33 of 33 items passed, 1028 s
   ...
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_cu64_cycles=8217 bench_cu64_interval_cycles=11270 bench_virus_start_ns=737.72 bench_virus_end_ns=12359 synth_cells=78275 die_area_um2=63998 core_area_um2=61817 cell_area_um2=13565 wire_length_um=7.4352e+05 power_mw=133.71 period_ns=0.709 setup_slack_ns=0.019265 hold_slack_ns=0.00692 timed_endpoints=89467 exceptions=11 excepted_endpoints=8 max_delays_ns=0.709
   SIGNOFF PASS gpm_array: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check of the command passed in ``func``, ``shift`` and ``capture`` at SS, TT and FF (``slack`` 54 items: six checks in three modes at three corners). The checks not applicable, with the command's reasons: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no macro is a hardened block), ``faults`` (no fault is listed) and ``record`` (the figures were written to ``runs/signoff.csv`` and not compared). Against release 1.0 the file changed in two figures, both from the new mode: 89,467 timed endpoints instead of 59,640, and 11 exceptions instead of 9 (the capture mode's two case analyses). The routed DEF is byte for byte that of release 1.0 (sha256 ``564234e0...``).

Own scripts
-----------

.. code-block:: text

   clock-report: PASS
   routed_check: func slow: setup 13.8 ps, hold 20.4 ps
   routed_check: func fast: setup 158.0 ps, hold 6.9 ps
   routed_check: capture slow: setup 3434.7 ps, hold 20.4 ps
   routed_check: capture fast: setup 3716.7 ps, hold 6.9 ps
   routed_check: PASS
   port-timing: PASS
   equiv: pass
   scan_shift: 16 chains, 13737 flip-flops, 1718 shift cycles at 100 MHz
   slvt_share: SLVT share 19.09%, limit 35%
   virus_ratio: ratio 1.656, limit 1.3
   virus_activity: virus: PASS
   load-started: PASS
   row-control: PASS
   load-started-control: PASS, counterexample found
   views: PASS, 19 views in build/views/gpm_array
   DEF annotation: 1449 drivers without parasitics, 0 of them with a load, 0 with parasitics on part of their net
   DEF annotation: PASS
   flat-timing: ss func setup slack 16.5 ps, layout tool 13.8 ps, difference +2.7 ps (over 2 ps)
   flat-timing: ff func hold slack 1.6 ps, layout tool 6.9 ps, difference -5.3 ps (over 2 ps)
   flat-timing: ff capture hold slack 6.3 ps, layout tool 6.9 ps, difference -0.6 ps
   flat-timing: PASS
   virus: the RTL run gives the netlist run's window, 737.715 12358.934 ns

Every flat-timing figure equals that of "Flat timing 01", which explains each difference over 2 ps. The views now include the capture constraints at each corner and the DEF and SPEF with escaped dividers. The IR maps redrawn from this run are pixel for pixel the committed ones.

The capture fix
---------------

The ECO repairs hold under the capture constraints after shift. It found 6.9 ps of hold in capture and changed nothing, so the layout is that of release 1.0:

=====================================  =================  =================
Figure                                 Release 1.0        Release 1.1
=====================================  =================  =================
Cells added for capture                n/a                0
Placed cells                           87,872             87,872
Setup / hold, ``func``                 +19.3 / +6.9 ps    +19.3 / +6.9 ps
Setup / hold, ``shift``                +3492.0 / +6.9 ps  +3492.0 / +6.9 ps
Setup / hold, ``capture``              not timed          +3492.0 / +6.9 ps
Hold into the AXI domain in capture    not timed          +29.4 ps at FF
Power at the virus                     133.71 mW          133.71 mW
IR drop, VDD / VSS                     1.32% / 1.57%      1.32% / 1.57%
=====================================  =================  =================

Setup is at SS and hold at FF. "Capture 01" gives the capture paths by class and the arrival of the AXI branch.

Figures against the README's table
----------------------------------

=============================================  ====================  =======================================
Target                                         Limit                 Release run
=============================================  ====================  =======================================
Setup at SS, every mode                        slack >= 0            +19.3 ps (``func``)
Hold at FF, every mode                         slack >= 0            +6.9 ps
Ports against the neighbours                   slack >= 0            +6.9 ps setup, +18.2 ps hold
Window of ``s_axi_aclk``                       published             30 ps lead, 25 ps lag, both timed
Die area (frozen)                              63,990 to 64,000 um2  63,998 um2
Throughput, ``cu64_cycles``                    at most 8,300         8,217
Virus to workload, standard cells              at least 1.3          1.656
Static IR drop at the virus power              at most 2.5%          1.32% VDD, 1.57% VSS
SLVT share                                     at most 35%           19.09%
Mutants caught, all and control                85% / 70%             90% / 100%
Flat timing of the views                       every loaded net      1,449 unconnected, none loaded
=============================================  ====================  =======================================

The other figures of the README's table (insertion, skew, port-register arrival, cells, coverage, interval, virus length, power) are those of this run too, and equal release 1.0's.

Skipped or not checked
----------------------

``signoff/pending`` lists each open point with its figure. In short:

* Two of the three mutant survivors are argued unobservable but not proved (design review, C3).
* The worst port path against the neighbours, ``res_ready``, has 6.9 ps of setup.
* The SRAMs' timing is typical only, their power an estimate, and the GDS holds no SRAM layout.
* Glitch power is not in the power or IR figures, and the IR analysis is static.
* The DRC deck ran on 134 of 667 windows in this run; four draws in all were clean ("DRC 01").
* Antennas are not checked, because the kit has no antenna rules.
* Capture is timed, but no capture cycle was simulated, no test patterns were generated and no fault coverage was measured.
* 307 buffers and inverters that the timing repair left drive no load; they were not removed.
* The flat timing reads the clock gates with one arc condition removed, because OpenSTA and OpenROAD leave the gated registers untimed in the test modes with the kit's libraries as they are ("Flat timing 01").
