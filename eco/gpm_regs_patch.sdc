# Register-map patch of release 1.2

# Core clock, 709 ps less a reserve for the spread of cells placed into
# free sites and for the later arrival of the core tree at the AXI registers
create_clock -name clk -period 600 [get_ports clk]

# Flip-flop outputs of the layout, launched with the core clock
set_input_delay 130 -clock clk [get_ports {beats_0_n cnt_res_beats_n* ar_ready_n aw_ready_n w_ready_n aw_held_n w_held_n aw_addr_n*}]

# Late inputs: the clear from the AXI domain, the resets from their trees, the
# AXI ports behind their budgets and the old next states of the AXI registers
set_input_delay 400 -clock clk [get_ports clear_n]
set_input_delay 300 -clock clk [get_ports {rst axi_rst s_axi_*}]
set_input_delay 400 -clock clk [get_ports {rdata_next* rresp_next bresp_next}]

# The read data cross into the AXI domain, whose tree arrives earlier than
# the core tree, and the AXI flip-flops need 45 ps of setup
set_output_delay 250 -clock clk [all_outputs]
