Power 01: where release 2.1's power goes
========================================

Release 3.0 is new base layers that recover power and area against release 2.1. This record is the base for that work: release 2.1's standard-cell power at the power virus and at the sustained workload, by group and by unit, and its routed cells by origin and class. Every figure here comes from release 2.1's routed layout (DEF sha256 ``8b8ff884``), rebuilt in the working build, which gave the release record's DEF byte for byte.

The runs
--------

Three runs made the figures, one after the other, on the same database:

.. code-block:: text

   signoff run signoff/gpm_array.toml --only power,ir --out build/signoff/base_2_1
   make virus-ratio DB=build/pnr/results/asap7/gpm_array/metal_eco/6_final.odb
   python3 tests/power/unit_power.py TABLE --netlist NETLIST --liberty TYPICAL_LIBS --rst OUT

The first is the sign-off command's power check at the virus (TT, 135.86 mW, as in the release record), which also writes its table of every instance's power. The second is the project's virus-ratio check, which simulates the virus and the workload on the routed netlist and takes their standard-cell power from the typical libraries with the extracted parasitics. It gave the release record's figures again (virus 98.40 mW, workload 59.78 mW, ratio 1.646). ``tests/power/cell_power.tcl`` now also writes each cell's power of both windows, and ``tests/power/unit_power.py`` sums such a table by unit (``make unit-power``). Cells that the layout named (repair buffers, hold cells, tree buffers) are given to the unit that their loads, or failing that their drivers, belong to, clock-tree buffers to the tree, and spares to the spares. The sum over units must equal the table's total, or the script fails.

The sign-off table has no group column. Its groups come from the check's report: 40.14 mW sequential, 45.22 mW combinational, 11.89 mW clock and 38.61 mW in the SRAMs' estimate, so 97.25 mW in the standard cells.

By group
--------

===================  =====================  ====================  =======================
Group (mW)           Virus, sign-off (TT)   Virus, own check      Workload, own check
===================  =====================  ====================  =======================
Sequential           40.14                  40.39                 25.86
Combinational        45.22                  45.87                 24.11
Clock                11.89                  12.14                 9.80
Standard cells       97.25                  98.40                 59.78
===================  =====================  ====================  =======================

Release 3.0's targets count from the workload's 59.78 mW (at most 56.79 mW) and from the cell area without the spares of "Cells 01" (13,905 um2, at most 13,627 um2).

By unit
-------

===========================  ===============  ==========  ===========  ======
Unit (mW)                    Virus, sign-off  Virus, own  Workload     Cells
===========================  ===============  ==========  ===========  ======
Lanes, all four              75.10            75.87       43.64        77,193
Lane 0                       19.38            19.59       11.20        19,612
Lane 1                       18.64            18.83       10.87        19,277
Lane 2                       18.58            18.76       10.75        19,042
Lane 3                       18.51            18.69       10.82        19,262
Bank array and broadcast     6.98             7.11        3.18         4,961
Control                      2.90             2.90        2.79         9,137
Spares                       0.40             0.40        0.39         2,224
Clock trees                  11.87            12.12       9.78         576
Total                        97.25            98.40       59.78        94,093
===========================  ===============  ==========  ===========  ======

Two unloaded ``rebuffer`` cells on ``test_mode`` draw nothing and belong to no unit. At the workload the lanes draw 73% of the cells' power, and 22.2 of their 43.6 mW are in their flip-flops.

By master and origin
--------------------

At the workload, the scan flip-flops draw 24.2 mW: 14.52 mW in 8,718 ``SDFHx1`` of RVT (1.67 uW each), 6.76 mW in 3,424 of LVT (1.97 uW each), and 2.9 mW in the SLVT and larger ones. The tree's leaf buffers draw most of the clock group (``BUFx12f`` 3.12 mW, ``BUFx8`` 2.71 mW, ``BUFx16f`` 2.47 mW). The 8,926 cells named ``rebuffer`` draw 5.60 mW at the workload and 11.24 mW at the virus (sign-off's table), 1.54 and 3.76 mW of it in the 1,565 ``BUFx3`` of SLVT. The 4,191 ``hold`` cells draw only 0.29 mW at the workload, because most of them sit on scan links, which move only when the flip-flop before them changes.

The routed cells by origin and class are those of release 2.0 in "Cells 01", since release 2.1 added, moved and resized no cell: 92,101 logic cells without the spares in 13,905.09 um2, of them 8,926 ``rebuffer`` cells (639.11 um2, 3,105 more than release 1.2 from the post-route optimization's 25 ps margin), 4,191 ``hold`` cells (336.19 um2) and 3,065 buffers on scan paths (260.50 um2).

What this gives the recovery
----------------------------

* The flip-flops' clock pins are most of the sequential group and change only with the number and kind of flip-flops. A lower threshold costs about 18% more power for each flip-flop, so sizing for power can recover some of it.
* The repair buffers are the largest share that no requirement asks for (5.6 mW at the workload), and the post-route optimization's margin and price of area set most of them.
* The scan hold cells are area rather than power (184 um2 of the scan class, 0.3 mW).
* The clock trees draw 9.8 mW at the workload, two thirds of it in about 500 leaf buffers.

Not covered: the activity is that of a two-state simulation without cell delays, so glitch power is left out of every figure, and the SRAM power is the specification's estimate.
