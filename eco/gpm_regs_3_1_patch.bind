# Nets of release 3.0's layout that the inputs of the release 3.1 patch take.
# Each line gives an input and its function in functional mode over ports
# (port), register states (reg), the new register's state (newreg) and pins
# of named cells (pin). The ECO takes the nearest net of exactly that
# function, or with dnet the D net of a register itself. The error bits'
# old next states are taken in front of the hold buffers at their D inputs,
# and the patch gates drive those buffers, because the new paths from
# err_clear_q in the AXI domain need their delay as the old ones did. The
# read-data registers' old D nets are taken in front of their hold buffers,
# which the patch gate's own delay replaces, as in release 2.1. An input
# marked behind_buffer lies on a port's path, and its new loads hang behind
# a spare buffer.
err_status_next[0]  dnet("u_regs.err_status_q[0]$_SDFF_PP0_", "before buffers")
err_status_next[1]  dnet("u_regs.err_status_q[1]$_SDFF_PP0_", "before buffers")
err_status_next[2]  dnet("u_regs.err_status_q[2]$_SDFF_PP0_", "before buffers")
err_status_next[3]  dnet("u_regs.err_status_q[3]$_SDFF_PP0_", "before buffers")
err_status_next[4]  dnet("u_regs.err_status_q[4]$_SDFF_PP0_", "before buffers")
err_status_n[0]     ~reg("u_regs.err_status_q[0]$_SDFF_PP0_")
err_status_n[1]     ~reg("u_regs.err_status_q[1]$_SDFF_PP0_")
err_status_n[2]     ~reg("u_regs.err_status_q[2]$_SDFF_PP0_")
err_status_n[3]     ~reg("u_regs.err_status_q[3]$_SDFF_PP0_")
err_status_n[4]     ~reg("u_regs.err_status_q[4]$_SDFF_PP0_")
err_clear_n[0]      ~reg("u_regs.err_clear_q[0]$_SDFF_PP0_")
err_clear_n[1]      ~reg("u_regs.err_clear_q[1]$_SDFF_PP0_")
err_clear_n[2]      ~reg("u_regs.err_clear_q[2]$_SDFF_PP0_")
err_clear_n[3]      ~reg("u_regs.err_clear_q[3]$_SDFF_PP0_")
err_clear_n[4]      ~reg("u_regs.err_clear_q[4]$_SDFF_PP0_")
err_clear_seen_n    ~newreg("u_regs.err_clear_seen_q$_DFF_P_")
rst                 behind_buffer(pin("u_rst_sync_core.u_bypass", "Y"))
rdata_next[0]       dnet("u_regs.rdata_q[0]$_SDFFE_PP0P_", "before buffers")
rdata_next[1]       dnet("u_regs.rdata_q[1]$_SDFFE_PP0P_", "before buffers")
rdata_next[2]       dnet("u_regs.rdata_q[2]$_SDFFE_PP0P_", "before buffers")
id_read             behind_buffer(port("s_axi_arvalid") & port("s_axi_arready") & equals("s_axi_araddr", 0x000))

# Registers whose D inputs the patch outputs drive. The new register takes
# the nearest free spare flip-flop on the core clock, behind three spare
# buffers that give the path from err_clear_q the hold delay that the
# window of s_axi_aclk needs. Bit 0 of the error bits has two hold buffers
# at its D input where the others have five, and gains one.
err_status_d[0]     register("u_regs.err_status_q[0]$_SDFF_PP0_", "before buffers", hold=1)
err_status_d[1]     register("u_regs.err_status_q[1]$_SDFF_PP0_", "before buffers")
err_status_d[2]     register("u_regs.err_status_q[2]$_SDFF_PP0_", "before buffers")
err_status_d[3]     register("u_regs.err_status_q[3]$_SDFF_PP0_", "before buffers")
err_status_d[4]     register("u_regs.err_status_q[4]$_SDFF_PP0_", "before buffers")
err_clear_seen_d    spare_register("u_regs.err_clear_seen_q$_DFF_P_", hold=3)
rdata_d[0]          register("u_regs.rdata_q[0]$_SDFFE_PP0P_")
rdata_d[1]          register("u_regs.rdata_q[1]$_SDFFE_PP0P_")
rdata_d[2]          register("u_regs.rdata_q[2]$_SDFFE_PP0P_")
