# Synthesis and SRAM views

GATESYN ?= gatesyn
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_DIR = build/synth
VIEWS_DIR = build/views
SYNTH_SOURCES = $(wildcard rtl/*.sv)
SYNTH_CONSTRAINTS = constraints/gpm_array_func.sdc
VIEWS = $(VIEWS_DIR)/fakeram_256x128.lib $(VIEWS_DIR)/fakeram_256x64.lib

.PHONY: views synth synth-trial

# SRAM views without power
views: $(VIEWS)

$(VIEWS) &: flow/sram_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
	$(PYTHON) flow/sram_views.py --out $(VIEWS_DIR)

# Netlist at the RTL's own LANES
synth: $(SYNTH_DIR)/gpm_array.v

# Resynthesize when the content of an input changes, not its date
SYNTH_STAMP = $(SYNTH_DIR)/inputs.sha256

$(SYNTH_STAMP): FORCE $(VIEWS)
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_SOURCES) $(SYNTH_CONSTRAINTS) tools/synth.tcl $(VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

$(SYNTH_DIR)/gpm_array.v: $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	bash -o pipefail -c '$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log'

# Trial netlist at another LANES (make synth-trial LANES=3), never used by the layout
LANES ?= 4
TRIAL_DIR = $(SYNTH_DIR)/trial_lanes_$(LANES)

synth-trial: $(TRIAL_DIR)/gpm_array.v

$(TRIAL_DIR)/gpm_array.v: $(SYNTH_SOURCES) $(SYNTH_CONSTRAINTS) tools/synth.tcl $(VIEWS)
	rm -rf $(TRIAL_DIR)/stages
	mkdir -p $(TRIAL_DIR)
	bash -o pipefail -c '$(GATESYN) --run-record $(TRIAL_DIR)/run.json tools/synth.tcl $(TRIAL_DIR) $(LANES) 2>&1 | tee $(TRIAL_DIR)/synth.log'
