# Synthesis and SRAM views

GATESYN ?= gatesyn
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_DIR = build/synth
VIEWS_DIR = build/views
SYNTH_SOURCES = $(wildcard rtl/*.sv)
SYNTH_CONSTRAINTS = constraints/gpm_array_func.sdc
SYNTH_SCRIPTS = tools/synth.tcl tools/synth_setup.tcl
VIEWS = $(VIEWS_DIR)/fakeram_256x128.lib $(VIEWS_DIR)/fakeram_256x64.lib

.PHONY: views synth synth-trial

# SRAM views without power
views: $(VIEWS)

$(VIEWS) &: flow/sram_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
	$(PYTHON) flow/sram_views.py --out $(VIEWS_DIR)

# RTL of release 2.1, whose layout release 3.0 is and on which the metal
# ECO of release 3.1 starts, made by reversing the release 3.1 change on a
# copy of rtl/ and checked file by file
RTL_2_1_DIR = build/rtl_2_1
RTL_2_1_PATCH = eco/rtl_3_1.patch
RTL_2_1_SUMS = eco/rtl_2_1.sha256
RTL_2_1_SOURCES = $(patsubst rtl/%,$(RTL_2_1_DIR)/rtl/%,$(SYNTH_SOURCES))
RTL_2_1_STAMP = $(RTL_2_1_DIR)/inputs.sha256

$(RTL_2_1_STAMP): FORCE
	@rm -rf $(RTL_2_1_DIR)/rtl
	@mkdir -p $(RTL_2_1_DIR)/rtl
	@cp $(SYNTH_SOURCES) $(RTL_2_1_DIR)/rtl/
	@patch -R -p1 -s -d $(RTL_2_1_DIR) < $(RTL_2_1_PATCH)
	@cd $(RTL_2_1_DIR) && sha256sum --quiet --strict -c $(abspath $(RTL_2_1_SUMS)) || \
	  { echo "release 2.1 RTL: the reversed change does not give release 2.1's RTL"; exit 1; }
	@sha256sum $(RTL_2_1_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RTL_2_1_SOURCES): $(RTL_2_1_STAMP) ;

# RTL of release 2.0, whose layout the metal ECO of release 2.1 starts from,
# made by reversing the release 2.1 change on a copy of release 2.1's RTL
# and checked file by file
BASE_DIR = build/rtl_2_0
BASE_PATCH = eco/rtl_2_1.patch
BASE_SUMS = eco/rtl_2_0.sha256
BASE_SOURCES = $(patsubst rtl/%,$(BASE_DIR)/rtl/%,$(SYNTH_SOURCES))
BASE_STAMP = $(BASE_DIR)/inputs.sha256

$(BASE_STAMP): $(RTL_2_1_STAMP) FORCE
	@rm -rf $(BASE_DIR)/rtl
	@mkdir -p $(BASE_DIR)/rtl
	@cp $(RTL_2_1_SOURCES) $(BASE_DIR)/rtl/
	@patch -R -p1 -s -d $(BASE_DIR) < $(BASE_PATCH)
	@cd $(BASE_DIR) && sha256sum --quiet --strict -c $(abspath $(BASE_SUMS)) || \
	  { echo "release 2.0 RTL: the reversed change does not give release 2.0's RTL"; exit 1; }
	@sha256sum $(BASE_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BASE_SOURCES): $(BASE_STAMP) ;

# RTL as frozen for the layout of release 1.1, made by reversing the
# release 1.2 change on a copy of release 2.0's RTL and checked file by file
START_DIR = build/start
START_PATCH = eco/rtl_1_2.patch
START_SUMS = eco/start_rtl.sha256
START_SOURCES = $(patsubst rtl/%,$(START_DIR)/rtl/%,$(SYNTH_SOURCES))
START_STAMP = $(START_DIR)/inputs.sha256

$(START_STAMP): $(BASE_STAMP) FORCE
	@rm -rf $(START_DIR)/rtl
	@mkdir -p $(START_DIR)/rtl
	@cp $(BASE_SOURCES) $(START_DIR)/rtl/
	@patch -R -p1 -s -d $(START_DIR) < $(START_PATCH)
	@cd $(START_DIR) && sha256sum --quiet --strict -c $(abspath $(START_SUMS)) || \
	  { echo "start RTL: the reversed change does not give the frozen RTL"; exit 1; }
	@sha256sum $(START_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(START_SOURCES): $(START_STAMP) ;

# Netlist of the frozen RTL, from which the layout of release 1.1 is built
synth: $(SYNTH_DIR)/gpm_array.v

# Resynthesize when the content of an input changes, not its date
SYNTH_STAMP = $(SYNTH_DIR)/inputs.sha256

$(SYNTH_STAMP): $(START_STAMP) FORCE $(VIEWS)
	@mkdir -p $(@D)
	@sha256sum $(START_SOURCES) $(SYNTH_CONSTRAINTS) $(SYNTH_SCRIPTS) $(VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

$(SYNTH_DIR)/gpm_array.v: $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	bash -o pipefail -c 'SYNTH_RTL_DIR=$(START_DIR)/rtl $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log'

# Netlist of release 1.2's RTL, which release 2.0 kept, against which
# release 1.2's layout is proved
ECO_SYNTH_DIR = build/synth_eco
ECO_SYNTH_STAMP = $(ECO_SYNTH_DIR)/inputs.sha256

.PHONY: synth-eco
synth-eco: $(ECO_SYNTH_DIR)/gpm_array.v

$(ECO_SYNTH_STAMP): $(BASE_STAMP) FORCE $(VIEWS)
	@mkdir -p $(@D)
	@sha256sum $(BASE_SOURCES) $(SYNTH_CONSTRAINTS) $(SYNTH_SCRIPTS) $(VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_DIR)/gpm_array.v: $(ECO_SYNTH_STAMP)
	rm -rf $(ECO_SYNTH_DIR)/stages
	mkdir -p $(ECO_SYNTH_DIR)
	bash -o pipefail -c 'SYNTH_RTL_DIR=$(BASE_DIR)/rtl $(GATESYN) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl $(ECO_SYNTH_DIR) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log'

# Netlist of release 2.0's RTL for its layout, made with the port margins
# of its layout flow
RTL_SYNTH_DIR = build/synth_rtl
RTL_SYNTH_STAMP = $(RTL_SYNTH_DIR)/inputs.sha256
RTL_SYNTH_CONSTRAINTS = constraints/gpm_array_synth.sdc constraints/gpm_array_flow_ports.sdc

.PHONY: synth-rtl
synth-rtl: $(RTL_SYNTH_DIR)/gpm_array.v

$(RTL_SYNTH_STAMP): $(BASE_STAMP) FORCE $(VIEWS)
	@mkdir -p $(@D)
	@sha256sum $(BASE_SOURCES) $(SYNTH_CONSTRAINTS) $(RTL_SYNTH_CONSTRAINTS) $(SYNTH_SCRIPTS) $(VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RTL_SYNTH_DIR)/gpm_array.v: $(RTL_SYNTH_STAMP)
	rm -rf $(RTL_SYNTH_DIR)/stages
	mkdir -p $(RTL_SYNTH_DIR)
	bash -o pipefail -c 'SYNTH_RTL_DIR=$(BASE_DIR)/rtl SYNTH_SDC=constraints/gpm_array_synth.sdc $(GATESYN) --run-record $(RTL_SYNTH_DIR)/run.json tools/synth.tcl $(RTL_SYNTH_DIR) 2>&1 | tee $(RTL_SYNTH_DIR)/synth.log'

# Netlist of release 2.1's RTL with the same script and constraints, from
# which release 3.0 is laid out and the metal ECO of release 2.1 takes the
# changed registers' cones
NEW_SYNTH_DIR = build/synth_2_1
NEW_SYNTH_STAMP = $(NEW_SYNTH_DIR)/inputs.sha256

.PHONY: synth-new
synth-new: $(NEW_SYNTH_DIR)/gpm_array.v

$(NEW_SYNTH_STAMP): $(RTL_2_1_STAMP) FORCE $(VIEWS)
	@mkdir -p $(@D)
	@sha256sum $(RTL_2_1_SOURCES) $(SYNTH_CONSTRAINTS) $(RTL_SYNTH_CONSTRAINTS) $(SYNTH_SCRIPTS) $(VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NEW_SYNTH_DIR)/gpm_array.v: $(NEW_SYNTH_STAMP)
	rm -rf $(NEW_SYNTH_DIR)/stages
	mkdir -p $(NEW_SYNTH_DIR)
	bash -o pipefail -c 'SYNTH_RTL_DIR=$(RTL_2_1_DIR)/rtl SYNTH_SDC=constraints/gpm_array_synth.sdc $(GATESYN) --run-record $(NEW_SYNTH_DIR)/run.json tools/synth.tcl $(NEW_SYNTH_DIR) 2>&1 | tee $(NEW_SYNTH_DIR)/synth.log'

# Netlist of the design's RTL (release 3.1) with the same script and
# constraints, from which the metal ECO of release 3.1 takes the changed
# registers' cones and against which the final layout is proved
SYNTH_3_1_DIR = build/synth_3_1
SYNTH_3_1_STAMP = $(SYNTH_3_1_DIR)/inputs.sha256

.PHONY: synth-3-1
synth-3-1: $(SYNTH_3_1_DIR)/gpm_array.v

$(SYNTH_3_1_STAMP): FORCE $(VIEWS)
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_SOURCES) $(SYNTH_CONSTRAINTS) $(RTL_SYNTH_CONSTRAINTS) $(SYNTH_SCRIPTS) $(VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_3_1_DIR)/gpm_array.v: $(SYNTH_3_1_STAMP)
	rm -rf $(SYNTH_3_1_DIR)/stages
	mkdir -p $(SYNTH_3_1_DIR)
	bash -o pipefail -c 'SYNTH_SDC=constraints/gpm_array_synth.sdc $(GATESYN) --run-record $(SYNTH_3_1_DIR)/run.json tools/synth.tcl $(SYNTH_3_1_DIR) 2>&1 | tee $(SYNTH_3_1_DIR)/synth.log'

# Trial netlist of release 2.1's RTL with clock gates in place of the enables
# of registers that hold, where eight bits or more share an enable
# (run record "Power 04"). No released layout reads it.
GATED_SYNTH_DIR = build/synth_gated
GATED_SYNTH_STAMP = $(GATED_SYNTH_DIR)/inputs.sha256
GATED_SYNTH_BITS = 8

.PHONY: synth-gated
synth-gated: $(GATED_SYNTH_DIR)/gpm_array.v

$(GATED_SYNTH_STAMP): $(RTL_2_1_STAMP) FORCE $(VIEWS)
	@mkdir -p $(@D)
	@{ sha256sum $(RTL_2_1_SOURCES) $(SYNTH_CONSTRAINTS) $(RTL_SYNTH_CONSTRAINTS) $(SYNTH_SCRIPTS) $(VIEWS); \
	  echo "clock gates from $(GATED_SYNTH_BITS) bits"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATED_SYNTH_DIR)/gpm_array.v: $(GATED_SYNTH_STAMP)
	rm -rf $(GATED_SYNTH_DIR)/stages
	mkdir -p $(GATED_SYNTH_DIR)
	bash -o pipefail -c 'SYNTH_RTL_DIR=$(RTL_2_1_DIR)/rtl SYNTH_SDC=constraints/gpm_array_synth.sdc SYNTH_CLOCK_GATING=$(GATED_SYNTH_BITS) $(GATESYN) --run-record $(GATED_SYNTH_DIR)/run.json tools/synth.tcl $(GATED_SYNTH_DIR) 2>&1 | tee $(GATED_SYNTH_DIR)/synth.log'

# Cells of the register-map patch, made with the block's libraries and
# settings, and their Tcl lists for the ECO
ECO_PATCH_DIR = build/eco_patch
ECO_PATCH_STAMP = $(ECO_PATCH_DIR)/inputs.sha256

.PHONY: eco-patch
eco-patch: $(ECO_PATCH_DIR)/cells.tcl

$(ECO_PATCH_STAMP): FORCE
	@mkdir -p $(@D)
	@sha256sum eco/gpm_regs_patch.sv eco/gpm_regs_patch.sdc tools/synth_patch.tcl tools/synth_setup.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_PATCH_DIR)/gpm_regs_patch.v: $(ECO_PATCH_STAMP)
	rm -rf $(ECO_PATCH_DIR)/stages
	bash -o pipefail -c '$(GATESYN) --run-record $(ECO_PATCH_DIR)/run.json tools/synth_patch.tcl $(ECO_PATCH_DIR) 2>&1 | tee $(ECO_PATCH_DIR)/synth.log'

$(ECO_PATCH_DIR)/cells.tcl: $(ECO_PATCH_DIR)/gpm_regs_patch.v flow/eco_cells.py
	$(PYTHON) flow/eco_cells.py $< gpm_regs_patch $@

# Trial netlist at another LANES (make synth-trial LANES=3), never used by the layout
LANES ?= 4
TRIAL_DIR = $(SYNTH_DIR)/trial_lanes_$(LANES)

synth-trial: $(TRIAL_DIR)/gpm_array.v

$(TRIAL_DIR)/gpm_array.v: $(SYNTH_SOURCES) $(SYNTH_CONSTRAINTS) $(SYNTH_SCRIPTS) $(VIEWS)
	rm -rf $(TRIAL_DIR)/stages
	mkdir -p $(TRIAL_DIR)
	bash -o pipefail -c '$(GATESYN) --run-record $(TRIAL_DIR)/run.json tools/synth.tcl $(TRIAL_DIR) $(LANES) 2>&1 | tee $(TRIAL_DIR)/synth.log'
