Sign-off 03 to 05: the first passing run
========================================

Run 03 was the whole command on the layout of route run 07 (commit ``1053510``). It gave ``SIGNOFF OPEN``: 28 checks passed and the static IR drop failed at 3.65% on VDD and 2.79% on VSS against 2.5%, as listed in ``signoff/pending`` then. Its figures were recorded in ``runs/signoff.csv`` and drawn as the first IR maps. IR run 01 found the cause and changed the power grid.

The layout of commit ``bfea2d5`` has the power grid of IR run 01 and the frozen outline, and nothing else changed from route run 07. ``make gds`` rebuilt it from the floorplan on (3 minutes), and ``make signoff`` then ran the clock report, the routed check, the equivalence of the routed netlist and the project's own checks, all of which passed:

.. code-block:: text

   routed_check: func slow: setup 13.8 ps, hold 20.4 ps
   routed_check: func fast: setup 158.0 ps, hold 6.9 ps
   routed_check: PASS
   equiv: pass
   Clock report: func slow clk insertion PASS (370.8 ps, limit 380 ps, at g_lane[3].u_lane/accumulator[49][13]$_DFF_P_/CLK)
   Clock report: func slow axi_clk insertion PASS (382.5 ps, limit 450 ps, at u_regs.rdata_q[30]$_SDFFE_PP0P_/CLK)
   Clock report: func slow clk skew PASS (13.1 ps, limit 60 ps, earliest 357.6 ps at g_lane[2].u_lane/source_3[56]$_DFF_P_/CLK)
   scan_shift: 16 chains, 13737 flip-flops, 1718 shift cycles at 100 MHz
   scan-shift: PASS in 2.8 s
   reset-sim: PASS in 0.7 s
   slvt_share: SLVT share 19.09%, limit 35%
   virus_ratio: ratio 1.603, limit 1.3
   virus_ratio: PASS

The sign-off command's own run in that ``make signoff`` (run 04) was stopped after its first three checks, because the figures had moved from ``runs/signoff.csv`` and the run had to record them. Run 05 is the whole command on the same build with ``--record``, in 16.5 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 208 s
   PASS  ir           2 of 2 items passed, 765 s
           note: static, with ideal supplies: VDD at the 396 points of power.sources; VSS at the 352 points of power.sources
   PASS  mutants      2 of 2 items passed, 868 s
           note: survivor 11 (all): bit 1 of 'or' inverted, in the logic of u_sequencer.cu_load_started_q (Yosys's $or, pin Y, bit 1 of 2)
           note: survivor 13 (all): rtl/gpm_weight_gen.sv:187: the value after 'if (rst) begin' stuck at 1, in the logic of g_lane[0].u_weight.write_valid
           note: survivor 31 (all): rtl/gpm_lane.sv:40: 'row_valid & active' stuck at 1, in the logic of g_lane[3].u_lane.u_clock_gate.enable
   PASS  drc          3 of 3 items passed, 871 s
           note: the deck ran on 134 of the die's 667 windows; --seed draws others
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gpm_array: 29 passed; not applicable: frozen, antenna, levels, faults, record

==============================  =====================  =====================
Figure                          Run 03 (route 07)      Run 05 (``bfea2d5``)
==============================  =====================  =====================
Setup slack, func SS (ps)       +17.1                  +19.3
Hold slack, FF (ps)             +6.8                   +6.9
Clock arrival, clk SS (ps)      369.1                  364.9
Clock arrival, axi_clk SS (ps)  385.0                  380.4
Clock skew (ps)                 37.7                   29.6
Clock slew at TT (ps)           24.2                   28.6
Placed cells                    88,098                 87,872
Utilization                     63.1%                  63.1%
Power at the virus (mW)         130.7                  130.8
Macro power (mW)                38.85                  38.88
IR drop, worst rail             3.65% (VDD)            1.59% (VSS)
Router and deck violations      0                      0
Verdict                         OPEN (ir)              PASS
==============================  =====================  =====================

The IR maps after the fix (``doc/images/ir_after_vdd.png`` and ``ir_after_vss.png``, from run 05's voltage files, ``make ir-maps``) are on the same 25 mV scale as the first ones. The drop is now spread over the lane blocks with no edge hot spot; VDD drops 9.2 mV and VSS 11.1 mV at worst.

What the run leaves out, from its notes: the deck ran on 134 of the die's 667 windows; 78 of 43,902 compare points of the RTL check rest on 20,000 random cycles rather than a proof; glitch power is not in the activity; the SRAMs are black boxes in LVS and DRC, and their power and timing are estimates. The three surviving mutants are the ones listed since the first runs: a sequencer state bit, a mask write during reset and a lane clock-gate enable held on. None has a test that catches it.
