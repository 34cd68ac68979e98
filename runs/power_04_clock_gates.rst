Power 04: clock gates from synthesis
====================================

"Power 02" and "Power 03" left the workload at 58.8 to 59.0 mW, 1.3 to 1.6% under release 2.1's 59.78 mW, against a target of 5%. Most of the standard cells' power is in the flip-flops, whose clock pins draw on every edge, and 2,611 of the 13,874 registers load only when an enable is high: 1,000 in the lanes (1.15 mW at the workload in t4), 1,502 in the sequencer, the rank unit and the register block (2.40 mW) and 109 in the buffers (0.19 mW). Synthesis can put a clock gate in place of such an enable's multiplexer without a change to the RTL.

The change
----------

``make synth-gated`` synthesizes release 2.1's RTL with the block's script and constraints, and asks synthesis to gate every enable shared by eight bits or more. It put in 30 gates for 224 bits in the lane module (so 120 gates for 896 bits in the four lanes) and 12 gates for 72 bits at the top. The registers with a synchronous reset beside their enable, which are most of the control units', kept their multiplexers. The netlist has 79,411 cells against 81,492.

Synthesis ties each new gate's test enable low, so their registers would not shift. The first trial opened them with ``test_mode``, as the lanes' own gates are, and sign-off's ``equiv`` and ``rtl`` checks then failed on the 968 registers behind them, because those checks leave ``test_mode`` free:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 208 s
           fail registers: 968 of 13871 registers' next states differ from the synthesised netlist: g_lane[0].u_lane.context_et[0], ...
   FAIL  rtl          5 of 6 items passed, 350 s

The later trials open them with ``scan_en`` (``CLOCK_GATE_SCAN_ENABLE`` in ``flow/scan_swap.tcl``), which the sign-off configuration holds low for the inserted scan logic, and in capture the gates then act as synthesis made them.

Trials
------

=====  =====================================================  ======================  ==========  =============  ======================================
Trial  Change on top of t6                                    Setup SS, hold FF (ps)  Area (um2)  Workload (mW)  Port timing, slow corner
=====  =====================================================  ======================  ==========  =============  ======================================
t8     gated netlist, gates opened by test_mode               +7.4, +7.1              13,460      56.59          fails: job_data -24.0, src_valid -9.5
t9     gated, leaves to BUFx12f, no repair at global routing  -7.1, +7.1              n/a         n/a            not run
t10    gated, leaves to BUFx12f                               +5.3, +6.9              13,762      57.10          passes, s_axi_arvalid 11.5
t11    t10 with a test-mode hold guard of 120 ps              +5.3, +6.9              n/a         n/a            passes, s_axi_arvalid 11.5
t12    gated, test-mode hold guard of 120 ps                  -0.1, +7.2              13,491      n/a            fails: job_data -24.9, src_valid -15.1
=====  =====================================================  ======================  ==========  =============  ======================================

The gates took the sequential group from 26.0 to 24.6 mW and the clock group from 10.3 to 9.3 mW at the workload, and t8 reached 56.59 mW, 5.3% under release 2.1. t10 drew 57.10 mW, 4.5% under it. Neither gated draw kept the other figures. In every gated trial an input port's path missed: the functional margin of 10 ps at SS or the neighbours' timing. The paths carry the hold cells that the input's zero minimum delay asks for, and where these are ``HB1xp67`` cells driving a wide net they take 60 to 100 ps at SS:

.. code-block:: text

   t8   job_data[8] -> port buffer 69.6 ps -> hold15420 57.3 ps -> hold15918 32.5 ps -> ... -> hold16375 28.4 ps -> u_sequencer.queue_q[1][8]   slack 7.4 ps
   t10  s_axi_arvalid -> hold22372 28.1 ps -> hold22271 71.0 ps (5.8 fF) -> ... -> hold14167, hold14168, hold17212 98.5 ps -> u_regs.rdata_q[12]   slack 5.3 ps

t11 raised the guard that keeps the nets of paths within that slack of failing setup from the test modes' hold repair from 60 to 120 ps. Its timing came out exactly as t10's, so the hold cells on ``s_axi_arvalid`` do not come from that repair. t9 left out the repair after global routing, whose hold repair added 1,238 cells in t8, and the post-route optimization then missed setup itself. The registers at the ends of the failing paths (``u_sequencer.queue_q``, ``u_buffers.src_row_q``, ``u_regs.rdata_q``) carry no gate of their own. How the gates move these paths was not traced: the clock tree behind 132 more gates has up to twice the skew (21.7 against 11.3 ps in t8), which moves the register that the port budgets count from.

The gated netlist was therefore not taken. Release 3.0 keeps release 2.1's netlist and t6's settings, and the workload target stays open with its best figure that holds every other target (58.84 mW in t6, whose database release 3.0's build gives again byte for byte).

Not covered: each trial is one draw of placement, and power was measured on t8 and t10 only. Gates for the registers with a synchronous reset were not tried, and nor was a change of the port budgets' hold at the inputs, which the interface fixes.
