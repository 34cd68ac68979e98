DRC 01: three more draws of the DRC windows
===========================================

The kit has no sign-off DRC deck, so the sign-off command runs the flow's KLayout deck on a sample of the die's 10 um windows: 134 of 667, a fifth. Sign-off run 05 judged one draw. This run adds three more, each with a seed of its own and an output folder of its own, on the routed layout built from commit ``6b7bb58`` (the scripts and RTL of the signed-off layout). The draw with the default seed ran once more on the same layout for comparison. The output folders, which lay in a cache folder outside the repository, are given relative to it:

.. code-block:: text

   signoff run signoff/gpm_array.toml --only drc --out build/drc_draws/default
   signoff run signoff/gpm_array.toml --only drc --seed 11 --out build/drc_draws/seed11
   signoff run signoff/gpm_array.toml --only drc --seed 12 --out build/drc_draws/seed12
   signoff run signoff/gpm_array.toml --only drc --seed 13 --out build/drc_draws/seed13

=======  =======  =====  ==========  ============  ===========
Seed     Windows  Rules  Violations  Stock marks   Time (s)
=======  =======  =====  ==========  ============  ===========
default  134      258    0           121,518       927
11       134      258    0           120,859       607
12       134      258    0           122,461       670
13       134      258    0           120,782       895
=======  =======  =====  ==========  ============  ===========

Every draw passed with no violation. The stock marks are markers of the 15 rules that the kit's stock blocks break too, which the command counts and does not judge. Their number follows the cells that the windows happen to cover. Each run also found every wire, via and pin of the database in the GDS, and no cell that differs between the GDS and the database:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 607 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 134 of the die's 667 windows; --seed draws others
           note: 120859 markers lie in 15 rules that stock blocks break too, and are not judged

No violation was found, so nothing was fixed. The four draws overlap, and which windows they share was not worked out, so they cover at most 536 of the 667 windows. The SRAMs stay black boxes, taken as their LEF pins, because the kit has no SRAM layout.
