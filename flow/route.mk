# GPM search array clock tree, routing and finishing

# The floorplan and placement settings stay in config.mk, so that a change
# here redoes the stages from the clock tree on and leaves the placement.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The flow's own repair after the tree would time the ports against ideal
# clocks. The hook instead sources the flow constraints again, under a name
# of its own because SDC_FILE is unset by then, and repairs both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree_setup.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_tree.tcl
export FLOW_CONSTRAINTS       = $(PROJECT_DIR)/constraints/gpm_array_flow.sdc

# Tree buffers in the first Vt (LVT). The tool's own pick in RVT put the
# latest sink 10 ps over the cap before any delay was added at the root.
export CTS_BUF_LIST = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_$(PRIMARY_VT_TAG))

# Latency targets of the specification at the slow corner (ps): the mean
# arrival at the port registers with its tolerance, the cap on every sink
# and the skew of each tree. The hook keeps the reserve under the cap for the
# routes to come, and the post-route optimization trims the trees again on
# the extracted wires.
export CLOCK_CORNER        = slow
export CLOCK_TARGETS       = clk 365 axi_clk 380
export CLOCK_TOLERANCE     = -25 15
export CLOCK_LIMITS        = clk 380 axi_clk 450
export CLOCK_SKEW_LIMIT    = 60
export CLOCK_ROUTE_RESERVE = 10
export CLOCK_DELAY_CELLS   = $(foreach size,2 4 6f,BUFx$(size)_ASAP7_75t_$(PRIMARY_VT_TAG))

# Latency of both neighbours' trees at the slow corner (ps), which their
# port registers launch and capture at
export NEIGHBOUR_LATENCY = clk 380 axi_clk 380

# Early and late factors on that latency, the 5% on-chip variation of the
# constraints' derates, since the neighbours' trees are built of the same cells
export NEIGHBOUR_DERATE = 0.95 1.05

# Timing repair (ps). The fakeram inputs need 50 ps of hold at every corner,
# which the hold repair pays for in buffers.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 5

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose

# Post-route optimization, ahead of the fill cells
export PRE_FILLCELL_TCL    = $(FLOW_DIR)/eco.tcl
export SHIFT_CONSTRAINTS   = $(PROJECT_DIR)/constraints/gpm_array_shift.sdc
export CAPTURE_CONSTRAINTS = $(PROJECT_DIR)/constraints/gpm_array_capture.sdc

# The flow clears the repair margins before this stage, so the
# optimization takes its own. Rerouting after repair moved the worst path by about a
# picosecond, so setup is repaired with a margin too.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)
