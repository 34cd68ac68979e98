# Window of s_axi_aclk against clk

# Offset of s_axi_aclk's rising edge at its port against the clk edge that it
# is aligned with, in ps, that the chip's divider and trees must hold. The
# port timing script times the paths between the clocks at both ends.
set ::axi_clock_lead_ps 30
set ::axi_clock_lag_ps 25
