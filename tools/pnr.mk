# Layout with laypnr on OpenROAD-flow-scripts

PNR_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_CONFIG  := $(PNR_PROJECT)/flow/config.mk
PNR_WORK    := $(PNR_PROJECT)/build/pnr
PNR_RESULTS := $(PNR_WORK)/results/asap7/gpm_array/base

PNR_NETLIST ?= $(PNR_PROJECT)/build/synth/gpm_array.v
PNR_SDC     ?= $(PNR_PROJECT)/constraints/gpm_array_flow.sdc
PNR_VIEWS   := $(PNR_PROJECT)/build/views/fakeram_256x128.lib \
               $(PNR_PROJECT)/build/views/fakeram_256x64.lib

# The synthesized netlist and SDC stand in for the flow's own synthesis,
# and -o keeps make from running it.
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_WORK) \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

# The flow's run target pipes into tee, so pipefail keeps a failed script failing
PNR_RUN = $(PNR_MAKE) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run

# Stages whose settings and hooks the flow does not track
PNR_HOOKS = 2_1_floorplan:config.mk,floorplan.tcl,scan_swap.tcl \
            2_4_floorplan_pdn:bumps.tcl \
            3_3_place_gp:scan_stitch.tcl

# The placed design as DEF, which sign-off and OpenROAD read
PLACED_DEF := $(PNR_RESULTS)/3_place.odb.def

.PHONY: pnr-inputs pnr-hooks floorplan place placed-image scan-swap-proof clean-pnr

# A new netlist or SDC restarts the flow at its first stage. The SDC is
# sourced where it lies, so that the files it sources are found.
$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST)
	@mkdir -p $(@D)
	cp $< $@
	rm -f $(PNR_RESULTS)/1_synth.odb

$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_SDC) $(wildcard $(dir $(PNR_SDC))*.sdc)
	@mkdir -p $(@D)
	echo "source $(PNR_SDC)" > $@
	rm -f $(PNR_RESULTS)/1_synth.odb

pnr-inputs: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(PNR_VIEWS)

# Drop the stage of a setting or hook that changed since the stage was saved
pnr-hooks: pnr-inputs
	@for entry in $(PNR_HOOKS); do \
	  stage=$${entry%%:*}; \
	  for script in $$(echo $${entry#*:} | tr , ' '); do \
	    if [ -f $(PNR_RESULTS)/$$stage.odb ] && \
	       [ $(PNR_PROJECT)/flow/$$script -nt $(PNR_RESULTS)/$$stage.odb ]; then \
	      echo "pnr: $$script changed, redoing $$stage"; \
	      rm -f $(PNR_RESULTS)/$$stage.odb; \
	    fi; \
	  done; \
	done

# Floorplan, macros, taps and power grid, each stage saved
floorplan: pnr-hooks
	$(PNR_MAKE) floorplan

# Global placement, repair and detailed placement
place: pnr-hooks
	$(PNR_MAKE) place
	$(PNR_MAKE) 3_place.odb.def

# OpenROAD draws the picture from the DEF, which it can read
placed-image: place
	QT_QPA_PLATFORM=offscreen $(PNR_RUN) OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(PNR_PROJECT)/flow/save_image.tcl RUN_LOG_NAME_STEM=placed_image \
	  IMAGE_DEF=$(PNR_RESULTS)/3_place.odb.def IMAGE_FILE=$(PNR_WORK)/placed.png

# Floorplan and scan targets on the placed design, for a check-placed
# target (CHECK_DEF=file checks a DEF in place of the database)
CHECK_PLACED = $(PNR_RUN) RUN_SCRIPT=$(PNR_PROJECT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
  PLACED_DB=$(PNR_RESULTS)/3_place.odb CHECK_DEF=$(CHECK_DEF) \
  SCAN_CHAIN_FILE=$(PNR_WORK)/scan_chains.txt \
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
	$(PNR_MAKE) 2_1_floorplan.odb.v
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

clean-pnr:
	rm -rf $(PNR_WORK)/results $(PNR_WORK)/logs $(PNR_WORK)/reports $(PNR_WORK)/objects
