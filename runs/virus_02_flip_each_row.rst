Virus 02: the virus's properties from its activity
==================================================

The requirement states what the power virus must do: stay under 20,000 cycles, keep every lane busy, flip the full-swing samples on each row, and write the next masks while the current ones are read. Until now only the length and the power ratio were measured. ``tests/power/virus_activity.py`` (``make virus-activity``, part of ``make signoff``) now reads the SAIF of the virus window on the final netlist, which the virus-ratio step traces, and fails where one property does not hold:

* length: the window and the whole run under 20,000 cycles;
* every lane busy: each lane's ``lane_active``, its clock-gate enable and the rows high for all but 26 cycles of the window (the 13-cycle lane latency at each end), and the gated clock toggling twice a cycle over that time;
* samples flipping: every bit of each lane's ``input_a``, ``input_b`` and ``input_source`` registers toggling at least once a row, less the first row of each pass, which follows the previous pass;
* next masks written during reads: each lane writing the masks of every pass but the first (R/2 words a pass), each macro holding and serving at least one whole mask, and at least that many writes falling in cycles in which the lane reads its current mask (a bound from the SAIF's totals).

A net that the script expects and cannot find in the netlist or the SAIF is a failure.

First run: the samples did not flip on every row
------------------------------------------------

On the layout built from commit ``db10627``, the virus passed every property but the samples:

.. code-block:: text

   virus_activity: FAIL virus (b) lane 0: 304 of 304 sample bits toggle fewer than 16352 times, least 11651 at input_source[59]

The virus content drew a fresh value for each pair of rows and sent the value and then its complement. Every bit changed within a pair but only half the bits between pairs, 0.75 toggles a row (least 11,651, mean 12,256, against 16,352). The bench now keeps one value for each sample position through the CU and alternates it with its complement on every row (commit ``2931aa3``). The design and the rest of the virus are unchanged.

After the fix
-------------

``make signoff`` from a clean checkout of commit ``6e2dc97``:

.. code-block:: text

   virus_activity: virus: window 737.715 to 12358.934 ns, 16391 cycles of 709 ps, clk toggles 32783
   virus_activity: virus: 16384 rows in 32 passes at the lanes
   virus_activity: virus: (length) run of 17519 cycles, window 16391 cycles, limit 20000
   virus_activity: virus: (a) lane 0: active 16387, clock gate open 16386 of 16391 cycles, gated clock 32771 toggles against 32783 of the clock, least 16365 cycles
   virus_activity: virus: (b) lane 0: 304 sample bits, toggles least 16353 (input_a[105]), mean 16374, 1.001 of the 16352 needed, 0 short
   virus_activity: virus: (c) lane 0: mask 0 written 4096 words and read 8192 rows, mask 1 written 3844 and read 8192, 7940 words written (least 7936), at least 7933 during reads (least 7910)
   virus_activity: virus: PASS

=====  ==============================  =====================  ======================  ============================
Lane   Active / gate open (of 16,391)  Gated clock toggles    Sample toggles, least   Writes during reads, at least
=====  ==============================  =====================  ======================  ============================
0      16,387 / 16,386                 32,771                 16,353                  7,933
1      16,387 / 16,386                 32,771                 16,353                  7,929
2      16,387 / 16,386                 32,771                 16,353                  7,929
3      16,387 / 16,386                 32,771                 16,353                  7,929
=====  ==============================  =====================  ======================  ============================

The virus's standard-cell power rises with it, and the ratio to the sustained workload with it:

.. code-block:: text

   virus_ratio: virus: standard cells 96.04 mW (sequential 39.91, combinational 44.35, clock 11.78), 332180 pins annotated, 0 without activity
   virus_ratio: workload: standard cells 57.98 mW (sequential 25.30, combinational 23.31, clock 9.37), 332180 pins annotated, 0 without activity
   virus_ratio: ratio 1.656, limit 1.3

Seen to fail
------------

On the sustained workload's window (``make virus-activity VIRUS_WINDOW=workload``) every property fails, as it must:

.. code-block:: text

   FAIL workload length: the run takes 22615 cycles, not under 20000
   FAIL workload (a) lane 0 clock gate open 8194 cycles, fewer than 11244
   FAIL workload (b) lane 0: 304 of 304 sample bits toggle fewer than 8176 times, least 481 at input_source[19]
   FAIL workload (c) lane 0: at least 1274 mask writes during reads, fewer than 3814

With five lanes asked of a four-lane netlist, a renamed register in a copy of the netlist, or a renamed mask macro in a copy of the SAIF, the script failed on the missing names (``g_lane[2].u_lane/input_b[37] is not in the netlist``, ``g_lane[1].u_weight/u_mask_1.u_macro/ce_in is not in the SAIF``).

Not checked
-----------

A SAIF holds totals, so the overlap of mask writes and reads is a lower bound that rests on the specification's one current-mask read a row. The 26-cycle allowance at the window's ends is reasoned from the lane latency; the ends measure 4 to 5 cycles. The simulation is two-state without delays, so glitches are not counted. The virus's port waveform (``make virus``) comes from the RTL run, and is tied to the netlist run by the same window and both runs passing the self-checking bench.
