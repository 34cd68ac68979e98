# GPM search array layout with spare cells

# The whole layout of the design's RTL, with the settings of the layout of
# release 1.1 and these on top. The stock flow keeps this variant's results
# apart from the others by FLOW_VARIANT.
include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

export SCAN_CHAIN_FILE     = $(PROJECT_DIR)/build/pnr/results/asap7/gpm_array/spare/scan_chains.txt

# Spare groups
# A coarse grid over the whole standard-cell area, and a fine grid over each
# of the register block, the sequencer and the rank unit, with a group in each
# square that holds enough of the unit's flip-flops. Groups of the register
# block's grid carry four flip-flops, and those nearest the AXI registers
# clock them on the AXI tree.
export SPARE_PITCH          = 22
export SPARE_FINE_UNITS     = u_regs 9 u_sequencer 12 u_rank 14
export SPARE_FINE_FLOPS     = 6
export SPARE_REGISTER_UNIT  = u_regs
export SPARE_REGISTER_FLOPS = 4
export SPARE_AXI_GROUPS     = 2

# Buffers that placement's repair put on the scan nets go once the chains
# are stitched
export SCAN_PRUNE_UNLOADED = 1

# Clock trees
# The trim on the routed wires keeps the core tree's latest sink 12 ps under
# the cap, so that a later change has room on it, and takes its delay cells
# from more sizes and resizes them, so that the port registers come as near
# their target. Larger cells at the root load the clk port, which slows the
# AXI tree in the test modes, where clk reaches it through the clock mux.
export CLOCK_ECO_LIMITS  = clk 368 axi_clk 450
export CLOCK_TRIM_RESIZE = 1
export CLOCK_DELAY_AT_SOURCE = 1
export CLOCK_DELAY_CELLS = $(foreach size,2 3 4 5 6f,BUFx$(size)_ASAP7_75t_$(PRIMARY_VT_TAG)) BUFx2_ASAP7_75t_R

# The tree builder's skew, which spends up to 16 ps on timing when left
# free, is bounded, so that the latest sink comes nearer the port registers
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" -max_skew 8

# Repair times the ports against the neighbours' latency and the paths
# between the clocks at both ends of the window of s_axi_aclk, as the port
# timing script does
export FLOW_PORT_MARGINS = 1

# The post-route optimization keeps the nets of functional paths within 60 ps of failing
# setup, the delay of a hold buffer, from its hold repair in the test modes,
# and repairs setup with more margin, since the lanes came out 6 ps under
# release 1.2's worst setup with the margin of its layout
export ECO_SETUP_GUARD  = 60
export ECO_SETUP_MARGIN = 25
