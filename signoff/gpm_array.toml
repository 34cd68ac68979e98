# Sign-off configuration of gpm_array

include = ["signoff/gpm_array.limits.toml", "signoff/gpm_array.power.toml"]
design = "design.json"
patience = 3

# The AXI clock is the core clock divided by two at the chip top
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth_3_1/gpm_array.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Release 3.1 is a metal-only ECO on the routed layout of release 3.0, whose
# DEF the build makes again and checks byte for byte. The change is wired on
# M2 to M4, with vias from M1 up to M4, which sign-off counts on M1 to M3,
# so M5 and every layer above it stay.
[frozen]
start = "build/pnr/release_3_0.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "Pad", "V4", "V5", "V6", "V7", "V8", "V9"]

# Functional mode, scan shift and scan capture
[[mode]]
name = "func"
sdc = ["constraints/gpm_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpm_array_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gpm_array_capture.sdc"]

# Typical-only copies of the kit views without their power groups, so that macro power is the estimate alone
[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/views/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized by two flip-flops on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift", "capture"]
reason = "in test mode the reset inputs bypass the synchronizers and are driven by the tester"

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# The bump feed points are written by the floorplan and committed for the configuration
[[rebuilt]]
committed = "signoff/gpm_array.power.toml"
built = "build/pnr/power_sources.toml"

# Inputs that the interface defines as ignored
[[allow]]
what = "unread_input"
names = ["job_data[57]", "job_data[58]", "job_data[59]", "job_data[60]", "job_data[61]", "pred_data[125]", "pred_data[126]", "pred_data[127]", "s_axi_wstrb"]
reason = "reserved bits of the job beats and the prediction tag, and the AXI write strobes, are ignored as the interface document states"
