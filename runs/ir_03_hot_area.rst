IR 03: the hottest area of the maps after the fix
=================================================

Sign-off run 06 (clean checkout of commit ``6e2dc97``, with the virus that flips every sample on every row) gives a static drop of 1.32% on VDD (9.26 mV) and 1.57% on VSS (10.97 mV) at the virus power of 133.7 mW. ``doc/images/ir_after_vdd.png`` and ``ir_after_vss.png`` show it on the same 25 mV scale as the maps of the first grid. ``flow/ir_hotspot.py`` reads the sign-off command's voltage at every cell's supply pin, finds the 20 um area with the highest mean drop, and names the registers that stand in it, which keep their RTL names:

.. code-block:: text

   python3 flow/ir_hotspot.py build/signoff/gpm_array/ir/VDD.voltage.csv --supply 0.7
   ir_hotspot: 210693 pins, worst drop 9.26 mV at clkbuf_3_6__f_g_lane_3__u_lane__02755_ (263.7, 24.6)
   ir_hotspot: hottest 20 um area at x 190.0 to 210.0, y 90.0 to 110.0 um, mean drop 5.24 mV, 3203 pins
   ir_hotspot: 47 registers of g_lane[1].u_lane butterfly
   ir_hotspot: 39 registers of g_lane[1].u_lane predicted
   ir_hotspot: 38 registers of g_lane[1].u_lane blend_carry
   ir_hotspot: 37 registers of g_lane[1].u_lane blend_sum
   ir_hotspot: 35 registers of g_lane[1].u_lane input_a

   python3 flow/ir_hotspot.py build/signoff/gpm_array/ir/VSS.voltage.csv --supply 0
   ir_hotspot: 210693 pins, worst drop 10.97 mV at clkbuf_3_6__f_g_lane_3__u_lane__02755_ (263.7, 24.3)
   ir_hotspot: hottest 20 um area at x 250.0 to 270.0, y 20.0 to 40.0 um, mean drop 5.34 mV, 1291 pins
   ir_hotspot: 60 registers of g_lane[3].u_lane accumulator
   ir_hotspot: 13 registers of g_lane[3].u_lane quad_sum

Both rails drop most over the lanes, not over the bank array. On VSS the hottest area is the south-east corner over lane 3's column transform, whose 64 accumulators are the Hadamard columns of the specification's stage 6. On VDD the hottest area lies over lane 1's first stages (the blend, the residual butterflies and the input registers), just east of the broadcast. The worst single point of both rails is one of lane 3's gated-clock buffers in the south-east corner, which switches twice every cycle of the virus.

Two things limit it. The hottest VDD area is centred at (200, 100) um, midway between four VDD bumps 35 um away, so its mean drop is the straps' resistance over the longest distance from a bump, under the lanes' current. The worst point, by contrast, stands 11 um from the VDD bump at (275, 25) and 28 um from the VSS bump at (250, 0), whose pad reaches over the edge. There the drop is local: a large clock buffer that switches twice a cycle, in a corner where the M1 to M7 grid is shared with the densest lane cells. The lanes draw most of the standard-cell power, while the bank array is mostly SRAM at its estimated 2.0 mW a macro. Without the edge pads the same corner rises to 2.27% on VDD ("IR 02").

The requirement's known risk names the Hadamard columns as the hottest area. On VSS it holds; on VDD the front stages of lane 1 draw slightly more, since every sample bit flips on every row and the blend and residual stages switch with them. Either way the drop stays under half of the 2.5% limit with the edge pads, so no straps or vias were added over the lanes, where they would take tracks from the broadcast and the transpose.

Not checked: the dynamic drop of the gated clocks' edges (sign-off's analysis is static), and the drop of the package and bumps above M9.
