Release 1.0
===========

Release 1.0 of ``gpm_array`` is the commit that carries this record. Its sign-off run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``679b66d``, placed where the lock check finds the locked limits, with an empty build folder and an empty ``HOME``, followed by ``make views``, ``make virus`` and ``make ir-maps IR_MAPS=after`` in the same clone. The run took about 55 minutes. The commit that carries this record changes only documents and records.

Verdict
-------

.. code-block:: text

   signoff 1.6d: gpm_array (block, asap7); logs in build/signoff/gpm_array
   PASS  lock         2 of 2 items passed, 0 s
   ...
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_cu64_cycles=8217 bench_cu64_interval_cycles=11270 bench_virus_start_ns=737.72 bench_virus_end_ns=12359 synth_cells=78275 die_area_um2=63998 core_area_um2=61817 cell_area_um2=13565 wire_length_um=7.4352e+05 power_mw=133.71 period_ns=0.709 setup_slack_ns=0.019265 hold_slack_ns=0.00692 timed_endpoints=59640 exceptions=9 excepted_endpoints=8 max_delays_ns=0.709
   SIGNOFF PASS gpm_array: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check of the command passed, the lock check among them, which compared the copied limits with the locked ones. The checks not applicable, with the command's reasons: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no macro is a hardened block), ``faults`` (no fault is listed) and ``record`` (the figures were written to ``runs/signoff.csv`` and not compared; they equal those of run 06, so the file did not change). The routed DEF is byte for byte that of runs 05 and 06 (sha256 ``564234e0...``).

Own scripts
-----------

.. code-block:: text

   clock-report: PASS
   routed_check: func slow: setup 13.8 ps, hold 20.4 ps
   routed_check: func fast: setup 158.0 ps, hold 6.9 ps
   routed_check: PASS
   Port timing: PASS slow ideal-pins offset +0 ps, result inputs setup slack 6.9 ps, res_ready to u_rank.beat_q[29]$_SDFFE_PP0P_/D
   Port timing: PASS fast ideal-pins offset +0 ps, result outputs hold slack 18.2 ps, u_rank.beat_q[31]$_SDFFE_PP0P_/QN to res_data[31]
   port-timing: PASS
   equiv: pass
   scan_shift: 16 chains, 13737 flip-flops, 1718 shift cycles at 100 MHz
   reset_sim: PASS
   slvt_share: SLVT share 19.09%, limit 35%
   virus_ratio: ratio 1.656, limit 1.3
   virus_activity: virus: (b) lane 0: 304 sample bits, toggles least 16353 (input_a[105]), mean 16374, 1.001 of the 16352 needed, 0 short
   virus_activity: virus: PASS
   load-started: PASS
   row-control: PASS
   load-started-control: PASS, counterexample found
   views: PASS, 16 views in build/views/gpm_array
   virus: the RTL run gives the netlist run's window, 737.715 12358.934 ns

The IR maps redrawn from this run are pixel for pixel those committed from run 06. The views line printed the clone's absolute folder, which is given here relative to the repository.

Figures against the README's table
----------------------------------

=============================================  ====================  =======================================
Target                                         Limit                 Release run
=============================================  ====================  =======================================
Setup at SS                                    slack >= 0            +19.3 ps
Hold at FF                                     slack >= 0            +6.9 ps
Ports against the neighbours                   slack >= 0            +6.9 ps setup, +18.2 ps hold
Window of ``s_axi_aclk``                       published             30 ps lead, 25 ps lag, both timed
Die area (frozen)                              63,990 to 64,000 um2  63,998 um2
Throughput, ``cu64_cycles``                    at most 8,300         8,217
Virus to workload, standard cells              at least 1.3          1.656
Static IR drop at the virus power              at most 2.5%          1.32% VDD, 1.57% VSS
SLVT share                                     at most 35%           19.09%
Mutants caught, all and control                85% / 70%             90% / 100%
=============================================  ====================  =======================================

The other figures of the README's table (insertion, skew, port-register arrival, cells, coverage, interval, virus length, power) are those of this run too, since they equal run 06's.

Skipped or not checked
----------------------

* Two of the three mutant survivors are argued unobservable but not proved (design review, C3); the third is proved.
* The SRAMs' timing is typical only with a 10% derate, their power an estimate, and they are black boxes in DRC and LVS; the GDS holds no SRAM layout.
* Glitch power is not in the power or IR figures (two-state simulation without delays), and the IR analysis is static.
* The DRC deck ran on 134 of 667 windows in this run; four draws in all were clean ("DRC 01").
* Antennas are not checked, because the kit has no antenna rules.
* 78 of 43,902 compare points of the RTL check rest on random simulation.
* Capture mode (``test_mode`` high, ``scan_en`` low) is timed by neither mode's constraints, and no test patterns were generated.
* The Liberty models were compared with the block at eight ports at SS and FF only ("Views 01").
