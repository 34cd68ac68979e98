Virus ratio 01: the power virus against the sustained workload
==============================================================

The requirement asks that the power-virus run draw at least 1.3 times the sustained workload's standard-cell power, both measured on the final netlist. ``make virus-ratio`` (part of ``make signoff``) does it in four steps:

1. The testbench is built on the netlist written from the final database, with the kit's cell models and the SRAM models, and runs ``virus`` and ``workload`` whole. Both must pass, and they print their windows: the virus from the edge that completes the busy CU's load to the edge that takes the tail CU's first row (16,391 cycles), and the workload from the first CU's first accepted row to the second CU's first accepted row, one whole CU interval of load and evaluation (11,270 cycles).
2. Each test runs again and traces its window alone into SAIF (``tests/power/power_window.sv``).
3. ``tests/power/saif_activity.py`` turns each SAIF file into the toggle rate and duty of every cell pin. It fails where the trace does not end at the window's end or an entry's times do not add up.
4. ``tests/power/cell_power.tcl`` reads the typical libraries, the final database, its extracted parasitics and the functional constraints, annotates every signal pin of the standard cells, and reports power by group. ``tests/power/virus_ratio.py`` takes total less macro and pad power as the standard-cell power, fails where a pin has no activity, and compares the two.

First run, on the layout of route run 07 (commit ``2d5077e``), 17 minutes:

.. code-block:: text

   virus-ratio: tracing the windows, virus 737.715 12358.934 ns, workload 12.408 8002.838 ns
   saif_activity: 963059 pins of 88120 instances, window 11621.219 ns
   saif_activity: 963059 pins of 88120 instances, window 7990.430 ns
   virus_ratio: virus: standard cells 92.91 mW (sequential 38.66, combinational 42.28, clock 11.97), 333034 pins annotated, 0 without activity
   virus_ratio: workload: standard cells 57.95 mW (sequential 25.26, combinational 23.25, clock 9.45), 333034 pins annotated, 0 without activity
   virus_ratio: ratio 1.603, limit 1.3
   virus_ratio: PASS

The same check in ``make signoff`` on the layout of commit ``bfea2d5``, with the new power grid, gave the same ratio:

.. code-block:: text

   virus_ratio: virus: standard cells 92.94 mW (sequential 38.71, combinational 42.45, clock 11.78), 332180 pins annotated, 0 without activity
   virus_ratio: workload: standard cells 57.98 mW (sequential 25.30, combinational 23.31, clock 9.37), 332180 pins annotated, 0 without activity
   virus_ratio: ratio 1.603, limit 1.3
   virus_ratio: PASS

The virus's 92.9 mW agrees with the sign-off command's own power check of the same window (130.7 mW less 38.8 mW of SRAMs). The workload's window includes its load phase (3,071 of its 11,270 cycles), in which the lanes are idle, and its samples are natural content rather than full-swing samples that flip every row.

Seen to fail on bad inputs (the scratch output, written outside the repository, is given relative to it):

.. code-block:: text

   $ python3 tests/power/virus_ratio.py build/own_checks/virus-ratio/workload build/own_checks/virus-ratio/virus
   virus_ratio: ratio 0.624, limit 1.3
   virus_ratio: ratio 0.624 below 1.3
   virus_ratio: FAIL
   $ python3 tests/power/saif_activity.py build/own_checks/virus-ratio/virus.saif build/x.act --scope power_window/bench/dut --from-ns 737.715 --to-ns 12000
   saif_activity: FAIL, trace ends at 12358.934 ns, not at the window end 12000.000 ns

A first build without the simulator's option to trace names that begin with an underscore left 6,710 cells out of the SAIF file and 32,232 pins without activity; the count of pins without activity, which must be zero, showed it.

What is not covered: the activity comes from a simulation without cell delays, so glitch power is left out of both windows. The simulation is two-state.
