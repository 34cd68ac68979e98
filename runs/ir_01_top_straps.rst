IR 01: denser top straps and the edge pads
==========================================

The third full sign-off run left the static drop at the virus power at 3.65% on VDD and 2.79% on VSS, against 2.5%. The drop grew towards the east edge over lanes 2 and 3 (``doc/images/ir_before_vdd.png``). The floorplan's bump script had kept only the pads that lay wholly over the core, so the VDD column at x = 275 um and the row at y = 225 um were missing, and the east edge was 57 um from the nearest VDD bump. Each bump fed only the M9 strap under its centre, and the M8 and M9 straps stood every 10 um a net, so the top layers carried each bump's current sideways over 32% of their area.

Trials on the routed layout of commit ``1053510`` located the drop. They ran OpenROAD's ``analyze_power_grid`` on the routed database with the instance powers and layer resistances of the third run, from a script kept outside the project, so their figures are not reproducible from the repository and differ slightly from sign-off's, which places its feed boxes differently. Setting the resistance of a group of layers near zero in turn shows where the drop is.

=========================================================  ======  ======
Trial on the layout of route run 07                        VDD     VSS
=========================================================  ======  ======
First feed points                                          3.48%   2.54%
Edge pads added                                            1.72%   2.15%
Edge pads, M7 to M9, V7 and V8 near zero                   0.92%   1.07%
Edge pads, M8, M9 and V8 near zero                         n/a     1.12%
Edge pads, M7, V6 and V7 near zero                         n/a     1.96%
Edge pads, M3 to M6 and V2 to V6 near zero                 0.75%   n/a
Edge pads, M1, M2 and V1 near zero                         1.11%   n/a
Edge pads, M8 and M9 at 0.556 of their resistance          n/a     1.76%
=========================================================  ======  ======

With the edge pads, M8 and M9 held about half of the VSS drop and M7 little of it. M8 and M9 carry power only, so making them denser costs no routing, while local M7 straps over the lanes would take tracks from the broadcast and the lanes' own nets.

The fix (commit ``9c765c0``):

* M8 and M9 straps of 1.6 um every 50/9 um a net, the other net halfway between. That is the tightest pitch at which 50 um stays a whole number of pitches and 25 um an odd number of half pitches, so that both bump arrays stay centred on straps of their own net, and it keeps the 1 um spacing that wide metal needs. The straps were also centred on the bumps; they had stood 0.8 um off.
* Each bump feeds every strap of its net under its 16 um pad (three), at five points 3 um apart on each.
* A pad that reaches over the core's edge feeds the straps under its part inside the core: the VDD column at x = 275 um and row at y = 225 um, and the VSS column at x = 0 and row at y = 0. There are now 30 bumps of each net, with 396 VDD and 352 VSS feed points.

``signoff run --only power,ir`` on the new layout, built from the same scripts in a scratch folder:

.. code-block:: text

   PASS  power        4 of 4 items passed, 336 s
   PASS  ir           2 of 2 items passed, 571 s
           note: static, with ideal supplies: VDD at the 396 points of power.sources; VSS at the 352 points of power.sources
   figures: power_mw=130.77
   VDD  Worstcase IR drop: 9.16e-03 V  Percentage drop  : 1.31 %
   VSS  Worstcase IR drop: 1.11e-02 V  Percentage drop  : 1.58 %

==============================  ================  ================
Figure                          Third full run    After the fix
==============================  ================  ================
Static drop, VDD                3.65% (25.6 mV)   1.31% (9.2 mV)
Static drop, VSS                2.79% (19.5 mV)   1.58% (11.1 mV)
Power at the virus              130.7 mW          130.8 mW
Routed setup WNS at SS          +17.4 ps          +16.7 ps
Routed hold WNS at FF           +6.9 ps           +6.1 ps
Router violations               0                 0
==============================  ================  ================

The slack figures are the ECO stage's own. Placement and routing were not changed, and the grid's new vias land only on the power straps. The worst drop is now about 1.6% on VSS, so 1.2 times the virus power gives about 1.9% against the requirement's 3%. The drop of the chip's bump and package network is not in this figure, and the pads at the block's edges are shared with the neighbouring blocks, whose current they also carry.
