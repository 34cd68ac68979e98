# GPM search array, port margins for the layout flow

# The functional budgets count from this block's mean clock arrival, while the
# neighbours launch and capture at their own tree's latency, 380 ps with 5% on-chip
# variation at the slow corner, and s_axi_aclk may lead clk by 30 ps or lag it by
# 25 ps. The port timing script times both. Repair sees them too when these
# margins are added to the functional budgets: the neighbours' late launch over
# each tree's target arrival (399 - 365 ps for clk, 399 - 380 ps for axi_clk),
# their early capture under it, their late capture for hold, and the window on
# the paths between the clocks.
# Sign-off and the hand-off views read the functional constraints alone.

# Inputs launched late by the neighbours
set_input_delay {*}$core_clock -max [expr {320 + 34}] $west_inputs
set_input_delay {*}$core_clock -max [expr {285 + 34}] $job_inputs
set_input_delay {*}$core_clock -max [expr {355 + 34}] [get_ports res_ready]
set_input_delay {*}$core_clock -max [expr {355 + 34}] [get_ports {scan_in[*]}]
set_input_delay {*}$axi_clock -max [expr {710 + 19}] $axi_inputs

# Outputs captured early by the neighbours
set_output_delay {*}$core_clock -max [expr {320 + 4}] $west_outputs
set_output_delay {*}$core_clock -max [expr {285 + 4}] [get_ports job_ready]
set_output_delay {*}$core_clock -max [expr {355 + 4}] $result_outputs

# Outputs held by the neighbours' late capture, which at the fast corner comes
# about 23 ps after this block's mean arrival, with a few ps more for the
# mean to settle under the target
set_output_delay {*}$core_clock -min -30 $west_outputs
set_output_delay {*}$core_clock -min -30 [get_ports job_ready]
set_output_delay {*}$core_clock -min -30 $result_outputs

# Paths between the clocks at both ends of the window
set_clock_uncertainty -setup [expr {21 + 30}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {21 + 25}] -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + 25}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {8 + 30}] -from [get_clocks axi_clk] -to [get_clocks clk]
