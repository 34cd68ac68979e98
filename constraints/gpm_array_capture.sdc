# GPM search array, scan capture mode

# Capture clock: the tester pulses clk at the scan clock's rate. In test mode
# the AXI clock mux passes clk, so both domains run on this one clock, and
# no exception stands between them.
create_clock -name scan_clk -period 10000 [get_ports clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock margins
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so they carry 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Neighbor drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Test mode clocks the AXI domain from clk, opens every clock gate and lets
# the reset inputs drive the resets past the synchronizers. test_mode is
# static, changed only while both clocks are low, so no mode times it.
set_case_analysis 1 [get_ports test_mode]

# Every port has 3 ns of the 10 ns period outside. The tester drives the
# reset inputs as data on the scan clock, so they are timed like any other
# input, through the bypass to the registers that they reset. The scan
# enable is left free and timed as data too: it falls after the last shift
# edge and must reach every SE pin before the capture edge, and it rises
# after that edge and must not reach an SE pin inside its hold window.
source /opt/signoff/sdc.tcl
set capture_clock [at_mean_arrival scan_clk]
set capture_inputs [all_inputs -no_clocks]
set_input_delay {*}$capture_clock -max 3000 $capture_inputs
set_input_delay {*}$capture_clock -min 0 $capture_inputs
set_output_delay {*}$capture_clock -max 3000 [all_outputs]
set_output_delay {*}$capture_clock -min 0 [all_outputs]
