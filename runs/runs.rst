Runs
====

One row for each run that decided something. Slack figures are at the slow corner (SS) in the functional mode, in ps. Placement figures use ideal clocks and the placer's wire estimates. Each run's record is the file named in the first column.

===  =====  ===  ========  ====  ========  ===  =========  ======
Run  Stage  WNS  TNS (ns)  Hold  Overflow  DRC  Cell area  Commit
===  =====  ===  ========  ====  ========  ===  =========  ======
===  =====  ===  ========  ====  ========  ===  =========  ======
