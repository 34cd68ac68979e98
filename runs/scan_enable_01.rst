Scan enable 01: scan_en timed in capture
========================================

The specification gives every port 3 ns of the 10 ns ``scan_clk`` period outside in shift and capture, ``scan_en`` included. No signed mode timed ``scan_en``, because ``func`` and ``capture`` held it at 0 and ``shift`` at 1 by case analysis, and a port held at a constant launches no path. The flow constraints cut its setup with the reason that shift timed it, which was not so. The only timing that ``scan_en`` had was the layout's hold repair against the functional clock. In a stuck-at test it does switch: it falls after the last shift cycle and must reach the SE pin of every one of the 13,989 scan flip-flops, through the scan-enable tree, before the capture edge, and it rises after that edge and must not reach an SE pin inside its hold window. ``test_mode`` is held in every mode too, but the interface makes it static, changed only while both clocks are low.

Change
------

* ``constraints/gpm_array_capture.sdc`` no longer holds ``scan_en``, so capture times it as data with the 3 ns that every port has. The kit's scan flip-flop checks hold on its scan input and setup on its data input whatever the scan enable holds, so capture times no other new path.
* The constraints of every mode say that ``test_mode`` is static and timed in no mode. The flow constraints' reason for cutting the setup of ``scan_en`` in the layout's repair now names capture.
* ``flow/port_timing.tcl`` writes the worst setup and hold of every port in ``func`` (with the drivers of the constraints) and, in sessions of their own, under the shift and capture constraints at each corner, and the slack and the earliest and latest arrival of ``scan_en`` at every SE pin. ``flow/port_modes.py`` fails on a port that has no setup or no hold path in any signed mode at a corner, or on an SE pin that a mode times ``scan_en`` to only in part. ``test_mode`` and the inputs that the interface defines as ignored are listed with their reasons.

The check on the earlier constraints
------------------------------------

The new port timing and summary, with their make rule, were copied into a clone of ``89dd339`` and ran there on release 3.1's routed layout with the earlier constraints, and failed:

.. code-block:: text

   Port timing: NONE slow capture, scan_en setup, no timed path to any of 13989 SE pins
   Port timing: NONE slow capture, scan_en hold, no timed path to any of 13989 SE pins
   Port modes: FAIL, slow scan_en has no timed setup or hold path in any signed mode
   Port modes: NONE slow test_mode setup and hold, static, changed only while both clocks are low (the interface document, Test mode)
   Port modes: slow scan_en setup in no mode, hold in no mode
   Port modes: FAIL, typical scan_en has no timed setup or hold path in any signed mode
   Port modes: FAIL, fast scan_en has no timed setup or hold path in any signed mode
   Port modes: FAIL, 3 checks missed
   port-timing: FAIL

Every other port had a setup and a hold path in some mode at every corner. With the new constraints copied in as well, the layout was built again (the same DEF) and the summary passed, and sign-off's timing groups (``--only timing``) passed on it.

Layout
------

The layout's post-route repair reads the shift and capture constraints, so every release's stage from there on ran again. The repair printed the figures that it printed before, and every released routed DEF came out unchanged: ``make releases`` on a clean clone of ``2b3db37`` with an empty ``HOME`` rebuilt releases 1.1, 1.2, 2.0, 2.1 and 3.0 byte for byte, with release 2.1's spare check, net comparison and paths and release 3.0's spare check (21.7 minutes). Release 3.1's routed DEF keeps its sha256 (``b28bc734...905d``). No ECO was needed.

Hand-off views
--------------

The views that ``make views`` wrote in a clone of ``89dd339`` were compared with those of the sign-off run below. Every view is byte-identical except the constraints of capture at SS, TT and FF, which lose one line each:

.. code-block:: text

   < set_case_analysis 0 [get_ports {scan_en}]

The GDS also differs, in its records of the library's and the structures' dates alone (12,353,449 other records identical). The timing models, the other constraints, the netlists, the DEF, the SPEF and the abstract are unchanged.

Scan enable at the SE pins
--------------------------

From the port timing of the sign-off run below. The arrival counts from the port to the SE pins, and the slack includes the 3 ns outside, the 21 ps and 8 ps of uncertainty and the derates of every mode:

=======  ===========  ==========  =====================  =====================  ============
Corner   Setup slack  Hold slack  Arrival, latest paths  Arrival, hold paths    SE pins
=======  ===========  ==========  =====================  =====================  ============
SS       5955.6 ps    224.8 ps    353.7 to 857.5 ps      287.5 to 689.0 ps      13,989 of 13,989
TT       6302.5 ps    161.3 ps    227.8 to 565.4 ps      198.1 to 472.3 ps      13,989 of 13,989
FF       6485.2 ps    107.4 ps    163.6 to 405.0 ps      142.4 to 346.7 ps      13,989 of 13,989
=======  ===========  ==========  =====================  =====================  ============

Before the change no mode had a path from ``scan_en`` at any corner. The tree spreads its arrival over about 500 ps at SS, which the 10 ns period absorbs many times over.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ``2b3db37``, with an empty build folder and an empty ``HOME``, gave ``SIGNOFF PASS`` (30 passed, and antenna, levels, faults and record not applicable) in 103.7 minutes, beside ``make releases`` and ``.ci/run`` in clones of their own. Release 3.0's routed DEF was checked by sha256 first, and ``frozen`` passed 18 of 18 items. Every own check, proof and control of the run passed, the port timing with the summary above among them.

.. code-block:: text

   setup/capture/SS | 5.9925 ns (at least 0), scan_en to u_buffers.src_samples_q[41]$_SDFF_PP0_/SE
   setup/capture/TT | 6.3254 ns (at least 0), scan_en to u_buffers.src_samples_q[41]$_SDFF_PP0_/SE
   setup/capture/FF | 6.4999 ns (at least 0), scan_en to u_buffers.src_samples_q[41]$_SDFF_PP0_/SE
   hold/capture/FF | 0.006933 ns (at least 0), g_lane[2].u_lane/group_sum[0][0]$_DFF_P_/QN to g_lane[2].u_lane/group_sum[1][1]$_DFF
   SIGNOFF PASS gpm_array: 30 passed; not applicable: antenna, levels, faults, record

The worst setup in capture is now a path from ``scan_en`` at every corner. Sign-off extracts its own parasitics, so its figure differs from the port timing's by up to 37 ps at 6 ns of slack. Figures that moved, against the release run of release 3.1 (``runs/signoff.csv``, which the record renewed):

===========================  =================  =================  ================================================
Figure                       Release 3.1 run    This run           Cause
===========================  =================  =================  ================================================
Worst setup in capture, SS   6132.2 ps          5992.5 ps          ``scan_en`` to the SE pins, timed now
Exceptions                   11                 10                 the case analysis on ``scan_en`` in capture
Timed endpoints              90,322             104,311            the 13,989 SE pins in capture
===========================  =================  =================  ================================================

Everything else is as in the release run of release 3.1: setup +23.1 ps in ``func`` at SS, hold +6.9 ps at FF in every mode, hold +17.9 ps at SS in shift and capture, the port timing against the neighbours (+24.1 ps setup at SS and +26.9 ps hold at FF, +27.2 ps and +12.3 ps from ideal pins), the window allowance (62.9 ps of lead and 56.9 ps of lag with driven clock pins, 68.2 ps and 54.6 ps from ideal pins, at FF, and at least 43.4 ps of setup at SS inside the published window), every flat-timing line, mutants 27 of 30 and 20 of 20, IR drop 1.051% on VDD and 1.011% on VSS at 133.6 mW, and the DRC draw of 134 of 667 windows without a violation. ``.ci/run`` on a clean clone of ``2b3db37`` passed in 22.4 minutes and gave the same routed DEF.

Not checked, and noticed
------------------------

* The flow's post-route repair reads the capture constraints into a mode of their own, but the timer reports that this mode has no scene and is not timed, and the hold figure that the step prints for capture is that of shift's first scene. The capture step of that repair has therefore never timed capture in any release, and its figure (6.9 ps) is shift's. Sign-off times capture in its own session at each corner and finds the same worst hold (6.9 ps at FF), so no released layout misses hold in capture. The repair step was left as it is, because the released layouts are built with it, and its comment now says what it does. ``make releases`` and ``make final`` on a clean clone of ``9443ab9``, which changes that comment, rebuilt every released DEF byte for byte and release 3.1's with its sha256.
* No test patterns were generated, so the scan enable's timing is not exercised on patterns.
