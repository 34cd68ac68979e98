# GPM search array

BUILD := build
SIGNOFF_CONFIG := signoff/gpm_array.toml

.PHONY: all ci releases spare-reach test-model test-views signoff-function signoff-early check-placed routed-check picture ir-maps signoff views proofs ir-without-edge-pads clean \
        spare-check spare-check-bad-inputs spare-list buffer-classes metal-eco-compare metal-eco-compare-2-1 metal-eco-drc

all: gds

# Tool-specific rules: synthesis, layout, simulation and equivalence
include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/equiv.mk
include tools/own_checks.mk
include tools/views.mk

# The layout names the netlists by their full paths; they are the files that synthesis makes
$(CURDIR)/$(SYNTH_DIR)/gpm_array.v: $(SYNTH_DIR)/gpm_array.v ;
$(CURDIR)/$(RTL_SYNTH_DIR)/gpm_array.v: $(RTL_SYNTH_DIR)/gpm_array.v ;
$(CURDIR)/$(NEW_SYNTH_DIR)/gpm_array.v: $(NEW_SYNTH_DIR)/gpm_array.v ;

# Reference model and its own tests
test-model:
	python3 tests/test_model.py

# SRAM timing views against the kit's
test-views:
	python3 tests/test_sram_views.py

# Function checks of the sign-off command
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Constraints and taps on the placed design
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Floorplan and scan targets on the placed design
check-placed: place
	$(CHECK_PLACED)

# Router violations and slack of the routed layout at every corner and mode
routed-check: clock-report
	python3 flow/routed_check.py

# Proofs that surviving mutants change no output
proofs:
	$(MAKE) -C tests/proofs

# Spare cells of the final layout, read with release 3.1's map of used and
# reclaimed spares, and every other cell's load. SPARE_DEF=file checks
# another DEF without building the layout, with the map that SPARE_MAP=file
# names, or with none.
METAL_ECO_3_1_MAP := $(BUILD)/pnr/metal_eco_3_1/map/spare_map.txt
ifeq ($(origin SPARE_DEF),undefined)
SPARE_DEF      := $(BUILD)/pnr/final.def
SPARE_DEF_RULE := final
SPARE_MAP      ?= $(METAL_ECO_3_1_MAP)
endif
SPARE_MAP   ?=
SPARE_WORK  ?= $(BUILD)/spare_check
SPARE_CASES := spare-output-loaded spare-input-untied buffer-unloaded
ifneq ($(SPARE_MAP),)
SPARE_CASES += used-spare-unlisted used-flop-unlisted used-spare-miswired reclaimed-loaded reclaimed-untied
endif

spare-check: $(SPARE_DEF_RULE)
	python3 flow/spare_check.py $(SPARE_DEF) --expect-spares $(if $(SPARE_MAP),--map $(SPARE_MAP))

# Altered copies of the DEF, each of which the check must fail with the
# violation that was put in
spare-check-bad-inputs: $(SPARE_DEF_RULE)
	rm -rf $(SPARE_WORK)
	python3 flow/spare_check_bad.py $(SPARE_DEF) $(SPARE_WORK) $(if $(SPARE_MAP),--map $(SPARE_MAP))
	@status=0; \
	for case in $(SPARE_CASES); do \
	  python3 flow/spare_check.py $(SPARE_WORK)/$$case.def --expect-spares $(if $(SPARE_MAP),--map $(SPARE_WORK)/$$case.map) \
	    --violations $(SPARE_WORK)/$$case.violations \
	    > $(SPARE_WORK)/$$case.log 2>&1; \
	  result=$$?; \
	  expected="$$(cat $(SPARE_WORK)/$$case.expected)"; \
	  if [ $$result -eq 1 ] && [ -n "$$expected" ] && grep -qF -- "$$expected" $(SPARE_WORK)/$$case.violations; then \
	    echo "spare-check-bad-inputs: $$case fails with: $$(grep -F -- "$$expected" $(SPARE_WORK)/$$case.violations | head -1)"; \
	  else \
	    echo "spare-check-bad-inputs: FAIL, $$case exits $$result without '$$expected' ($(SPARE_WORK)/$$case.log)"; \
	    status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "spare-check-bad-inputs: FAIL"; else echo "spare-check-bad-inputs: PASS"; fi; \
	exit $$status

# Every register within the spares' reach (um) of a group with a spare of
# every kind, in the final layout, with the spares that release 3.1 used
# left out
SPARE_REACH ?= 40

spare-reach: final
	python3 flow/spare_report.py $(BUILD)/pnr/final.def $(BUILD)/pnr/scan_chains_final.txt --reach $(SPARE_REACH) \
	  --map $(METAL_ECO_3_1_MAP)

# Spare cell list for the chip's ECO work
spare-list: $(SPARE_DEF_RULE)
	python3 flow/views/spare_list.py $(SPARE_DEF) $(BUILD)/views/gpm_array/gpm_array_spares.txt $(if $(SPARE_MAP),--map $(SPARE_MAP))

# Every net of the final layout against release 3.0's DEF, and of release
# 2.1's against release 2.0's: only the nets that the metal ECO lists may
# differ, and the pieces that did, by layer
metal-eco-compare: final release-3-0
	python3 flow/metal_eco_compare.py $(BUILD)/pnr/release_3_0.def $(BUILD)/pnr/final.def \
	  $(BUILD)/pnr/metal_eco_3_1/map/changed_nets.txt

metal-eco-compare-2-1: release-2-1 release-2-0
	python3 flow/metal_eco_compare.py $(BUILD)/pnr/release_2_0.def $(BUILD)/pnr/release_2_1.def \
	  $(BUILD)/pnr/metal_eco/map/changed_nets.txt

# The squares of the metal ECO's new wiring that the DRC windows of a sign-off
# run of release 3.1 left out, and the flow's deck on each of them in release
# 3.0's and 3.1's GDS, which fails on a marker that only release 3.1's has,
# unless its rule is one that the same sign-off run counted as stock
METAL_ECO_DRC := $(BUILD)/pnr/metal_eco_3_1/window_drc
SIGNOFF_DRC   ?= $(BUILD)/signoff/gpm_array/drc

metal-eco-drc: gds release-3-0-gds
	rm -rf $(METAL_ECO_DRC)
	mkdir -p $(METAL_ECO_DRC)
	$(PYTHON_EXE) flow/drc_coverage.py $(BUILD)/pnr/release_3_0.def $(BUILD)/pnr/final.def \
	  $(BUILD)/pnr/metal_eco_3_1/map/changed_nets.txt $(SIGNOFF_DRC) --left $(METAL_ECO_DRC)/windows.txt
	$(PYTHON_EXE) flow/window_drc.py --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc --top gpm_array \
	  --windows $(METAL_ECO_DRC)/windows.txt --jobs 4 --out $(METAL_ECO_DRC) --stock $(SIGNOFF_DRC) \
	  $(BUILD)/pnr/results/asap7/gpm_array/release_3_0/6_final.gds $(BUILD)/pnr/final.gds

# The checks of every landing
ci: test-model test-views bench unit-regs signoff-function place check-placed signoff-early gds clock-report routed-check port-timing \
    equiv spare-check spare-check-bad-inputs spare-reach

# Buffers, delay cells and added inverters by the path class that they sit
# on, and every logic cell by origin, in the routed layouts of releases 2.1
# and 3.0
BUFFER_CLASSES := $(BUILD)/buffer_classes

buffer-classes: release-2-1 release-3-0
	rm -rf $(BUFFER_CLASSES)
	mkdir -p $(BUFFER_CLASSES)
	python3 flow/buffer_classes.py --def 2.1 $(BUILD)/pnr/release_2_1.def \
	  --netlist 2.1 $(BUILD)/pnr/results/asap7/gpm_array/metal_eco/6_final.v \
	  --def 3.0 $(BUILD)/pnr/release_3_0.def --netlist 3.0 $(BUILD)/pnr/results/asap7/gpm_array/release_3_0/6_final.v \
	  --rst $(BUFFER_CLASSES)/tables.rst --cells $(BUFFER_CLASSES)/cells

# Small layout picture for the README, from the placed design
picture: placed-image
	convert $(BUILD)/pnr/placed.png -resize 480x doc/images/placed.png

# The whole sign-off: the command on the routed level and the project's own
# checks, with the hand-off views, their flat timing and their comparison
# with release 3.0's, written from its rebuilt database. SIGNOFF_ARGS=--record
# renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=

signoff: gds clock-report routed-check port-timing equiv
	$(MAKE) release-3-0
	$(MAKE) spare-check spare-check-bad-inputs spare-reach metal-eco-compare metal-eco-paths
	$(MAKE) own-checks
	$(MAKE) proofs
	$(MAKE) compare-views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

# Every earlier release rebuilt and checked as its record gives it: the
# routed DEFs of releases 1.1, 1.2, 2.0, 2.1 and 3.0 byte for byte, release
# 2.1's spare check with the metal ECO's map, its comparison with release
# 2.0 net by net and the paths through the spares that it used, and release
# 3.0's spare check
.PHONY: releases

releases:
	$(MAKE) release-1-2 release-2-0 release-2-1 release-3-0
	$(MAKE) spare-check spare-check-bad-inputs SPARE_DEF=$(BUILD)/pnr/release_2_1.def \
	  SPARE_MAP=$(BUILD)/pnr/metal_eco/map/spare_map.txt SPARE_WORK=$(BUILD)/spare_check_2_1
	$(MAKE) spare-check spare-check-bad-inputs SPARE_DEF=$(BUILD)/pnr/release_3_0.def SPARE_MAP= \
	  SPARE_WORK=$(BUILD)/spare_check_3_0
	$(MAKE) metal-eco-compare-2-1 metal-eco-paths-2-1

# IR-drop maps of both rails from the last sign-off run, on the scale of the
# first maps. IR_MAPS names them: before (the first grid) or after (the fix).
IR_MAPS ?= after

ir-maps:
	mkdir -p $(BUILD)/ir
	python3 flow/ir_map.py $(BUILD)/signoff/gpm_array/ir/VDD.voltage.csv $(BUILD)/ir/VDD.ppm --supply 0.7 --scale-mv 25
	python3 flow/ir_map.py $(BUILD)/signoff/gpm_array/ir/VSS.voltage.csv $(BUILD)/ir/VSS.ppm --supply 0 --scale-mv 25
	convert $(BUILD)/ir/VDD.ppm -scale 200% doc/images/ir_$(IR_MAPS)_vdd.png
	convert $(BUILD)/ir/VSS.ppm -scale 200% doc/images/ir_$(IR_MAPS)_vss.png

# Power and IR drop of the routed layout without the bumps whose pads reach
# over the die's edge, which the neighbouring blocks share, after a sign-off run
ir-without-edge-pads:
	rm -rf $(BUILD)/inner_bumps
	python3 flow/inner_bumps.py --out $(BUILD)/inner_bumps/cfg
	signoff run $(BUILD)/inner_bumps/cfg/gpm_array.toml --only power,ir --out $(BUILD)/inner_bumps/run

clean:
	rm -rf $(BUILD)/*
