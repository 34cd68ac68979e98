# GPM search array layout

export PLATFORM        = asap7
export DESIGN_NAME     = gpm_array
export DESIGN_NICKNAME = gpm_array

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/gpm_array.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/gpm_array_flow.sdc

# Kit libraries
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS      = slow fast

# SRAM views (the Liberty copies carry no power groups)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PROJECT_DIR)/build/views/fakeram_256x128.lib \
                         $(PROJECT_DIR)/build/views/fakeram_256x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline targets of the specification
export OUTLINE_UTILIZATION  = 62
export OUTLINE_ASPECT_RATIO = 1.25
export OUTLINE_TOLERANCE    = 1.5

# Outline frozen at RTL freeze: a core of 822 rows of 5158 sites, 278.532 x
# 221.940 um, in a die of 282.852 x 226.260 um
export FROZEN_CORE_ROWS  = 822
export FROZEN_CORE_SITES = 5158

# Floorplan
# Cells grow by about 1% from the synthesized netlist with scan flip-flops to
# detailed placement (port buffers, the scan enable tree and repair), now that
# each lane is placed in a region of its own. They grew by 9 to 11% while the
# lanes were spread over the die.
export REPAIR_MARGIN = 2

# The core margin is a whole number of rows, sites and M4 tracks, so that
# macros placed on those grids from the core edge stay on them.
export CORE_MARGIN   = 2.16
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macros and taps
# The row halo in x is half the channel between facing macros, so that the
# channel holds no rows. The street between the bank tiers holds the read mux
# and the write registers.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
export BANK_STREET         = 32.4

# Lane regions
# Each lane's block is sized for its cells at this density after the macro
# footprint, and blocks stand one channel apart for the cells of no lane.
export LANE_DENSITY = 0.64
export LANE_CHANNEL = 4.32

# Result port and its buffer, north of the bank array between the job and AXI
# ports, as a share of the width from the west edge, and the region's width (um)
export RESULT_PORT_CENTRE  = 0.31
export RESULT_REGION_WIDTH = 60

# Power grid and bumps
export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/bumps.tcl
export BUMP_PITCH   = 50
export BUMP_OFFSET  = 25

# Placement
# Repair buffers join the lane groups before each legalization, and setup is
# repaired once the cells are legal, aiming past zero by the setup margin (ps).
export PLACE_DENSITY         = 0.65
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)/lane_members.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/lane_members.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_SETUP_MARGIN    = 10
export SCAN_CHAINS           = 16
export SCAN_BUFFER           = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

export NUM_CORES = 8
