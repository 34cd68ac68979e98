# GPM search array, functional mode

# Core clock
create_clock -name clk -period 709 [get_ports clk]

# AXI4-Lite clock, divided by two at the chip top, rising with every other clk edge
create_clock -name axi_clk -period 1418 [get_ports s_axi_aclk]

# Neighbour clocks at their own tree latency, for the port timing script alone
if {[info exists ::neighbour_latency]} {
  create_clock -name clk_neighbour -period 709
  create_clock -name axi_clk_neighbour -period 1418
}

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk axi_clk}]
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

# Test mode is held low in functional operation, which selects s_axi_aclk at the clock mux and the reset synchronizers.
# test_mode is static, changed only while both clocks are low, so no mode times it.
set_case_analysis 0 [get_ports test_mode]

# The scan enable must be low in functional operation. Capture times it against scan_clk.
set_case_analysis 0 [get_ports scan_en]

# The timer's clock network ignores case analysis, so cut clk's arc through the AXI clock mux, which test_mode closes
set_disable_timing -from A1 -to Y [get_cells u_axi_clock_mux.u_mux]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# The port timing script counts the budgets from the neighbours' clocks
# instead, which launch and capture at the latency that their trees are built
# to. It gives each latency early and late, with on-chip variation.
if {[info exists ::neighbour_latency]} {
  foreach {clock neighbour} {clk clk_neighbour axi_clk axi_clk_neighbour} {
    lassign [dict get $::neighbour_latency $clock] early late
    set_clock_latency -source -early $early [get_clocks $neighbour]
    set_clock_latency -source -late $late [get_clocks $neighbour]
  }
  set core_clock {-clock clk_neighbour}
  set axi_clock {-clock axi_clk_neighbour}
}

# West: predictions and source
set west_inputs [get_ports {pred_valid pred_data[*] src_valid src_data[*]}]
set west_outputs [get_ports {pred_ready src_ready}]
set_input_delay {*}$core_clock -max 320 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 320 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# North: jobs
set job_inputs [get_ports {job_valid job_data[*]}]
set_input_delay {*}$core_clock -max 285 $job_inputs
set_input_delay {*}$core_clock -min 0 $job_inputs
set_output_delay {*}$core_clock -max 285 [get_ports job_ready]
set_output_delay {*}$core_clock -min 0 [get_ports job_ready]

# North: results
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core_clock -max 355 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 355 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# North: AXI4-Lite
# A path between these ports and a clk register would have 709 ps against 710 ps outside,
# so only AXI-domain registers may stand behind them.
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                           s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_clock -max 710 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 710 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# South: test ports. Held by the case analysis above, test_mode and scan_en launch no path here.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 355 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max 355 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Resets
set_input_delay -clock clk -max 355 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock axi_clk -max 355 [get_ports s_axi_aresetn]
set_input_delay -clock axi_clk -min 0 [get_ports s_axi_aresetn]

# rst_n is asynchronous and feeds only the first flop of the core reset synchronizer, so one core period bounds it.
# Its input delay has no reference pin, because the bound ignores clock latency and would still count the reference's.
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer takes an edge of rst_n at any time, so it has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# s_axi_aresetn is asynchronous and feeds only the first flop of the AXI reset synchronizer, so one core period bounds it.
# Its input delay has no reference pin for the same reason as rst_n.
set_max_delay 709 -ignore_clock_latency -from [get_ports s_axi_aresetn]

# The synchronizer takes an edge of s_axi_aresetn at any time, so it has no hold requirement
set_false_path -hold -from [get_ports s_axi_aresetn]
