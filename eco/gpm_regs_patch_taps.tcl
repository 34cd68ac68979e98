# Nets of the release 1.1 layout that the register-map patch reads and drives

# Each patch port: output INSTANCE PIN (the net on that driver pin), input
# INSTANCE PIN (the net now on that load pin), port NAME (the net behind
# the port's buffer), wire NAME (that net without a tap buffer), tree
# INSTANCE PIN (the buffers below that pin), clock PATTERN (the leaf nets of
# that name), or drive INSTANCE PIN (a new net in place of the pin's net).
# Every net but a wire is tapped through a buffer beside its driver.
set eco_taps [dict create]

# Clock and resets
dict set eco_taps clk     {clock clknet_leaf_*_clk}
dict set eco_taps rst     {tree u_rst_sync_core.u_bypass Y}
dict set eco_taps axi_rst {tree u_rst_sync_axi.u_bypass Y}

# Core-domain registers
dict set eco_taps beats_0_n {output {u_rank.beats_q[0]$_SDFFE_PP0P_} QN}
dict set eco_taps clear_n   {output {u_regs.clear_q$_SDFF_PP0_} QN}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set eco_taps cnt_res_beats_n\[$bit\] [list output "u_regs.cnt_res_beats_q\[$bit\]\$_SDFFE_PP0P_" QN]
}

# AXI-domain registers and ports
dict set eco_taps ar_ready_n {output {u_regs.ar_ready_q$_SDFF_PP0_} QN}
dict set eco_taps aw_ready_n {output {u_regs.aw_ready_q$_SDFF_PP0_} QN}
dict set eco_taps w_ready_n  {output {u_regs.w_ready_q$_SDFF_PP0_} QN}
dict set eco_taps aw_held_n  {output {u_regs.aw_held_q$_SDFF_PP0_} QN}
dict set eco_taps w_held_n   {output {u_regs.w_held_q$_SDFF_PP0_} QN}
for {set bit 0} {$bit < 12} {incr bit} {
  dict set eco_taps aw_addr_n\[$bit\] [list output "u_regs.aw_addr_q\[$bit\]\$_SDFFE_PP0P_" QN]
  dict set eco_taps s_axi_araddr\[$bit\] [list wire "s_axi_araddr\[$bit\]"]
  dict set eco_taps s_axi_awaddr\[$bit\] [list port "s_axi_awaddr\[$bit\]"]
}
dict set eco_taps s_axi_arvalid {port s_axi_arvalid}

# The read address reaches only the read data and response registers, which
# the patch drives, so it is tapped without a buffer, which would lengthen
# the new read paths
dict set eco_taps s_axi_awvalid {port s_axi_awvalid}
dict set eco_taps s_axi_wvalid  {port s_axi_wvalid}

# Next states that the patch merges into
for {set bit 0} {$bit < 32} {incr bit} {
  set register "u_regs.rdata_q\[$bit\]\$_SDFFE_PP0P_"
  dict set eco_taps rdata_next\[$bit\] [list input $register D]
  dict set eco_taps rdata_d\[$bit\] [list drive $register D]
}
dict set eco_taps rresp_next {input {u_regs.rresp_q[1]$_SDFFE_PP0P_} D}
dict set eco_taps rresp_d    {drive {u_regs.rresp_q[1]$_SDFFE_PP0P_} D}
dict set eco_taps bresp_next {input {u_regs.bresp_q[1]$_SDFFE_PP0P_} D}
dict set eco_taps bresp_d    {drive {u_regs.bresp_q[1]$_SDFFE_PP0P_} D}
