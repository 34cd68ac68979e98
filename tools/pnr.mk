# Layout with laypnr on OpenROAD-flow-scripts

PNR_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_CONFIG  := $(PNR_PROJECT)/flow/config.mk
PNR_WORK    := $(PNR_PROJECT)/build/pnr
PNR_BASE_RESULTS := $(PNR_WORK)/results/asap7/gpm_array/base
PNR_BASE_LOGS    := $(PNR_WORK)/logs/asap7/gpm_array/base

# The functional ECO of release 1.2 runs as the flow variant eco on the
# routed database of release 1.1, and both are rebuilt as the reference of
# the frozen pins and outline
PNR_ECO_RESULTS := $(PNR_WORK)/results/asap7/gpm_array/eco
PNR_ECO_LOGS    := $(PNR_WORK)/logs/asap7/gpm_array/eco
PNR_ECO_REPORTS := $(PNR_WORK)/reports/asap7/gpm_array/eco

# The whole layout of release 2.0's RTL with spare cells is the flow variant
# spare, and the metal ECO of release 2.1 on it the variant metal_eco. The
# new base layers of release 3.0, from release 2.1's RTL, are the variant
# release_3_0, the final layout.
PNR_SPARE_VARIANT := spare
PNR_SPARE_RESULTS := $(PNR_WORK)/results/asap7/gpm_array/$(PNR_SPARE_VARIANT)
PNR_SPARE_LOGS    := $(PNR_WORK)/logs/asap7/gpm_array/$(PNR_SPARE_VARIANT)
PNR_VARIANT ?= release_3_0
PNR_RESULTS := $(PNR_WORK)/results/asap7/gpm_array/$(PNR_VARIANT)
PNR_LOGS    := $(PNR_WORK)/logs/asap7/gpm_array/$(PNR_VARIANT)
PNR_REPORTS := $(PNR_WORK)/reports/asap7/gpm_array/$(PNR_VARIANT)

# The final layout is release 3.1, the metal ECO on release 3.0's layout,
# which the reports, the checks and the hand-off views read
PNR_FINAL_VARIANT := metal_eco_3_1
PNR_FINAL_RESULTS := $(PNR_WORK)/results/asap7/gpm_array/$(PNR_FINAL_VARIANT)
PNR_FINAL_LOGS    := $(PNR_WORK)/logs/asap7/gpm_array/$(PNR_FINAL_VARIANT)

PNR_NETLIST ?= $(PNR_PROJECT)/build/synth/gpm_array.v
PNR_SDC     ?= $(PNR_PROJECT)/constraints/gpm_array_flow.sdc
PNR_VIEWS   := $(PNR_PROJECT)/build/views/fakeram_256x128.lib \
               $(PNR_PROJECT)/build/views/fakeram_256x64.lib

# The synthesized netlist and SDC stand in for the flow's own synthesis,
# and -o keeps make from running it.
PNR_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(PNR_WORK) OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) \
  -o $(PNR_BASE_RESULTS)/1_2_yosys.v -o $(PNR_BASE_RESULTS)/1_2_yosys.sdc
PNR_MAKE = $(PNR_FLOW_MAKE) DESIGN_CONFIG=$(PNR_CONFIG)

# The flow's run target pipes into tee, so pipefail keeps a failed script failing
PNR_RUN = $(PNR_MAKE) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run

# The placed design as DEF, which sign-off and OpenROAD read
PLACED_DEF := $(PNR_RESULTS)/3_place.odb.def

.PHONY: pnr-stamps spare-stamps floorplan start-place place placed-image placed-timing scan-swap-proof clean-pnr \
        cts global-route route eco final gds clock-report port-timing path-classes release-1-2

# Inputs of each stage beyond the stage before it. The flow tracks neither
# settings nor hooks, and make goes by dates, so each stage keeps a stamp with
# the sha256 of its inputs' content. A stage whose stamp differs loses its
# database, and make then redoes it and every later stage.
PNR_FLOW   := $(PNR_PROJECT)/flow
PNR_STAMPS := $(PNR_WORK)/stamps
# The flow constraints and the functional ones that they source count from
# synthesis on. The test modes' constraints are read by the ECO alone.
PNR_TEST_SDC_FILES := $(PNR_PROJECT)/constraints/gpm_array_shift.sdc $(PNR_PROJECT)/constraints/gpm_array_capture.sdc
PNR_SDC_FILES := $(PNR_SDC) $(filter-out $(PNR_SDC) $(PNR_TEST_SDC_FILES),$(wildcard $(dir $(PNR_SDC))*.sdc)) \
                 /opt/signoff/sdc.tcl
PNR_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn \
              3_3_place_gp 3_4_place_resized 3_5_place_dp
PNR_INPUTS_1_synth             = $(PNR_NETLIST) $(PNR_SDC_FILES) $(PNR_VIEWS)
PNR_INPUTS_2_1_floorplan       = $(PNR_CONFIG) $(PNR_FLOW)/floorplan.tcl $(PNR_FLOW)/pins.tcl \
                                 $(PNR_FLOW)/scan_swap.tcl
PNR_INPUTS_2_2_floorplan_macro = $(PNR_FLOW)/macros.tcl
PNR_INPUTS_2_4_floorplan_pdn   = $(PNR_FLOW)/pdn.tcl $(PNR_FLOW)/bumps.tcl
PNR_INPUTS_3_3_place_gp        = $(PNR_FLOW)/scan_stitch.tcl $(PNR_FLOW)/scan_nets.tcl
PNR_INPUTS_3_4_place_resized   = $(PNR_FLOW)/lane_members.tcl
PNR_INPUTS_3_5_place_dp        = $(PNR_FLOW)/lane_members.tcl $(PNR_FLOW)/place_repair.tcl \
                                 $(PNR_FLOW)/path_kinds.tcl

# Stages after placement. Their settings file covers all of them, so it
# counts for the clock tree, the first. A stage whose product is no database
# names it.
PNR_STAGES += 4_1_cts 5_1_grt 5_3_fillcell 6_report
PNR_INPUTS_4_1_cts      = $(PNR_ROUTE_CONFIG) $(PNR_FLOW)/clock_tree_setup.tcl $(PNR_FLOW)/clock_tree.tcl \
                          $(PNR_FLOW)/clock_arrival.tcl
PNR_INPUTS_5_1_grt      = $(PNR_FLOW)/global_route.tcl
PNR_INPUTS_5_3_fillcell = $(PNR_FLOW)/eco.tcl $(PNR_FLOW)/clock_arrival.tcl $(PNR_TEST_SDC_FILES)
PNR_INPUTS_6_report     = $(PNR_FLOW)/layer_rc.tcl
PNR_PRODUCT_6_report    = $(PNR_BASE_LOGS)/6_report.log

# A new netlist or SDC also renews the flow's copies of them. The SDC is
# sourced where it lies, so that the files it sources are found. Arguments:
# the results folder, the stamp folder, the netlist, the prefix of the input
# lists and that of the products.
define pnr_stamp
	@mkdir -p $(1) $(2)
	@set -e; \
	$(foreach stage,$(PNR_STAGES), \
	  for input in $($(4)_$(stage)); do \
	    [ -f $$input ] || { echo "pnr: $(stage) input $$input is missing"; exit 1; }; \
	  done; \
	  sum=$$(cat $($(4)_$(stage)) | sha256sum | cut -d' ' -f1); \
	  if [ "$$sum" != "$$(cat $(2)/$(stage).sha256 2>/dev/null)" ] || \
	     [ ! -f $(1)/1_2_yosys.v ]; then \
	    echo "pnr: inputs of $(stage) changed, redoing it"; \
	    rm -f $(or $($(5)_$(stage)),$(1)/$(stage).odb); \
	    if [ $(stage) = 1_synth ]; then \
	      cp $(3) $(1)/1_2_yosys.v; \
	      echo "source $(PNR_SDC)" > $(1)/1_2_yosys.sdc; \
	    fi; \
	    echo $$sum > $(2)/$(stage).sha256; \
	  fi;)
endef

pnr-stamps: $(PNR_NETLIST) $(PNR_VIEWS)
	$(call pnr_stamp,$(PNR_BASE_RESULTS),$(PNR_STAMPS),$(PNR_NETLIST),PNR_INPUTS,PNR_PRODUCT)

# Floorplan, macros, taps and power grid, each stage saved
floorplan: pnr-3-0-stamps
	$(PNR_3_0_MAKE) floorplan

# Global placement, repair and detailed placement of release 1.1's layout
start-place: pnr-stamps
	$(PNR_MAKE) place
	$(PNR_MAKE) 3_place.odb.def

# OpenROAD draws the picture from the DEF, which it can read
IMAGE_PIXELS ?= 1200

placed-image: place
	QT_QPA_PLATFORM=offscreen $(PNR_RUN) OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(PNR_PROJECT)/flow/save_image.tcl RUN_LOG_NAME_STEM=placed_image \
	  IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$(PNR_WORK)/placed.png IMAGE_PIXELS=$(IMAGE_PIXELS)

# Slack, cells and the worst paths by kind on the placed design
placed-timing: place
	$(PNR_3_0_RUN) RUN_SCRIPT=$(PNR_PROJECT)/flow/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing \
	  PATH_COUNT=50 TIMING_FILE=$(PNR_WORK)/placed_timing.txt

# Floorplan and scan targets on the placed design, for a check-placed
# target (CHECK_DEF=file checks a DEF in place of the database)
CHECK_PLACED = $(PNR_3_0_RUN) RUN_SCRIPT=$(PNR_PROJECT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
  PLACED_DB=$(PNR_RESULTS)/3_place.odb CHECK_DEF=$(CHECK_DEF) \
  SCAN_CHAIN_FILE=$(PNR_3_0_PLACED_CHAINS) \
  LIMITS_FILE=$(PNR_PROJECT)/signoff/gpm_array.limits.toml

# Equivalence of the netlist before and after the scan swap, register by
# register with scan_en low. eqcheck refuses paths through a link and inputs
# in its working folder, so it runs in the real folder with inputs below it.
PNR_PROOF := $(shell readlink -m $(PNR_WORK))/scan_swap_proof
PNR_KIT   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PNR_PROOF_LIBS = $(foreach flavor,LVT RVT SLVT,$(wildcard $(PNR_KIT)/asap7sc7p5t_*_$(flavor)_SS_nldm_2*)) \
                 $(foreach view,$(PNR_VIEWS),$(shell readlink -m $(view)))
PNR_COMMA := ,
PNR_SPACE := $() $()

scan-swap-proof: floorplan
	$(PNR_3_0_MAKE) 2_1_floorplan.odb.v
	rm -rf $(PNR_PROOF)
	mkdir -p $(PNR_PROOF)/inputs
	cp $(PNR_RESULTS)/1_2_yosys.v $(PNR_PROOF)/inputs/golden.v
	cp $(PNR_RESULTS)/2_1_floorplan.odb.v $(PNR_PROOF)/inputs/candidate.v
	printf '%s\n' \
	  "input_paths: [$(PNR_PROOF)/inputs/golden.v, $(PNR_PROOF)/inputs/candidate.v]" \
	  "verilog_design1_top: gpm_array" \
	  "verilog_design2_top: gpm_array" \
	  "liberty_files: [$(subst $(PNR_SPACE),$(PNR_COMMA)$(PNR_SPACE),$(strip $(PNR_PROOF_LIBS)))]" \
	  "registers: paired" \
	  "clock: [clk, s_axi_aclk]" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "threads: 4" \
	  "budget_wall_s: 900" \
	  "report_json: $(PNR_PROOF)/report.json" \
	  "log_file: $(PNR_PROOF)/eqcheck.log" > $(PNR_PROOF)/job.yaml
	cd $(PNR_PROOF) && eqcheck --config job.yaml

# Clock tree, routing, ECO and finishing, with the settings of route.mk
PNR_ROUTE_CONFIG := $(PNR_PROJECT)/flow/route.mk

PNR_ROUTE_MAKE = $(PNR_FLOW_MAKE) DESIGN_CONFIG=$(PNR_ROUTE_CONFIG)

# Reports and checks read the final layout, with release 3.0's settings
PNR_ROUTE_RUN  = $(PNR_FLOW_MAKE) DESIGN_CONFIG=$(PNR_3_0_CONFIG) FLOW_VARIANT=$(PNR_FINAL_VARIANT) \
  SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run

# Copy a variant's routed DEF and check it byte for byte against the
# sha256 of a release: the DEF, its copy, the name of the sum in eco/, the
# target and the release
define released_def
	cp $(1) $(2)
	@echo "$$(cat $(PNR_PROJECT)/eco/$(3).sha256)  $(2)" | sha256sum --quiet -c - || \
	  { echo "$(4): the routed DEF is not that of release $(5)"; exit 1; }
	@echo "$(4): the routed DEF is that of release $(5)"
endef

# Clock tree, routing, post-route optimization and fill of release 1.1's layout, then its
# final report, the start of the functional ECO. Its routed DEF must be that
# release's, byte for byte.
PNR_START_DEF := $(PNR_WORK)/start.def

start: start-place
	$(PNR_ROUTE_MAKE) cts
	$(PNR_ROUTE_MAKE) grt
	$(PNR_ROUTE_MAKE) 5_2_route
	$(PNR_ROUTE_MAKE) 5_3_fillcell
	$(PNR_ROUTE_MAKE) $(PNR_BASE_LOGS)/6_report.log
	$(call released_def,$(PNR_BASE_RESULTS)/6_final.def,$(PNR_START_DEF),start_def,start,1.1)

# Functional ECO on the start database, then the final report and GDS of
# the variant. The stage is redone when the content of an input changes.
PNR_ECO_INPUTS = $(PNR_START_DEF) $(PNR_PROJECT)/flow/functional_eco.tcl $(PNR_PROJECT)/build/eco_patch/cells.tcl \
                 $(PNR_PROJECT)/eco/gpm_regs_patch_taps.tcl $(PNR_PROJECT)/build/synth_eco/gpm_array.v \
                 $(PNR_WORK)/scan_chains.txt $(PNR_PROJECT)/constraints/gpm_array_func.sdc $(PNR_ROUTE_CONFIG)
PNR_ECO_STAMP  = $(PNR_STAMPS)/functional_eco.sha256
PNR_ECO_RUN    = $(PNR_ROUTE_MAKE) FLOW_VARIANT=eco SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c'
PNR_ECO_THREADS = 8

.PHONY: start functional-eco eco-stamp

eco-stamp: start eco-patch synth-eco
	@mkdir -p $(PNR_STAMPS)
	@sum=$$(cat $(PNR_ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" != "$$(cat $(PNR_ECO_STAMP) 2>/dev/null)" ] || [ ! -f $(PNR_ECO_RESULTS)/6_final.odb ]; then \
	  echo "functional ECO: inputs changed, redoing it"; \
	  rm -rf $(PNR_ECO_RESULTS) $(PNR_ECO_LOGS) $(PNR_ECO_REPORTS); \
	  echo $$sum > $(PNR_ECO_STAMP); \
	fi

functional-eco: eco-stamp
	@if [ ! -f $(PNR_ECO_RESULTS)/6_final.odb ]; then \
	  set -e; \
	  mkdir -p $(PNR_ECO_RESULTS) $(PNR_ECO_LOGS) $(PNR_ECO_REPORTS); \
	  $(PNR_ECO_RUN) NUM_CORES=$(PNR_ECO_THREADS) run RUN_SCRIPT=$(PNR_PROJECT)/flow/functional_eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_functional_eco \
	    ECO_START_DB=$(PNR_BASE_RESULTS)/6_final.odb ECO_START_SPEF=$(PNR_BASE_RESULTS)/6_final.spef \
	    ECO_CONSTRAINTS=$(PNR_PROJECT)/constraints/gpm_array_func.sdc \
	    ECO_CELLS=$(PNR_PROJECT)/build/eco_patch/cells.tcl ECO_TAPS=$(PNR_PROJECT)/eco/gpm_regs_patch_taps.tcl \
	    ECO_SYNTH_NETLIST=$(PNR_PROJECT)/build/synth_eco/gpm_array.v \
	    ECO_CHAINS_IN=$(PNR_WORK)/scan_chains.txt ECO_CHAINS_OUT=$(PNR_ECO_RESULTS)/scan_chains.txt \
	    ECO_SUMMARY=$(PNR_ECO_RESULTS)/eco_summary.txt ECO_REPLACED_FILL=$(PNR_ECO_RESULTS)/replaced_fill.txt; \
	  cp $(PNR_BASE_RESULTS)/6_1_fill.sdc $(PNR_ECO_RESULTS)/6_1_fill.sdc; \
	  $(PNR_ECO_RUN) do-6_report; \
	fi

# Routed DEF of release 1.2, against which the pins and outline are frozen.
# It must be that release's, byte for byte.
PNR_RELEASE_1_2_DEF := $(PNR_WORK)/release_1_2.def

release-1-2: functional-eco
	$(call released_def,$(PNR_ECO_RESULTS)/6_final.def,$(PNR_RELEASE_1_2_DEF),release_1_2_def,release-1-2,1.2)

# The layout of release 2.0: the design's RTL from synthesis to fill with
# spare cells, at the frozen outline. Its stages keep stamps of their own.
PNR_SPARE_NETLIST := $(PNR_PROJECT)/build/synth_rtl/gpm_array.v
PNR_SPARE_CONFIG  := $(PNR_PROJECT)/flow/spare.mk
PNR_SPARE_STAMPS  := $(PNR_STAMPS)/spare
PNR_SPARE_CHAINS  := $(PNR_SPARE_RESULTS)/scan_chains.txt
PNR_SPARE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(PNR_WORK) OPENROAD_EXE=/usr/local/bin/laypnr FLOW_VARIANT=$(PNR_SPARE_VARIANT) \
  ECO_REPAIR_SETTINGS=$(PNR_PROJECT)/tools/eco_repair_settings.tcl \
  SYNTH_NETLIST_FILES=$(PNR_SPARE_NETLIST) SDC_FILE=$(PNR_SDC) DESIGN_CONFIG=$(PNR_SPARE_CONFIG) \
  -o $(PNR_SPARE_RESULTS)/1_2_yosys.v -o $(PNR_SPARE_RESULTS)/1_2_yosys.sdc
PNR_SPARE_RUN = $(PNR_SPARE_MAKE) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run

# Inputs of each stage of the variant. Its settings file includes those of
# the other stages, so that any setting redoes the variant from the floorplan.
PNR_SPARE_INPUTS_1_synth             = $(PNR_SPARE_NETLIST) $(PNR_SDC_FILES) $(PNR_VIEWS)
PNR_SPARE_INPUTS_2_1_floorplan       = $(PNR_INPUTS_2_1_floorplan) $(PNR_ROUTE_CONFIG) $(PNR_SPARE_CONFIG)
PNR_SPARE_INPUTS_2_2_floorplan_macro = $(PNR_INPUTS_2_2_floorplan_macro)
PNR_SPARE_INPUTS_2_4_floorplan_pdn   = $(PNR_INPUTS_2_4_floorplan_pdn)
PNR_SPARE_INPUTS_3_3_place_gp        = $(PNR_INPUTS_3_3_place_gp) $(PNR_FLOW)/spares.tcl $(PNR_FLOW)/clock_arrival.tcl
PNR_SPARE_INPUTS_3_4_place_resized   = $(PNR_INPUTS_3_4_place_resized)
PNR_SPARE_INPUTS_3_5_place_dp        = $(PNR_INPUTS_3_5_place_dp)
PNR_SPARE_INPUTS_4_1_cts             = $(PNR_INPUTS_4_1_cts)
PNR_SPARE_INPUTS_5_1_grt             = $(PNR_INPUTS_5_1_grt)
PNR_SPARE_INPUTS_5_3_fillcell        = $(PNR_INPUTS_5_3_fillcell) $(PNR_PROJECT)/tools/eco_repair_settings.tcl
PNR_SPARE_INPUTS_6_report            = $(PNR_INPUTS_6_report)
PNR_SPARE_PRODUCT_6_report           = $(PNR_SPARE_LOGS)/6_report.log

spare-stamps: $(PNR_SPARE_NETLIST) $(PNR_VIEWS)
	$(call pnr_stamp,$(PNR_SPARE_RESULTS),$(PNR_SPARE_STAMPS),$(PNR_SPARE_NETLIST),PNR_SPARE_INPUTS,PNR_SPARE_PRODUCT)

# Routed DEF of release 2.0, from the final report of the variant, on
# which the metal ECO starts. It must be that release's, byte for byte.
# The post-route optimization runs ahead of the fill cells, in that stage.
PNR_RELEASE_2_0_DEF := $(PNR_WORK)/release_2_0.def

.PHONY: release-2-0 metal-eco-patch metal-eco-map metal-eco

release-2-0: spare-stamps
	$(PNR_SPARE_MAKE) place
	$(PNR_SPARE_MAKE) cts
	$(PNR_SPARE_MAKE) grt
	$(PNR_SPARE_MAKE) 5_2_route
	$(PNR_SPARE_MAKE) 5_3_fillcell
	$(PNR_SPARE_MAKE) $(PNR_SPARE_LOGS)/6_report.log
	$(call released_def,$(PNR_SPARE_RESULTS)/6_final.def,$(PNR_RELEASE_2_0_DEF),release_2_0_def,release-2-0,2.0)

# GDS of release 2.0's layout, against which the metal ECO's DRC windows
# are compared
.PHONY: release-2-0-gds

release-2-0-gds: release-2-0
	$(PNR_SPARE_MAKE) do-gds

# A metal ECO runs on the routed database of a start release, as a flow
# variant of its own. Each release gives its start and its patch, and the
# rules below are made for it by metal_eco_rules: the patch synthesized onto
# the masters of the start's free spares, the map of the changed registers,
# bound nets and nearest free spares, and the edits and the route of the
# changed nets on the start's database, checked net by net against the
# start's DEF, with the variant's final report.
#
# Release 2.1 on release 2.0's spares
METAL_ECO_2_1_START_TARGET := release-2-0
METAL_ECO_2_1_START_DEF    := $(PNR_RELEASE_2_0_DEF)
METAL_ECO_2_1_START        := $(PNR_SPARE_RESULTS)
METAL_ECO_2_1_CONFIG       := $(PNR_SPARE_CONFIG)
METAL_ECO_2_1_NETLIST      := $(PNR_SPARE_NETLIST)
METAL_ECO_2_1_CHAINS       := $(PNR_SPARE_CHAINS)
METAL_ECO_2_1_OLD_SYNTH    := synth-rtl $(PNR_PROJECT)/build/synth_rtl/gpm_array.v
METAL_ECO_2_1_NEW_SYNTH    := synth-new $(PNR_PROJECT)/build/synth_2_1/gpm_array.v
METAL_ECO_2_1_TOP          := gpm_regs_2_1_patch
METAL_ECO_2_1_VARIANT      := metal_eco
METAL_ECO_2_1_STAMP        := metal_eco

# Both route the changed nets on M2 to M4, with the router's threads pinned
METAL_ECO_LAYERS  := M2-M4
PNR_METAL_THREADS := 8

# Make the rules of a release's metal ECO: $(1) is the release as in the
# names above (2_1), $(2) the same with a dot (2.1). Targets:
# metal-eco-patch-$(1), metal-eco-map-$(1) and metal-eco-$(1).
define metal_eco_rules
METAL_ECO_$(1)_WORK    := $(PNR_WORK)/$$(METAL_ECO_$(1)_VARIANT)
METAL_ECO_$(1)_PATCH   := $(PNR_PROJECT)/eco/$$(METAL_ECO_$(1)_TOP).sv
METAL_ECO_$(1)_BIND    := $(PNR_PROJECT)/eco/$$(METAL_ECO_$(1)_TOP).bind
METAL_ECO_$(1)_AVOID   := $$(wildcard $(PNR_PROJECT)/eco/$$(METAL_ECO_$(1)_TOP).avoid)
METAL_ECO_$(1)_RESULTS := $(PNR_WORK)/results/asap7/gpm_array/$$(METAL_ECO_$(1)_VARIANT)
METAL_ECO_$(1)_LOGS    := $(PNR_WORK)/logs/asap7/gpm_array/$$(METAL_ECO_$(1)_VARIANT)
METAL_ECO_$(1)_REPORTS := $(PNR_WORK)/reports/asap7/gpm_array/$$(METAL_ECO_$(1)_VARIANT)
METAL_ECO_$(1)_MAKE = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  WORK_HOME=$(PNR_WORK) OPENROAD_EXE=/usr/local/bin/laypnr FLOW_VARIANT=$$(METAL_ECO_$(1)_VARIANT) \
  SYNTH_NETLIST_FILES=$$(METAL_ECO_$(1)_NETLIST) SDC_FILE=$(PNR_SDC) DESIGN_CONFIG=$$(METAL_ECO_$(1)_CONFIG) \
  -o $$(METAL_ECO_$(1)_RESULTS)/1_2_yosys.v -o $$(METAL_ECO_$(1)_RESULTS)/1_2_yosys.sdc
METAL_ECO_$(1)_RUN = $$(METAL_ECO_$(1)_MAKE) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run
METAL_ECO_$(1)_MAP_INPUTS = $$(METAL_ECO_$(1)_START)/6_final.v $$(METAL_ECO_$(1)_START_DEF) \
  $$(lastword $$(METAL_ECO_$(1)_OLD_SYNTH)) $$(lastword $$(METAL_ECO_$(1)_NEW_SYNTH)) \
  $$(METAL_ECO_$(1)_WORK)/patch/$$(METAL_ECO_$(1)_TOP).v $$(METAL_ECO_$(1)_BIND) $$(METAL_ECO_$(1)_AVOID) \
  $(PNR_PROJECT)/flow/metal_eco_map.py $(PNR_PROJECT)/flow/netlist_sim.py $(PNR_PROJECT)/flow/spare_check.py $(PNR_VIEWS)
METAL_ECO_$(1)_INPUTS = $$(METAL_ECO_$(1)_START_DEF) $$(METAL_ECO_$(1)_WORK)/map/edits.tcl \
  $$(METAL_ECO_$(1)_WORK)/map/changed_nets.txt \
  $(PNR_PROJECT)/flow/metal_eco.tcl $(PNR_PROJECT)/flow/metal_eco_compare.py \
  $$(METAL_ECO_$(1)_START)/6_1_fill.sdc $$(METAL_ECO_$(1)_CONFIG) $(PNR_ROUTE_CONFIG) $(PNR_CONFIG) $(PNR_INPUTS_6_report)

.PHONY: metal-eco-patch-$(1) metal-eco-map-$(1) metal-eco-$(1)

# Patch of release $(2), synthesized onto the masters of the free spares
metal-eco-patch-$(1): $$(METAL_ECO_$(1)_START_TARGET)
	@mkdir -p $$(METAL_ECO_$(1)_WORK)/patch
	python3 $(PNR_PROJECT)/flow/metal_eco_map.py --masters $$(METAL_ECO_$(1)_START_DEF) > $$(METAL_ECO_$(1)_WORK)/patch/spare_masters.new
	@sum=$$$$(cat $$(METAL_ECO_$(1)_WORK)/patch/spare_masters.new $$(METAL_ECO_$(1)_PATCH) $(PNR_PROJECT)/tools/synth_spare_patch.tcl | sha256sum); \
	if [ "$$$$sum" != "$$$$(cat $$(METAL_ECO_$(1)_WORK)/patch/inputs.sha256 2>/dev/null)" ] || [ ! -f $$(METAL_ECO_$(1)_WORK)/patch/$$(METAL_ECO_$(1)_TOP).v ]; then \
	  set -e; \
	  mv $$(METAL_ECO_$(1)_WORK)/patch/spare_masters.new $$(METAL_ECO_$(1)_WORK)/patch/spare_masters.txt; \
	  rm -rf $$(METAL_ECO_$(1)_WORK)/patch/stages; \
	  bash -o pipefail -c '$$(GATESYN) --run-record $$(METAL_ECO_$(1)_WORK)/patch/run.json $(PNR_PROJECT)/tools/synth_spare_patch.tcl \
	    $$(METAL_ECO_$(1)_WORK)/patch $$(METAL_ECO_$(1)_PATCH) $$(METAL_ECO_$(1)_TOP) 2>&1 | tee $$(METAL_ECO_$(1)_WORK)/patch/synth.log'; \
	  echo "$$$$sum" > $$(METAL_ECO_$(1)_WORK)/patch/inputs.sha256; \
	fi

# Changed registers, the nets that the patch's inputs take, and the nearest
# free spare for each of its cells
metal-eco-map-$(1): metal-eco-patch-$(1) $$(firstword $$(METAL_ECO_$(1)_OLD_SYNTH)) $$(firstword $$(METAL_ECO_$(1)_NEW_SYNTH))
	@sum=$$$$(cat $$(METAL_ECO_$(1)_MAP_INPUTS) | sha256sum); \
	if [ "$$$$sum" != "$$$$(cat $$(METAL_ECO_$(1)_WORK)/map/inputs.sha256 2>/dev/null)" ] || [ ! -f $$(METAL_ECO_$(1)_WORK)/map/edits.tcl ]; then \
	  set -e; \
	  rm -rf $$(METAL_ECO_$(1)_WORK)/map; \
	  python3 $(PNR_PROJECT)/flow/metal_eco_map.py --base-netlist $$(METAL_ECO_$(1)_START)/6_final.v \
	    --base-def $$(METAL_ECO_$(1)_START_DEF) --old-synth $$(lastword $$(METAL_ECO_$(1)_OLD_SYNTH)) \
	    --new-synth $$(lastword $$(METAL_ECO_$(1)_NEW_SYNTH)) --patch $$(METAL_ECO_$(1)_WORK)/patch/$$(METAL_ECO_$(1)_TOP).v \
	    --patch-top $$(METAL_ECO_$(1)_TOP) --bind $$(METAL_ECO_$(1)_BIND) --views $(PNR_VIEWS) --prefix eco_$(1)_ \
	    --layers $(METAL_ECO_LAYERS) --out $$(METAL_ECO_$(1)_WORK)/map \
	    $$(if $$(METAL_ECO_$(1)_AVOID),--avoid $$(METAL_ECO_$(1)_AVOID)); \
	  echo "$$$$sum" > $$(METAL_ECO_$(1)_WORK)/map/inputs.sha256; \
	fi

# The edits and the route of the changed nets on the start's database,
# checked net by net against the start's DEF, and the final report of the
# variant
metal-eco-$(1): metal-eco-map-$(1)
	@mkdir -p $(PNR_STAMPS)
	@sum=$$$$(cat $$(METAL_ECO_$(1)_INPUTS) | sha256sum); \
	if [ "$$$$sum" != "$$$$(cat $(PNR_STAMPS)/$$(METAL_ECO_$(1)_STAMP).sha256 2>/dev/null)" ] || [ ! -f $$(METAL_ECO_$(1)_RESULTS)/6_final.odb ]; then \
	  set -e; \
	  echo "metal ECO: inputs changed, redoing it"; \
	  rm -rf $$(METAL_ECO_$(1)_RESULTS) $$(METAL_ECO_$(1)_LOGS) $$(METAL_ECO_$(1)_REPORTS) $$(METAL_ECO_$(1)_WORK)/route; \
	  mkdir -p $$(METAL_ECO_$(1)_RESULTS) $$(METAL_ECO_$(1)_LOGS) $$(METAL_ECO_$(1)_REPORTS) $$(METAL_ECO_$(1)_WORK)/route; \
	  $$(METAL_ECO_$(1)_RUN) NUM_CORES=$(PNR_METAL_THREADS) RUN_SCRIPT=$(PNR_PROJECT)/flow/metal_eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_metal_eco METAL_ECO_START_DB=$$(METAL_ECO_$(1)_START)/6_final.odb \
	    METAL_ECO_EDITS=$$(METAL_ECO_$(1)_WORK)/map/edits.tcl METAL_ECO_CHANGED_NETS=$$(METAL_ECO_$(1)_WORK)/map/changed_nets.txt \
	    METAL_ECO_LAYERS=$(METAL_ECO_LAYERS) METAL_ECO_DIR=$$(METAL_ECO_$(1)_WORK)/route; \
	  python3 $(PNR_PROJECT)/flow/metal_eco_compare.py $$(METAL_ECO_$(1)_START_DEF) $$(METAL_ECO_$(1)_WORK)/route/eco.def \
	    $$(METAL_ECO_$(1)_WORK)/map/changed_nets.txt --layers $(METAL_ECO_LAYERS); \
	  cp $$(METAL_ECO_$(1)_START)/6_1_fill.sdc $$(METAL_ECO_$(1)_RESULTS)/6_1_fill.sdc; \
	  cp $$(METAL_ECO_$(1)_CHAINS) $$(METAL_ECO_$(1)_RESULTS)/scan_chains.txt; \
	  $$(METAL_ECO_$(1)_MAKE) NUM_CORES=$(PNR_METAL_THREADS) do-6_report; \
	  echo "$$$$sum" > $(PNR_STAMPS)/$$(METAL_ECO_$(1)_STAMP).sha256; \
	fi
endef

$(eval $(call metal_eco_rules,2_1,2.1))

# Names that the records and the other make files use for release 2.1's
METAL_ECO_WORK    := $(METAL_ECO_2_1_WORK)
PNR_METAL_VARIANT := $(METAL_ECO_2_1_VARIANT)
PNR_METAL_RESULTS := $(METAL_ECO_2_1_RESULTS)
PNR_METAL_LOGS    := $(METAL_ECO_2_1_LOGS)
PNR_METAL_MAKE     = $(METAL_ECO_2_1_MAKE)

.PHONY: metal-eco-patch metal-eco-map metal-eco

metal-eco-patch: metal-eco-patch-2_1
metal-eco-map: metal-eco-map-2_1
metal-eco: metal-eco-2_1

# Worst paths through the spares that a metal ECO used, in each mode at each
# corner, against the start's worst setup at SS and hold at FF less the
# 2 ps that the change may cost: $(1) the ECO's work folder, $(2) the
# variant, $(3) the floors (ps), $(4) labels and start patterns, $(5) the
# output folder, $(6) the target's name
define metal_eco_paths
	rm -rf $(5)
	mkdir -p $(5)
	awk '$$1 == "used" {print $$2}' $(1)/map/spare_map.txt | sort -u > $(5)/cells.txt
	status=0; \
	for corner in slow typical fast; do \
	  for mode in func shift capture; do \
	    $(PNR_FLOW_MAKE) DESIGN_CONFIG=$(PNR_ROUTE_CONFIG) FLOW_VARIANT=$(2) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	      RUN_SCRIPT=$(PNR_PROJECT)/flow/eco_paths.tcl RUN_LOG_NAME_STEM=metal_eco_paths_$${mode}_$$corner \
	      ECO_PATHS_MODE=$$mode ECO_PATHS_CORNER=$$corner ECO_PATHS_CELLS=$(5)/cells.txt \
	      ECO_PATHS_FLOORS='$(3)' ECO_PATHS_FROM='$(4)' \
	      ECO_PATHS_SDC=$(PNR_PROJECT)/constraints/gpm_array_$$mode.sdc \
	      > $(5)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^ECO paths:' $(5)/$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "$(6): FAIL"; else echo "$(6): PASS"; fi; \
	exit $$status
endef

# Release 2.1's, from the read address and the error bits
.PHONY: metal-eco-paths-2-1

metal-eco-paths-2-1: release-2-1
	$(call metal_eco_paths,$(METAL_ECO_2_1_WORK),$(METAL_ECO_2_1_VARIANT),24.9 4.9,address s_axi_araddr* errors u_regs.err_status_q*,$(PNR_WORK)/metal_eco_paths,metal-eco-paths-2-1)

# Pictures of a metal ECO's layout with the used spares marked and the
# changed nets drawn, whole and in a window around the change. The
# reclaimed buffers' output nets have no wire left. Arguments: the ECO's
# work folder, its routed DEF, the pictures' name and the window (um).
PNR_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

define metal_eco_picture
	mkdir -p $(1)/picture
	awk '$$1 == "used" {print $$2}' $(1)/map/spare_map.txt | sort -u > $(1)/picture/used_spares.txt
	awk 'NR == FNR {if ($$1 == "reclaimed" && $$5 == "Y") kept[$$6] = 1; next} !($$1 in kept)' \
	  $(1)/map/spare_map.txt $(1)/map/changed_nets.txt > $(1)/picture/nets.txt
	python3 $(PNR_PROJECT)/flow/eco_picture.py $(2) $(1)/picture/used_spares.txt \
	  $(1)/picture/$(3).ppm --lef $(PNR_IMAGE_LEFS) $(PNR_TECH_LEF) \
	  --nets $(1)/picture/nets.txt --pixels-per-um 2.12
	python3 $(PNR_PROJECT)/flow/eco_picture.py $(2) $(1)/picture/used_spares.txt \
	  $(1)/picture/$(3)_close.ppm --lef $(PNR_IMAGE_LEFS) $(PNR_TECH_LEF) \
	  --nets $(1)/picture/nets.txt --window $(4) --pixels-per-um 16.3
	convert $(1)/picture/$(3).ppm $(PNR_PROJECT)/doc/images/$(3).png
	convert $(1)/picture/$(3)_close.ppm $(PNR_PROJECT)/doc/images/$(3)_close.png
endef

.PHONY: metal-eco-picture-2-1

metal-eco-picture-2-1: release-2-1
	$(call metal_eco_picture,$(METAL_ECO_WORK),$(PNR_RELEASE_2_1_DEF),metal_eco_2_1,123 118 172 226)

# Routed DEF of release 2.1, from the final report of the metal ECO, against
# which release 3.0's pins and outline are frozen. It must be that
# release's, byte for byte.
PNR_RELEASE_2_1_DEF := $(PNR_WORK)/release_2_1.def

.PHONY: release-2-1

release-2-1: metal-eco
	$(call released_def,$(PNR_METAL_RESULTS)/6_final.def,$(PNR_RELEASE_2_1_DEF),release_2_1_def,release-2-1,2.1)

# GDS of release 2.1's layout
.PHONY: release-2-1-gds

release-2-1-gds: release-2-1
	$(PNR_METAL_MAKE) do-gds

# The layout of release 3.0: release 2.1's RTL from synthesis to fill, with
# spare cells, at the frozen outline. Its stages keep stamps of their own.
PNR_3_0_NETLIST ?= $(PNR_PROJECT)/build/synth_2_1/gpm_array.v
PNR_3_0_CONFIG  := $(PNR_PROJECT)/flow/release_3_0.mk
PNR_3_0_PLACE_SETTINGS      := $(PNR_PROJECT)/tools/place_settings_3_0.tcl
PNR_3_0_CLOCK_SETTINGS      := $(PNR_PROJECT)/tools/clock_tree_settings_3_0.tcl
PNR_3_0_POST_ROUTE_SETTINGS := $(PNR_PROJECT)/tools/post_route_settings_3_0.tcl
PNR_3_0_STAMPS  := $(PNR_STAMPS)/$(PNR_VARIANT)
PNR_3_0_PLACED_CHAINS := $(PNR_RESULTS)/scan_chains.txt
PNR_3_0_CHAINS        := $(PNR_RESULTS)/scan_chains_ordered.txt
PNR_3_0_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(PNR_WORK) OPENROAD_EXE=/usr/local/bin/laypnr FLOW_VARIANT=$(PNR_VARIANT) \
  PLACE_REPAIR_SETTINGS=$(PNR_3_0_PLACE_SETTINGS) CLOCK_TREE_REPAIR_SETTINGS=$(PNR_3_0_CLOCK_SETTINGS) \
  ECO_REPAIR_SETTINGS=$(PNR_3_0_POST_ROUTE_SETTINGS) \
  SYNTH_NETLIST_FILES=$(PNR_3_0_NETLIST) SDC_FILE=$(PNR_SDC) DESIGN_CONFIG=$(PNR_3_0_CONFIG) $(PNR_TRIAL_SETTINGS) \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc
PNR_3_0_RUN = $(PNR_3_0_MAKE) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run

# A trial runs as a variant of its own (PNR_VARIANT=name) with settings on
# top of the variant's (PNR_TRIAL_SETTINGS='NAME=value ...'). The settings
# count in its stamps from the floorplan on.
PNR_TRIAL_SETTINGS ?=
PNR_3_0_TRIAL_FILE := $(PNR_3_0_STAMPS)/trial_settings.txt

# Inputs of each stage: those of release 2.0's layout and the variant's
# settings, which count from the floorplan on
PNR_3_0_INPUTS_1_synth             = $(PNR_3_0_NETLIST) $(PNR_SDC_FILES) $(PNR_VIEWS)
PNR_3_0_INPUTS_2_1_floorplan       = $(PNR_SPARE_INPUTS_2_1_floorplan) $(PNR_3_0_CONFIG) $(PNR_3_0_TRIAL_FILE)
PNR_3_0_INPUTS_2_2_floorplan_macro = $(PNR_SPARE_INPUTS_2_2_floorplan_macro)
PNR_3_0_INPUTS_2_4_floorplan_pdn   = $(PNR_SPARE_INPUTS_2_4_floorplan_pdn)
PNR_3_0_INPUTS_3_3_place_gp        = $(PNR_SPARE_INPUTS_3_3_place_gp)
PNR_3_0_INPUTS_3_4_place_resized   = $(PNR_SPARE_INPUTS_3_4_place_resized)
PNR_3_0_INPUTS_3_5_place_dp        = $(PNR_SPARE_INPUTS_3_5_place_dp) $(PNR_3_0_PLACE_SETTINGS)
PNR_3_0_INPUTS_4_1_cts             = $(PNR_SPARE_INPUTS_4_1_cts) $(PNR_FLOW)/scan_order.tcl $(PNR_FLOW)/scan_nets.tcl \
                                     $(PNR_3_0_CLOCK_SETTINGS)
PNR_3_0_INPUTS_5_1_grt             = $(PNR_SPARE_INPUTS_5_1_grt)
PNR_3_0_INPUTS_5_3_fillcell        = $(PNR_INPUTS_5_3_fillcell) $(PNR_3_0_POST_ROUTE_SETTINGS)
PNR_3_0_INPUTS_6_report            = $(PNR_SPARE_INPUTS_6_report)
PNR_3_0_PRODUCT_6_report           = $(PNR_LOGS)/6_report.log

.PHONY: pnr-3-0-stamps

pnr-3-0-stamps: $(PNR_3_0_NETLIST) $(PNR_VIEWS)
	@mkdir -p $(PNR_3_0_STAMPS)
	@echo '$(PNR_TRIAL_SETTINGS)' > $(PNR_3_0_TRIAL_FILE).new
	@if cmp -s $(PNR_3_0_TRIAL_FILE).new $(PNR_3_0_TRIAL_FILE); then rm $(PNR_3_0_TRIAL_FILE).new; \
	  else mv $(PNR_3_0_TRIAL_FILE).new $(PNR_3_0_TRIAL_FILE); fi
	$(call pnr_stamp,$(PNR_RESULTS),$(PNR_3_0_STAMPS),$(PNR_3_0_NETLIST),PNR_3_0_INPUTS,PNR_3_0_PRODUCT)

place: pnr-3-0-stamps
	$(PNR_3_0_MAKE) place
	$(PNR_3_0_MAKE) 3_place.odb.def

cts: place
	$(PNR_3_0_MAKE) cts

global-route: cts
	$(PNR_3_0_MAKE) grt

route: global-route
	$(PNR_3_0_MAKE) 5_2_route

# The post-route optimization runs ahead of the fill cells, in the same stage
eco: route
	$(PNR_3_0_MAKE) 5_3_fillcell

# Final report of the variant, which writes its database, DEF and SPEF
.PHONY: final-report

final-report: eco
	$(PNR_3_0_MAKE) $(PNR_LOGS)/6_report.log

# Routed DEF of release 3.0, from the final report of its variant, on
# which the metal ECO of release 3.1 starts. It must be that release's,
# byte for byte.
.PHONY: release-3-0

release-3-0: final-report
	$(call released_def,$(PNR_RESULTS)/6_final.def,$(PNR_WORK)/release_3_0.def,release_3_0_def,release-3-0,3.0)

# Release 3.1 on release 3.0's spares
METAL_ECO_3_1_START_TARGET := release-3-0
METAL_ECO_3_1_START_DEF    := $(PNR_WORK)/release_3_0.def
METAL_ECO_3_1_START        := $(PNR_RESULTS)
METAL_ECO_3_1_CONFIG       := $(PNR_3_0_CONFIG)
METAL_ECO_3_1_NETLIST      := $(PNR_3_0_NETLIST)
METAL_ECO_3_1_CHAINS       := $(PNR_3_0_CHAINS)
METAL_ECO_3_1_OLD_SYNTH    := synth-new $(PNR_PROJECT)/build/synth_2_1/gpm_array.v
METAL_ECO_3_1_NEW_SYNTH    := synth-3-1 $(PNR_PROJECT)/build/synth_3_1/gpm_array.v
METAL_ECO_3_1_TOP          := gpm_regs_3_1_patch
METAL_ECO_3_1_VARIANT      := metal_eco_3_1
METAL_ECO_3_1_STAMP        := metal_eco_3_1

$(eval $(call metal_eco_rules,3_1,3.1))

# GDS of release 3.0's layout, against which the metal ECO's DRC windows
# are compared
.PHONY: release-3-0-gds

release-3-0-gds: release-3-0
	$(PNR_3_0_MAKE) do-gds

# Views that sign-off reads, from the final report of release 3.1's metal
# ECO. The spare flip-flops keep their places in the chains.
final: metal-eco-3_1
	cp $(PNR_FINAL_RESULTS)/6_final.def $(PNR_WORK)/final.def
	cp $(PNR_FINAL_RESULTS)/6_final.v $(PNR_WORK)/final.v
	cp $(PNR_3_0_CHAINS) $(PNR_WORK)/scan_chains_final.txt

# Release 3.1's, from the read address, the error bits and the error clears
.PHONY: metal-eco-paths

metal-eco-paths: final
	$(call metal_eco_paths,$(METAL_ECO_3_1_WORK),$(METAL_ECO_3_1_VARIANT),21.1 4.9,address s_axi_araddr* errors u_regs.err_status_q* clears u_regs.err_clear_q*,$(PNR_WORK)/metal_eco_3_1_paths,metal-eco-paths)

# Release 3.1's pictures
.PHONY: metal-eco-picture

metal-eco-picture: final
	$(call metal_eco_picture,$(METAL_ECO_3_1_WORK),$(PNR_WORK)/final.def,metal_eco_3_1,108 104 158 136)

# KLayout merges the GDS
gds: final
	$(METAL_ECO_3_1_MAKE) do-gds
	cp $(PNR_FINAL_RESULTS)/6_final.gds $(PNR_WORK)/final.gds

# Cells that the ECO of release 1.2 added, the worst paths through them in
# each mode at each corner, and a picture of that layout with them marked
PNR_ECO_CELLS := $(PNR_WORK)/eco_added.txt
PNR_ECO_PATHS := $(PNR_WORK)/eco_paths
PNR_IMAGE_LEFS = $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

.PHONY: eco-added eco-paths eco-picture

eco-added: release-1-2
	python3 $(PNR_PROJECT)/flow/eco_added.py $(PNR_START_DEF) $(PNR_RELEASE_1_2_DEF) --names $(PNR_ECO_CELLS)

eco-paths: eco-added
	rm -rf $(PNR_ECO_PATHS)
	mkdir -p $(PNR_ECO_PATHS)
	status=0; \
	for corner in slow typical fast; do \
	  for mode in func shift capture; do \
	    $(PNR_ECO_RUN) run RUN_SCRIPT=$(PNR_PROJECT)/flow/eco_paths.tcl RUN_LOG_NAME_STEM=eco_paths_$${mode}_$$corner \
	      ECO_PATHS_MODE=$$mode ECO_PATHS_CORNER=$$corner ECO_PATHS_CELLS=$(PNR_ECO_CELLS) \
	      ECO_PATHS_SDC=$(PNR_PROJECT)/constraints/gpm_array_$$mode.sdc > $(PNR_ECO_PATHS)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^ECO paths:' $(PNR_ECO_PATHS)/$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco-paths: FAIL"; else echo "eco-paths: PASS"; fi; \
	exit $$status

eco-picture: eco-added
	python3 $(PNR_PROJECT)/flow/eco_picture.py $(PNR_RELEASE_1_2_DEF) $(PNR_ECO_CELLS) $(PNR_WORK)/eco_cells.ppm \
	  --lef $(PNR_IMAGE_LEFS)
	convert $(PNR_WORK)/eco_cells.ppm $(PNR_PROJECT)/doc/images/eco_cells.png

# Picture of the final layout with the spare cells marked, and the figures
# of the spares that the record of the spare cells gives
.PHONY: spare-picture spare-report release-picture

# Picture of release 3.0's routed layout, its spare cells marked
release-picture: final
	python3 $(PNR_PROJECT)/flow/views/spare_list.py $(PNR_WORK)/final.def $(PNR_WORK)/spare_list.txt
	awk '!/^#/ && $$1 != "name" {print $$1}' $(PNR_WORK)/spare_list.txt > $(PNR_WORK)/spare_names.txt
	python3 $(PNR_PROJECT)/flow/eco_picture.py $(PNR_WORK)/final.def $(PNR_WORK)/spare_names.txt $(PNR_WORK)/release_3_0.ppm \
	  --lef $(PNR_IMAGE_LEFS) --pixels-per-um 2.12
	convert $(PNR_WORK)/release_3_0.ppm $(PNR_PROJECT)/doc/images/release_3_0.png

spare-picture: final
	python3 $(PNR_PROJECT)/flow/views/spare_list.py $(PNR_WORK)/final.def $(PNR_WORK)/spare_list.txt
	awk '!/^#/ && $$1 != "name" {print $$1}' $(PNR_WORK)/spare_list.txt > $(PNR_WORK)/spare_names.txt
	python3 $(PNR_PROJECT)/flow/eco_picture.py $(PNR_WORK)/final.def $(PNR_WORK)/spare_names.txt $(PNR_WORK)/spare_cells.ppm \
	  --lef $(PNR_IMAGE_LEFS)
	convert $(PNR_WORK)/spare_cells.ppm $(PNR_PROJECT)/doc/images/spare_cells.png

spare-report: final
	python3 $(PNR_PROJECT)/flow/spare_report.py $(PNR_WORK)/final.def $(PNR_WORK)/scan_chains_final.txt \
	  --power $(PNR_PROJECT)/build/signoff/gpm_array/power/instances.tsv

# Insertion delay, skew and port-register arrival of each tree, in each mode
# and at each corner, on the final design and its extracted parasitics.
# The slow corner runs first, since the others scale its target.
PNR_CLOCK_REPORT := $(PNR_WORK)/clock_report

clock-report: final
	rm -rf $(PNR_CLOCK_REPORT)
	mkdir -p $(PNR_CLOCK_REPORT)
	status=0; \
	for corner in slow typical fast; do \
	  for mode in func shift capture; do \
	    $(PNR_ROUTE_RUN) RUN_SCRIPT=$(PNR_PROJECT)/flow/clock_report.tcl \
	      RUN_LOG_NAME_STEM=clock_report_$${mode}_$$corner \
	      CLOCK_REPORT_MODE=$$mode CLOCK_REPORT_CORNER=$$corner \
	      CLOCK_REPORT_SDC=$(PNR_PROJECT)/constraints/gpm_array_$$mode.sdc \
	      CLOCK_REPORT_DIR=$(PNR_CLOCK_REPORT) || status=1; \
	  done; \
	done; \
	cat $(PNR_CLOCK_REPORT)/*.txt; \
	if [ $$status -ne 0 ]; then echo "clock-report: FAIL"; else echo "clock-report: PASS"; fi; \
	exit $$status

# Slack and trees of a trial's final report in each mode, at the slow and
# the fast corner, without copying it to the views of the final layout
PNR_TRIAL_TIMING := $(PNR_WORK)/trials/$(PNR_VARIANT)/clock_report

.PHONY: trial-timing

trial-timing: final-report
	rm -rf $(PNR_TRIAL_TIMING)
	mkdir -p $(PNR_TRIAL_TIMING)
	status=0; \
	for corner in slow fast; do \
	  for mode in func shift capture; do \
	    $(PNR_ROUTE_RUN) FLOW_VARIANT=$(PNR_VARIANT) RUN_SCRIPT=$(PNR_PROJECT)/flow/clock_report.tcl \
	      RUN_LOG_NAME_STEM=clock_report_$${mode}_$$corner \
	      CLOCK_REPORT_MODE=$$mode CLOCK_REPORT_CORNER=$$corner \
	      CLOCK_REPORT_SDC=$(PNR_PROJECT)/constraints/gpm_array_$$mode.sdc \
	      CLOCK_REPORT_DIR=$(PNR_TRIAL_TIMING) > /dev/null || status=1; \
	  done; \
	done; \
	cat $(PNR_TRIAL_TIMING)/*.txt; \
	exit $$status

# Every port path of func, and the paths between the clocks, timed with the
# neighbours' clocks at their tree latency and s_axi_aclk at both ends of its
# published window, at each corner. Each corner runs with the inputs driven
# as the functional constraints drive them, and from ideal pins as the
# hand-off views see them. PORT_TIMING_LATENCY_SHIFT moves the neighbours,
# and PORT_TIMING_EXTRA_OFFSETS adds offsets to time. The test modes'
# constraints are then read at each corner, and every port must have a setup
# and a hold path in some signed mode, and the scan enable one to every SE pin.
PNR_PORT_TIMING := $(PNR_WORK)/port_timing
PORT_TIMING_LATENCY_SHIFT ?= 0
PORT_TIMING_EXTRA_OFFSETS ?=
PORT_TIMING_SDC_drivers    := $(PNR_PROJECT)/constraints/gpm_array_func.sdc
PORT_TIMING_SDC_ideal-pins := $(PNR_PROJECT)/constraints/views/gpm_array_func.sdc

port-timing: clock-report
	rm -rf $(PNR_PORT_TIMING)
	mkdir -p $(PNR_PORT_TIMING)
	status=0; \
	for corner in slow typical fast; do \
	  for drive in drivers ideal-pins; do \
	    sdc=$(PORT_TIMING_SDC_drivers); \
	    if [ $$drive = ideal-pins ]; then sdc=$(PORT_TIMING_SDC_ideal-pins); fi; \
	    $(PNR_ROUTE_RUN) RUN_SCRIPT=$(PNR_PROJECT)/flow/port_timing.tcl \
	      RUN_LOG_NAME_STEM=port_timing_$${corner}_$$drive \
	      PORT_TIMING_CORNER=$$corner PORT_TIMING_DRIVE=$$drive PORT_TIMING_MODE=func PORT_TIMING_DIR=$(PNR_PORT_TIMING) \
	      PORT_TIMING_SDC=$$sdc PORT_TIMING_OFFSETS=$(PNR_PROJECT)/flow/clock_offset.tcl \
	      PORT_TIMING_CLOCK_REPORT=$(PNR_CLOCK_REPORT) \
	      PORT_TIMING_LATENCY_SHIFT='$(PORT_TIMING_LATENCY_SHIFT)' \
	      PORT_TIMING_EXTRA_OFFSETS='$(PORT_TIMING_EXTRA_OFFSETS)' > $(PNR_PORT_TIMING)/$${corner}_$$drive.log 2>&1 || status=1; \
	    grep '^Port timing:' $(PNR_PORT_TIMING)/$${corner}_$$drive.log || status=1; \
	  done; \
	  for mode in shift capture; do \
	    $(PNR_ROUTE_RUN) RUN_SCRIPT=$(PNR_PROJECT)/flow/port_timing.tcl \
	      RUN_LOG_NAME_STEM=port_timing_$${corner}_$$mode \
	      PORT_TIMING_CORNER=$$corner PORT_TIMING_DRIVE=drivers PORT_TIMING_MODE=$$mode PORT_TIMING_DIR=$(PNR_PORT_TIMING) \
	      PORT_TIMING_SDC=$(PNR_PROJECT)/constraints/gpm_array_$$mode.sdc \
	      > $(PNR_PORT_TIMING)/$${corner}_$$mode.log 2>&1 || status=1; \
	    grep '^Port timing:' $(PNR_PORT_TIMING)/$${corner}_$$mode.log || status=1; \
	  done; \
	done; \
	python3 $(PNR_PROJECT)/flow/port_modes.py $(PNR_PORT_TIMING) --config $(PNR_PROJECT)/signoff/gpm_array.toml || status=1; \
	if [ $$status -ne 0 ]; then echo "port-timing: FAIL"; else echo "port-timing: PASS"; fi; \
	exit $$status

# Worst setup and hold paths of each class of path, in each mode and at each
# corner, on the final design and its extracted parasitics. The reports and
# logs go to PNR_PATH_CLASSES.
PNR_PATH_CLASSES ?= $(PNR_WORK)/path_classes

path-classes: final
	rm -rf $(PNR_PATH_CLASSES)
	mkdir -p $(PNR_PATH_CLASSES)
	status=0; \
	for corner in slow typical fast; do \
	  for mode in func shift capture; do \
	    $(PNR_ROUTE_RUN) RUN_SCRIPT=$(PNR_PROJECT)/flow/path_classes.tcl \
	      RUN_LOG_NAME_STEM=path_classes_$${mode}_$$corner LOG_DIR=$(PNR_PATH_CLASSES) \
	      PATH_CLASSES_MODE=$$mode PATH_CLASSES_CORNER=$$corner \
	      PATH_CLASSES_SDC=$(PNR_PROJECT)/constraints/gpm_array_$$mode.sdc \
	      PATH_CLASSES_DIR=$(PNR_PATH_CLASSES) > /dev/null || status=1; \
	    grep -hE '^Path classes: (.* )?(PASS|FAIL|worst)' $(PNR_PATH_CLASSES)/path_classes_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "path-classes: FAIL"; else echo "path-classes: PASS"; fi; \
	exit $$status

clean-pnr:
	rm -rf $(PNR_WORK)/results $(PNR_WORK)/logs $(PNR_WORK)/reports $(PNR_WORK)/objects $(PNR_STAMPS)
