IR 02: the drop without the edge pads
=====================================

The signed-off IR figures (1.31% on VDD and 1.59% on VSS at the virus power, sign-off run 05) count the bumps whose 16 um pads reach over the die's edge: the VDD column at x = 275 um and row at y = 225 um, and the VSS column at x = 0 and row at y = 0. Those pads are shared with the neighbouring blocks, and only the chip's bump map can place them. This run gives the drop that holds if the chip places none of them.

``flow/inner_bumps.py`` wrote a scratch copy of the sign-off configuration whose feed points leave out every bump whose pad is not wholly inside the die, ten of each net:

.. code-block:: text

   inner_bumps: die 0 0 282.852 226.26 um
   inner_bumps: VDD keeps 300 points, leaves out the bumps at (25, 225), (75, 225), (125, 225), (175, 225), (225, 225), (275, 25), (275, 75), (275, 125), (275, 175), (275, 225)
   inner_bumps: VSS keeps 300 points, leaves out the bumps at (0, 0), (0, 50), (0, 100), (0, 150), (0, 200), (50, 0), (100, 0), (150, 0), (200, 0), (250, 0)

The sign-off command's power and IR checks then ran on it, with an output folder of their own, on the routed layout built from commit ``6b7bb58`` (the scripts and RTL of the signed-off layout). The first run took the power virus as it stood; the second ran from a copy of the tree with the virus that flips every sample on every row (commit ``2931aa3``), which is now the project's. The scratch folders, which lay outside the repository, are given relative to it:

.. code-block:: text

   python3 flow/inner_bumps.py --out build/inner_bumps/cfg
   signoff run build/inner_bumps/cfg/gpm_array.toml --only power,ir --out build/inner_bumps/run

   PASS  power        4 of 4 items passed, 345 s
   PASS  ir           2 of 2 items passed, 560 s
           note: static, with ideal supplies: VDD at the 300 points of power.sources; VSS at the 300 points of power.sources
   figures: power_mw=133.71
   VDD  Worstcase IR drop: 1.59e-02 V  Percentage drop  : 2.27 %
   VSS  Worstcase IR drop: 1.24e-02 V  Percentage drop  : 1.78 %

================================================  ======  ======  ==========
Feed points and virus                             VDD     VSS     Power (mW)
================================================  ======  ======  ==========
With the edge pads, earlier virus (run 05)        1.31%   1.59%   130.77
Without the edge pads, earlier virus              2.26%   1.80%   130.77
Without the edge pads, virus flipping each row    2.27%   1.78%   133.71
Limit at virus power                              2.5%    2.5%    n/a
================================================  ======  ======  ==========

Both rails stay under 2.5% without the edge pads, so the block does not need them. The worst point of both rails moves to the south-east corner over lane 3 (a clock buffer of lane 3 at x = 263.7 um, y = 24.6 um), about 39 um from the nearest VDD bump at (225, 25) once the east column is gone. VDD loses more than VSS because its east column stands over the lanes, where most of the standard-cell power is drawn, while the VSS column at x = 0 stands beside the bank array. The margin left on VDD is 0.23% of the supply, so a chip that cannot place the edge pads must also keep its bump pitch and pad size as the specification states.

Not checked: a pad that covers only part of the straps under it (a narrower pad than 16 um), and the neighbours' own drop, which adds to this block's where the two share bumps.
