Runs
====

One row for each run that decided something. Slack figures are at the slow corner (SS) in the functional mode, in ps. Placement figures use ideal clocks and the placer's wire estimates. Each run's record is the file named in the first column.

=============================================  =========  =====  ========  ====  =======================  ===  =========  ============================
Run                                            Stage      WNS    TNS (ns)  Hold  Overflow                 DRC  Cell area  Commit
=============================================  =========  =====  ========  ====  =======================  ===  =========  ============================
trial_synthesis.rst                            synthesis  +3     n/a       n/a   n/a                      n/a  11,762     RTL before c5b83a0
first placement, in place_01_lane_regions.rst  placement  -407   -152.8    -0.8  n/a                      n/a  n/a        RTL before c5b83a0
place_01_lane_regions.rst                      placement  +22.0  0         n/a   n/a                      n/a  12,740     working tree, before 5215df3
place_02_outline.rst                           placement  +18.4  0         n/a   n/a                      n/a  n/a        working tree, before 5215df3
place_03_dont_use.rst, run 03                  placement  -51.9  -0.34     n/a   n/a                      n/a  n/a        working tree, before 5215df3
place_03_dont_use.rst, run 04                  placement  -19.8  -0.19     n/a   n/a                      n/a  n/a        working tree, before 5215df3
place_05_source_pair.rst                       placement  +21.6  0         -0.4  17 (trial global route)  n/a  13,066     5215df3
=============================================  =========  =====  ========  ====  =======================  ===  =========  ============================
