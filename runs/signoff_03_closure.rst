Sign-off 06: closure at the frozen outline
==========================================

The locked limits now hold the frozen outline as a goal on ``die_area_um2`` (63,990 to 64,000 um2). ``signoff run --only lock`` on the copied lock passed in the working checkout (``PASS  lock  2 of 2 items passed``). ``make signoff SIGNOFF_ARGS=--record`` then ran from a clean clone of commit ``6e2dc97`` with an empty build folder and an empty ``HOME``, so that synthesis, layout, the own checks, the proofs and the sign-off command all rebuilt from committed files. It took 49 minutes. The routed DEF and netlist came out byte for byte as those of the signed-off layout of ``bfea2d5`` (sha256 ``564234e0...`` and ``fbb6fe76...``), since no RTL or layout script changed. The virus and the bench did change (commits ``2931aa3`` and ``6e2dc97``).

Sign-off command
----------------

.. code-block:: text

   signoff 1.6d: gpm_array (block, asap7); logs in build/signoff/gpm_array
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 103 s
   PASS  macros       11 of 11 items passed, 120 s
   PASS  crossings    4 of 4 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  parasitics   3 of 3 items passed, 229 s
   PASS  electrical   13 of 13 items passed, 229 s
   PASS  slack        36 of 36 items passed, 232 s
   PASS  corners      11 of 11 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 407 s
   PASS  gatesim      24 of 24 items passed, 468 s
   PASS  power        4 of 4 items passed, 568 s
   PASS  routing      6 of 6 items passed, 610 s
   PASS  rtl          7 of 7 items passed, 723 s
   PASS  ir           2 of 2 items passed, 751 s
           note: static, with ideal supplies: VDD at the 396 points of power.sources; VSS at the 352 points of power.sources
   PASS  mutants      2 of 2 items passed, 785 s
           note: survivor 11 (all): bit 1 of 'or' inverted, in the logic of u_sequencer.cu_load_started_q (Yosys's $or, pin Y, bit 1 of 2)
           note: survivor 13 (all): rtl/gpm_weight_gen.sv:187: the value after 'if (rst) begin' stuck at 1, in the logic of g_lane[0].u_weight.write_valid
           note: survivor 31 (all): rtl/gpm_lane.sv:40: 'row_valid & active' stuck at 1, in the logic of g_lane[3].u_lane.u_clock_gate.enable
   PASS  drc          3 of 3 items passed, 788 s
           note: the deck ran on 134 of the die's 667 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 877 s
   PASS  constrained  19 of 19 items passed, 877 s
   PASS  clocks       13 of 13 items passed, 877 s
   PASS  sdc          23 of 23 items passed, 878 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_cu64_cycles=8217 bench_cu64_interval_cycles=11270 bench_virus_start_ns=737.72 bench_virus_end_ns=12359 synth_cells=78275 die_area_um2=63998 core_area_um2=61817 cell_area_um2=13565 wire_length_um=7.4352e+05 power_mw=133.71 period_ns=0.709 setup_slack_ns=0.019265 hold_slack_ns=0.00692 timed_endpoints=59640 exceptions=9 excepted_endpoints=8 max_delays_ns=0.709
   SIGNOFF PASS gpm_array: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The goals check holds the die area of 63,998 um2 to the new goal. The lock check has nothing to compare in a clone outside the working folder, so it ran on its own as above. The record check renewed ``runs/signoff.csv``, in which only ``power_mw`` moved (130.77 to 133.71 mW, from the virus that now flips every sample on every row). Other notes of the command, unchanged from run 05: the SRAMs' timing, power and layout are estimates or black boxes, glitch power is left out, 78 of 43,902 compare points of the RTL check rest on random simulation, and the equivalence and RTL checks compare with ``scan_en`` held at 0.

Own checks
----------

.. code-block:: text

   clock-report: PASS
   routed_check: router violations after the ECO: 0
   routed_check: func slow: setup 13.8 ps, hold 20.4 ps
   routed_check: func fast: setup 158.0 ps, hold 6.9 ps
   routed_check: PASS
   Port timing: slow drivers PASS
   Port timing: fast ideal-pins PASS
   port-timing: PASS
   equiv: pass
   scan_shift: 16 chains, 13737 flip-flops, 1718 shift cycles at 100 MHz
   reset_sim: PASS
   slvt_share: SLVT share 19.09%, limit 35%
   virus_ratio: ratio 1.656, limit 1.3
   virus_ratio: PASS
   virus_activity: virus: PASS
   load-started: PASS
   row-control: PASS
   load-started-control: PASS, counterexample found

After the sign-off run, ``make views`` wrote the 16 hand-off views (``views: PASS, 16 views``), ``make virus`` the port waveform and the SAIF of the virus (``virus: the RTL run gives the netlist run's window, 737.715 12358.934 ns``), and ``make ir-maps IR_MAPS=after`` the IR maps on the 25 mV scale.

======================================  ==================  ==================
Figure                                  Run 05 (bfea2d5)    Run 06 (6e2dc97)
======================================  ==================  ==================
Setup at SS                             +19.3 ps            +19.3 ps
Hold at FF                              +6.9 ps             +6.9 ps
Power at the virus                      130.8 mW            133.7 mW
IR drop, VDD / VSS                      1.31% / 1.59%       1.32% / 1.57%
Virus to workload, standard cells       1.603               1.656
Port timing, worst setup / hold         not run             +6.9 / +18.2 ps    
Die area (goal 63,990 to 64,000 um2)    63,998 um2          63,998 um2
======================================  ==================  ==================

Not checked here: the DRC deck's other windows beyond the draw (run record "DRC 01" adds three draws), and the two unproved mutant survivors (design review, C3).
