# Nets of release 2.0's layout that the inputs of the read-data patch take.
# Each line gives an input and its function in functional and test modes,
# over ports (port), register states (reg) and pins of named cells (pin).
# The ECO takes the nearest net of exactly that function, or with dnet the
# D net of a register itself. The read-data registers' old D nets are taken
# in front of their hold buffers, which the patch gate's own delay replaces
# and the ECO reclaims, because behind them the paths from the core domain
# lost 24 ps of the published window's lead.
rdata_next_0     dnet("u_regs.rdata_q[0]$_SDFFE_PP0P_", "before buffers")
rdata_next_4     dnet("u_regs.rdata_q[4]$_SDFFE_PP0P_", "before buffers")
read_take        port("s_axi_arvalid") & port("s_axi_arready")
id_read          port("s_axi_arvalid") & port("s_axi_arready") & equals("s_axi_araddr", 0x000)
status_selected  equals("s_axi_araddr", 0x00C)
err_status_n[0]  ~reg("u_regs.err_status_q[0]$_SDFF_PP0_")
err_status_n[1]  ~reg("u_regs.err_status_q[1]$_SDFF_PP0_")
err_status_n[2]  ~reg("u_regs.err_status_q[2]$_SDFF_PP0_")
err_status_n[3]  ~reg("u_regs.err_status_q[3]$_SDFF_PP0_")
err_status_n[4]  ~reg("u_regs.err_status_q[4]$_SDFF_PP0_")
rst              pin("u_rst_sync_core.u_bypass", "Y")

# Registers whose D inputs the patch outputs drive
rdata_d_0        register("u_regs.rdata_q[0]$_SDFFE_PP0P_")
rdata_d_4        register("u_regs.rdata_q[4]$_SDFFE_PP0P_")
