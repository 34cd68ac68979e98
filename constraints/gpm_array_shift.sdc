# GPM search array, scan shift mode

# Shift clock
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

# Test mode clocks the AXI domain from clk and bypasses the reset synchronizers.
# test_mode is static, changed only while both clocks are low, so no mode times it.
set_case_analysis 1 [get_ports test_mode]

# Shift mode holds the scan enable high, so every flop takes its scan input.
# Capture times the scan enable's changes.
set_case_analysis 1 [get_ports scan_en]

# Every port has 3 ns of the 10 ns period outside
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival scan_clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$shift_clock -max 3000 $shift_inputs
set_input_delay {*}$shift_clock -min 0 $shift_inputs
set_output_delay {*}$shift_clock -max 3000 [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]
