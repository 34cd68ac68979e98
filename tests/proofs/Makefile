# Proofs that surviving mutants change no output

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PROOF_DIR ?= $(ROOT)/build/proofs
SBY ?= sby
PYTHON ?= python3

PROOFS   := load-started row-control lane-gate
PROOFS   += weight-gen weight-gen-cover
CONTROLS := load-started-control lane-gate-control lane-gate-test-mode
CONTROLS += weight-gen-control weight-gen-unguarded weight-gen-free-read

.PHONY: all proofs controls $(PROOFS) $(CONTROLS)

all: proofs controls

proofs: $(PROOFS)

controls: $(CONTROLS)

# Stage a proof in its own folder: $(1) folder, $(2) files from rtl/, $(3) files from here, $(4) the mutant
# and its variant, or nothing
define stage
	@rm -rf $(PROOF_DIR)/$(1)
	@mkdir -p $(PROOF_DIR)/$(1)
	@cp $(addprefix $(ROOT)/rtl/,$(2)) $(addprefix $(ROOT)/tests/proofs/,$(3)) $(PROOF_DIR)/$(1)/
	$(if $(4),@$(PYTHON) $(ROOT)/tests/proofs/mutants.py $(4) $(ROOT)/rtl $(PROOF_DIR)/$(1))
endef

# Run a proof that must pass: $(1) folder, $(2) SBY file, with its task where it has tasks
define expect_pass
	@echo "$(1): running $(2) in $(PROOF_DIR)/$(1)"
	@cd $(PROOF_DIR)/$(1) && $(SBY) -f $(2) > sby.log 2>&1; status=$$?; \
	  grep -E 'summary|DONE' $(PROOF_DIR)/$(1)/sby.log | sed 's/^/  /'; \
	  if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(PROOF_DIR)/$(1)/sby.log; then echo "$(1): PASS"; \
	  else echo "$(1): FAIL ($(PROOF_DIR)/$(1)/sby.log)"; exit 1; fi
endef

# Run a control that must fail with a counterexample: $(1) folder, $(2) SBY file, with its task where it has tasks
define expect_fail
	@echo "$(1): running $(2) in $(PROOF_DIR)/$(1), which must find a counterexample"
	@cd $(PROOF_DIR)/$(1) && $(SBY) -f $(2) > sby.log 2>&1; status=$$?; \
	  grep -E 'summary|DONE' $(PROOF_DIR)/$(1)/sby.log | sed 's/^/  /'; \
	  if [ $$status -eq 2 ] && grep -q 'DONE (FAIL' $(PROOF_DIR)/$(1)/sby.log; then \
	    echo "$(1): PASS, counterexample found"; \
	  else echo "$(1): FAIL, no counterexample ($(PROOF_DIR)/$(1)/sby.log)"; exit 1; fi
endef

# The survivor in the sequencer's load-started flags
load-started:
	$(call stage,$@,gpm_sequencer.sv,load_started.sby load_started_miter.sv,load-started survivor)
	$(call expect_pass,$@,load_started.sby)

load-started-control:
	$(call stage,$@,gpm_sequencer.sv,load_started.sby load_started_miter.sv,load-started control)
	$(call expect_fail,$@,load_started.sby)

# The sequencer's row control, which the lane relies on
row-control:
	$(call stage,$@,gpm_sequencer.sv,row_control.sby row_control.sv,)
	$(call expect_pass,$@,row_control.sby)

# The survivor in the lane clock gate's enable, with the row control rules as assumptions
LANE_RTL   := gpm_clock_gate.sv gpm_lane.sv
LANE_FILES := lane_gate.sby lane_gate_miter.sv kit_cells.v

lane-gate:
	$(call stage,$@,$(LANE_RTL),$(LANE_FILES),lane-gate survivor)
	$(call expect_pass,$@,lane_gate.sby prove)

lane-gate-control:
	$(call stage,$@,$(LANE_RTL),$(LANE_FILES),lane-gate control)
	$(call expect_fail,$@,lane_gate.sby bmc)

# The survivor again with test_mode free, which must be found: the proof rests on test_mode held low
lane-gate-test-mode:
	$(call stage,$@,$(LANE_RTL),$(LANE_FILES),lane-gate survivor)
	$(call expect_fail,$@,lane_gate.sby test_mode_free)

# The survivor in the weight slice's reset value of write_valid, under the sequencer, with one watched word in
# each mask macro
WEIGHT_RTL   := gpm_sram_256x64.sv gpm_clock_gate.sv gpm_sequencer.sv gpm_weight_gen.sv
WEIGHT_FILES := weight_gen.sby weight_gen_miter.sv weight_gen_sram.sv kit_cells.v

weight-gen:
	$(call stage,$@,$(WEIGHT_RTL),$(WEIGHT_FILES),weight-gen survivor)
	$(call expect_pass,$@,weight_gen.sby prove)

# Rows of the watched word after a mutant's reset write on it, after a reset during a build and after a
# reset during a pass, which the proof covers and which must all be reached
weight-gen-cover:
	$(call stage,$@,$(WEIGHT_RTL),$(WEIGHT_FILES),weight-gen survivor)
	$(call expect_pass,$@,weight_gen.sby cover)

weight-gen-control:
	$(call stage,$@,$(WEIGHT_RTL),$(WEIGHT_FILES),weight-gen control)
	$(call expect_fail,$@,weight_gen.sby bmc)

# The survivor again with the complete flag compared in every cycle, which must be found: the mutant's flag
# rises after a reset, and only the sequencer's build start clears it before it is read
weight-gen-unguarded:
	$(call stage,$@,$(WEIGHT_RTL),$(WEIGHT_FILES),weight-gen survivor)
	$(call expect_fail,$@,weight_gen.sby unguarded)

# The survivor again with the reads and swaps cut from the sequencer, which must be found: a row can then
# come from the word that the mutant wrote in the cycle after a reset
weight-gen-free-read:
	$(call stage,$@,$(WEIGHT_RTL),$(WEIGHT_FILES),weight-gen survivor)
	$(call expect_fail,$@,weight_gen.sby free_read)
