IR 04: the flow's own drop figure
=================================

The final report of the layout flow (stage ``6_report``, log ``build/pnr/logs/asap7/gpm_array/base/6_report.log``) printed a static drop of 3.91% on VDD and 3.56% on VSS, above the specification's 3%, while sign-off gives 1.32% and 1.57% at the virus power on the same layout ("IR 03: the hottest area of the maps after the fix"). The stage runs the stock final-report script of OpenROAD-flow-scripts. After the extraction it calls ``analyze_power_grid -net NET`` once for each net of ``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES``, which the platform sets to ``VDD 0.63`` and ``VSS 0.0``, with no source file and no corner:

.. code-block:: text

   Net              : VDD
   Corner           : slow
   Total power      : 3.29e-01 W
   Supply voltage   : 6.30e-01 V
   Worstcase IR drop: 2.46e-02 V
   Percentage drop  : 3.91 %
   Net              : VSS
   Corner           : slow
   Total power      : 3.29e-01 W
   Worstcase IR drop: 2.24e-02 V
   Percentage drop  : 3.56 %

What the report assumes
-----------------------

The assumptions below were read from the script, from the power report and the activity of the same session, and from the resistive network that the analysis builds (``write_pg_spice``), on the routed layout of commit ``75f8290``.

=====================  ==============================================  ==============================================
Input                  Final report                                    Sign-off
=====================  ==============================================  ==============================================
Corner                 slow, as the stage names no corner              typical
Libraries              SS views of the LVT, RVT and SLVT cells         TT views of the same cells
Supply                 0.63 V                                          0.7 V
Activity               the default of 0.1 transitions a clock period   the SAIF of the virus window (16,391 cycles
                       at each input port, propagated by the tool      on the final netlist)
SRAM power             none, since the SRAM views carry no power       2.0 mW a 256x128 and 1.2 mW a 256x64 macro,
                       groups                                          37.6 mW in all
Total power            329 mW                                          133.7 mW (96.1 mW of standard cells)
Sources                every node of the net's M9 pins, 8,262 on VDD   the bump feed points of
                       and 8,100 on VSS                                ``signoff/gpm_array.power.toml``, 396 on VDD
                                                                       and 352 on VSS, each a 1.6 um square
M8 and M9              0.336 and 0.356 ohm a square                    0.401 ohm a square each
M1 to M7 and vias      the platform's values for each layer's          the same values
                       default width
=====================  ==============================================  ==============================================

The flow's power is the larger difference. With no activity read, the tool propagates the default input activity through the logic, and more than half of the 100,661 cell outputs get more than one transition a cycle (2.8 on average). That power has no relation to the virus or to the specification's load. The sources differ the other way. The grid's block pins are its M9 straps, so without a source file every node of every M9 strap is an ideal supply, which is more than any bump map gives. The M8 and M9 values came from the hook ``flow/layer_rc.tcl``, which set them only because the platform gives those layers no resistance and the analysis stops without one (PSM-0021).

Trials
------

Each factor was changed in turn on the routed layout of release 1.1, in sessions of the layout tool and of OpenROAD: the flow's power against the virus power from sign-off's ``power/instances.tsv`` with the SRAM estimates added, every M9 node as a supply against the bump feed points, the platform's M8 and M9 resistances against sign-off's 0.401 ohm a square, and the layout tool's solver against OpenROAD's. The scripts of those sessions were not kept in the project, so their figures are not given here. What they showed is given in words. OpenROAD, given sign-off's power, feed points and resistances, reproduced sign-off's drop. The flow's power, which propagates a default activity, gave about three times the drop at the virus power with the same feed points and resistances, so the power and not the grid model made the difference. The feed points and the M8 and M9 resistances each moved the drop by well under one point of the supply at the virus power, and the layout tool's solver read somewhat above OpenROAD's on the same inputs, with fewer resistors in its network.

Fix
---

The final report cannot take the virus power, because the virus activity is simulated on the netlist that this stage writes. It could take the feed points only through a second analysis in a hook after the report, because the stock script passes no source file and the flow has no setting for one. That hook needs a new setting in ``flow/route.mk``, which redoes the layout from the clock tree. Even with sign-off's feed points and resistances, the flow's power gives a drop that says nothing about the limit. The drop analysis is therefore left out of the final report. The hook ``flow/layer_rc.tcl``, which runs before the report, now also clears ``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES``. Its ``set_layer_rc`` lines for M8 and M9 stay, so that the final database keeps the resistances of the earlier releases. Sign-off's ``ir`` check remains the drop figure of the block.

The hook is the only input of ``6_report``, so the stamps redo that stage alone. The rebuild ran as ``make gds NUM_CORES=4`` in a fresh clone of ``75f8290`` with the new hook, over the build of that commit. The clone's file dates are newer than the build's, so the flow redid every stage from synthesis, and every stage's database up to the fill, the SPEF and the netlist came out byte-identical to the earlier build:

.. code-block:: text

   pnr: inputs of 6_report changed, redoing it
   IR drop analysis for power nets is skipped because PWR_NETS_VOLTAGES is undefined
   IR drop analysis for ground nets is skipped because GND_NETS_VOLTAGES is undefined
   564234e004356358a74bd1b8f226a66442e1d14198ddd31f403a49b02a39eb04  build/pnr/final.def

=====================================  ======================  ======================
Figure                                 Before                  After
=====================================  ======================  ======================
Final report drop, VDD                 3.91% (24.6 mV)         not analysed
Final report drop, VSS                 3.56% (22.4 mV)         not analysed
Drop figures in the stage's metrics    eight                   none
``final.def`` sha256                   ``564234e0...``         ``564234e0...``
``final.v`` sha256                     ``fbb6fe76...``         ``fbb6fe76...``
Sign-off drop at the virus power       1.32%, 1.57%            not rerun
=====================================  ======================  ======================

The GDS differs from the earlier one only in the creation and modification times of the library and its 282 structures. The trial rebuild above also took the ``set_layer_rc`` lines out, which left the final database without a resistance on M8 and M9; they were put back before the change was committed, and the committed hook was rebuilt in the release 1.2 build ("Release 1.2"). The final report also no longer checks that each supply's shapes are connected. Sign-off's ``grid`` check covers that.

Not checked: sign-off was not rerun, since the DEF that it reads is unchanged. The cause of the difference between the two solvers was not traced beyond their networks.
