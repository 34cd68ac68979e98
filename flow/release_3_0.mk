# GPM search array layout of release 3.0

# New base layers from release 2.1's RTL, with the spare plan and the
# settings of release 2.0's layout, and these on top
include $(dir $(lastword $(MAKEFILE_LIST)))spare.mk

export SCAN_CHAIN_FILE = $(PROJECT_DIR)/build/pnr/results/asap7/gpm_array/$(FLOW_VARIANT)/scan_chains.txt

# Six threads, so that two layouts can run side by side on the machine.
# The router's result depends on the count, so it stays fixed.
export NUM_CORES = 6

# The chains are ordered again once the tree is built, and that order is
# the layout's
export SCAN_ORDER_CHAIN_FILE = $(PROJECT_DIR)/build/pnr/results/asap7/gpm_array/$(FLOW_VARIANT)/scan_chains_ordered.txt

# Post-route optimization
# Setup is repaired to 15 ps, 5 ps over the specification's margin at
# sign-off, since the layout tool's extraction and sign-off's differ by a few
# picoseconds. Release 2.0's 25 ps bought 9 ps in the lanes for 3,105 buffers.
export ECO_SETUP_MARGIN = 15

# Spare groups off the grid wherever a register lies beyond 40 um of a
# group with a spare of every kind
export SPARE_REACH = 40

# Port budgets from the routed tree's mean arrival in the post-route
# optimization, as sign-off takes them
export POST_ROUTE_BUDGETS = 1

# Scan chains ordered by clock leaf net once the tree is built, so that
# neighbours in a chain share a leaf and their links need no hold cells
export SCAN_ORDER_LEAF = 1

# Rows that end at a macro farther than this (um) from an M5 strap get a
# strap pair of their own
export PDN_RAIL_END_STRAPS = 1.0
