Runs
====

One row for each run that decided something. Slack figures are at the slow corner (SS) in the functional mode, in ps. Placement figures use ideal clocks and the placer's wire estimates; hold after routing is at the fast corner (FF). Design area after routing counts cells, taps and macros. Each run's record is the file named in the first column.

=============================================  ==============  =====  ========  ====  =======================  ===  ==============  ============================
Run                                            Stage           WNS    TNS (ns)  Hold  Overflow                 DRC  Cell area       Commit
=============================================  ==============  =====  ========  ====  =======================  ===  ==============  ============================
trial_synthesis.rst                            synthesis       +3     n/a       n/a   n/a                      n/a  11,762          RTL before c5b83a0
first placement, in place_01_lane_regions.rst  placement       -407   -152.8    -0.8  n/a                      n/a  n/a             RTL before c5b83a0
place_01_lane_regions.rst                      placement       +22.0  0         n/a   n/a                      n/a  12,740          working tree, before 5215df3
place_02_outline.rst                           placement       +18.4  0         n/a   n/a                      n/a  n/a             working tree, before 5215df3
place_03_dont_use.rst, run 03                  placement       -51.9  -0.34     n/a   n/a                      n/a  n/a             working tree, before 5215df3
place_03_dont_use.rst, run 04                  placement       -19.8  -0.19     n/a   n/a                      n/a  n/a             working tree, before 5215df3
place_05_source_pair.rst                       placement       +21.6  0         -0.4  17 (trial global route)  n/a  13,066          5215df3
route_02_global_route.rst                      global route    +8.7   0         +6.2  0                        n/a  n/a             working tree, before 86ba5cc
route_03_detailed_route.rst                    detailed route  +10.6  0         +5.8  0                        5    n/a             working tree, before 86ba5cc
route_04_eco.rst                               ECO and GDS     +10.4  0         +7.4  0                        5    38,836 (die)    working tree, before 86ba5cc
route_05_clearance.rst                         ECO and GDS     +3.4   0         +7.2  0                        0    38,969 (die)    86ba5cc
route_06_port_buffers.rst                      ECO and GDS     -54.5  n/a       +8.8  0                        0    n/a             49f16f2
signoff_01_first_full_runs.rst, run 01         full sign-off   +10.8  0         +7.2  0                        0    13,549 (cells)  86ba5cc
signoff_01_first_full_runs.rst, run 02         full sign-off   -54.0  -3.824    +8.8  0                        0    13,483 (cells)  49f16f2
route_07_result_port.rst                       ECO and GDS     +17.4  0         +6.9  0                        0    n/a             1053510
signoff_02_pass.rst, run 03                    full sign-off   +17.1  0         +6.8  0                        0    13,583 (cells)  1053510
virus_ratio_01.rst                             virus ratio     n/a    n/a       n/a   n/a                      n/a  n/a             2d5077e
ir_01_top_straps.rst                           IR drop         +16.7  0         +6.1  0                        0    n/a             working tree, before 9c765c0
signoff_02_pass.rst, run 05                    full sign-off   +19.3  0         +6.9  0                        0    13,565 (cells)  bfea2d5
port_timing_01.rst                             port timing     +19.3  0         +6.9  n/a                      n/a  n/a             6b7bb58
ir_02_without_edge_pads.rst                    IR drop         n/a    n/a       n/a   n/a                      n/a  n/a             6b7bb58
paths_01_worst_by_class.rst                    path classes    +13.8  0         +6.9  n/a                      n/a  n/a             db10627
views_01_liberty_check.rst                     timing models   n/a    n/a       n/a   n/a                      n/a  n/a             db10627
drc_01_seeds.rst                               DRC draws       n/a    n/a       n/a   n/a                      0    n/a             6b7bb58
virus_02_flip_each_row.rst                     virus activity  n/a    n/a       n/a   n/a                      n/a  n/a             2931aa3
signoff_03_closure.rst, run 06                 full sign-off   +19.3  0         +6.9  0                        0    13,565 (cells)  6e2dc97
ir_03_hot_area.rst                             IR drop         n/a    n/a       n/a   n/a                      n/a  n/a             6e2dc97
release_1_0.rst                                full sign-off   +19.3  0         +6.9  0                        0    13,565 (cells)  679b66d
capture_01.rst                                 capture timing  +19.3  0         +6.9  n/a                      0    n/a             8dde715
flat_timing_01.rst                             flat timing     +16.5  0         +1.6  n/a                      n/a  n/a             91423ff
release_1_1.rst                                full sign-off   +19.3  0         +6.9  0                        0    13,565 (cells)  e197461
flat_timing_02.rst                             flat timing     +16.5  0         +1.6  n/a                      n/a  n/a             working tree on 75f8290
ir_04_flow_report.rst                          final report    n/a    n/a       n/a   n/a                      n/a  n/a             working tree on 75f8290
eco_01.rst                                     functional ECO  +13.4  0         +6.9  n/a                      0    n/a             48a6515
release_1_2.rst                                full sign-off   +18.7  0         +6.8  0                        0    13,618 (cells)  48a6515
route_08_spare_layout.rst, trial 1             ECO and GDS     +19.0  0         n/a   0                        0    n/a             working tree, before 27d35b3
route_08_spare_layout.rst, trial 13            ECO and GDS     +13.1  0         +6.9  0                        0    n/a             working tree, before 27d35b3
route_08_spare_layout.rst, trial 18            ECO and GDS     +22.0  0         +7.1  0                        0    14,158 (cells)  working tree, before 27d35b3
release_2_0.rst                                full sign-off   +26.9  0         +6.9  0                        0    14,158 (cells)  5218193
spares_01.rst                                  spare cells     +22.0  0         +7.1  n/a                      n/a  252 (spares)    5218193, reports of b089a37
cells_01_buffers_by_class.rst                  cell classes    n/a    n/a       n/a   n/a                      n/a  n/a             48b57ad
ir_05_release_2_0_hot_spots.rst                IR drop         n/a    n/a       n/a   n/a                      n/a  n/a             48b57ad
metal_eco_01.rst                               metal ECO       +22.0  0         +7.1  n/a                      0    14,158 (cells)  b85d562
release_2_1.rst                                full sign-off   +26.9  0         +6.9  0                        0    14,158 (cells)  b85d562
power_01_release_2_1_base.rst                  power base      n/a    n/a       n/a   n/a                      n/a  13,905 (logic)  001a661
power_02_repair_margins.rst, t4                ECO and GDS     +28.9  0         +8.3  0                        0    13,891 (logic)  working tree, before e2d9980
power_02_repair_margins.rst, t5                ECO and GDS     +4.5   0         +5.3  0                        0    13,695 (logic)  working tree, before e2d9980
power_03_scan_order_and_leaves.rst, t6         ECO and GDS     +17.9  0         +6.9  0                        0    13,556 (logic)  working tree, before e2d9980
power_03_scan_order_and_leaves.rst, t7         ECO and GDS     +30.4  0         +7.1  0                        0    13,751 (logic)  working tree, before e2d9980
power_04_clock_gates.rst, t8                   ECO and GDS     +7.4   0         +7.1  0                        0    13,460 (logic)  working tree, before e2d9980
power_04_clock_gates.rst, t10                  ECO and GDS     +5.3   0         +6.9  0                        0    13,762 (logic)  working tree, before 70e3568
release_3_0.rst                                full sign-off   +23.1  0         +6.9  0                        0    13,823 (cells)  5040d5d
flat_timing_03.rst                             flat timing     +18.0  0         +6.0  n/a                      n/a  n/a             7c984a4
power_05_flip_flops_and_result_hold.rst        power trace     n/a    n/a       n/a   n/a                      n/a  n/a             7c984a4
metal_eco_02.rst                               metal ECO       +17.9  0         +6.9  n/a                      0    13,823 (cells)  5b8167e
release_3_1.rst                                full sign-off   +23.1  0         +6.9  0                        0    13,823 (cells)  a62a7f1
scan_enable_01.rst                             full sign-off   +23.1  0         +6.9  0                        0    13,823 (cells)  2b3db37
=============================================  ==============  =====  ========  ====  =======================  ===  ==============  ============================

Flow changes after a release
----------------------------

A change to a script, setting or constraint that a released layout is built from lands after that release's run. Each such change is listed here with the run that showed the released routed DEFs unchanged: release 1.1's start DEF (``eco/start_def.sha256``), release 1.2's (``eco/release_1_2_def.sha256``), release 2.0's (``eco/release_2_0_def.sha256``), release 2.1's (``eco/release_2_1_def.sha256``) and release 3.0's (``eco/release_3_0_def.sha256``), which the build checks byte for byte.

=======  ============================================================  ==============================================================================
Commit   Change                                                        Run that showed the released DEFs unchanged
=======  ============================================================  ==============================================================================
48b57ad  ``flow/eco.tcl``: one procedure each for recording routed     ``make release-1-2`` and ``make final`` in the working build at ``48b57ad``
         nets and locking placed cells                                 (1.1, 1.2, 2.0), the rebuild of release 2.0 from a clean checkout of
                                                                       ``48b57ad`` (design review, H5), and the release run of release 2.1
80ea8d8  ``tools/synth.mk``: releases 1.1, 1.2 and 2.0 built from a    ``make final`` and ``make release-1-2`` in the working build at ``523434f``
         copy of release 2.0's RTL, made by reversing release 2.1's    (1.1, 1.2, 2.0), and the release run of release 2.1
         patch
523434f  ``flow/eco.tcl``: each test mode made the timed one with      ``make final`` and ``make release-1-2`` in the working build at ``523434f``
         ``set_mode``                                                  (1.1, 1.2, 2.0), and the release run of release 2.1
9dfcea1  ``flow/metal_eco_map.py``: one pass of the DEF for the        ``make final`` in the working build at ``9dfcea1``: the same edits and map,
         candidates' wiring; ``flow/metal_eco.tcl``: no branched-net   and release 2.1's DEF sha256 (2.1); releases 1.1 to 2.0 do not read these
         list                                                          scripts
e2d9980  ``flow/eco.tcl`` and the settings files: the post-route       ``make releases`` in the working build on the scripts of ``e2d9980`` (1.1,
         repair stage renamed the post-route optimization in           1.2, 2.0, 2.1), and ``make releases`` in the release run of release 3.0,
         comments and messages; new steps of release 3.0 behind        from a clean checkout of ``5040d5d``
         settings that only its variant makes (``flow/pdn.tcl``,
         ``flow/spares.tcl``, ``flow/place_repair.tcl``,
         ``flow/clock_tree.tcl``, ``flow/eco.tcl``)
70e3568  ``flow/scan_swap.tcl``: clock gates of synthesis opened by    ``make releases`` in the release run of release 3.0, from a clean
         ``scan_en``, behind a setting that no released layout makes   checkout of ``5040d5d``
d69716b  ``tools/pnr.mk``: one make function copies and checks each    ``make start``, ``make release-1-2``, ``make release-2-0`` and
         release's routed DEF                                          ``make release-2-1`` in the working build at ``d69716b`` (1.1 to 2.1)
cd84f98  ``tools/pnr.mk`` and ``tools/synth.mk``: the metal ECO's      ``make release-2-1`` in the working build at ``cd84f98``: release 2.0's
         rules as one make function of the start release; release      layout rebuilt, the same map and edits, and release 2.1's DEF sha256;
         2.1's RTL made from the 3.1 patch; ``flow/metal_eco_map.py``  ``make final`` there gave release 3.0's DEF sha256, and ``synth-new``
         with new registers, buffered inputs and hold chains           the same netlist (e2b8529d); the release run of release 3.1
354236c  ``flow/scan_nets.tcl``: one port-net lookup and pruning loop  ``make final`` and ``make releases`` in an empty build folder of a clone
         for the stitch and the scan order; ``flow/spares.tcl``: one   of ``7c984a4`` with these scripts (1.1, 1.2, 2.0, 2.1, 3.0), and the
         clearance test; ``flow/eco.tcl``: a timing report in place    release run of release 3.1
         of the second extraction
df98854  ``constraints/gpm_array_capture.sdc``: ``scan_en`` left       ``make releases`` on a clean clone of ``2b3db37`` (1.1, 1.2, 2.0, 2.1, 3.0),
         free; the other modes' and the flow's constraints: comments   and the sign-off run of ``2b3db37`` (3.0, and 3.1's sha256)
         only
9443ab9  ``flow/eco.tcl``: the comment on the test-mode hold step      ``make releases`` and ``make final`` on a clean clone of ``9443ab9`` (1.1,
                                                                       1.2, 2.0, 2.1, 3.0, and 3.1's sha256)
=======  ============================================================  ==============================================================================

The other flow commits after release 2.0's run add the metal ECO's own scripts and targets, which no released layout reads. The commits after release 2.1's run change no script that its layout reads but the one listed.
