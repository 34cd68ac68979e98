# GPM search array

BUILD := build
SIGNOFF_CONFIG := signoff/gpm_array.toml

.PHONY: all ci test-model test-views signoff-function signoff-early check-placed routed-check picture ir-maps signoff views proofs clean

all: gds

# Tool-specific rules: synthesis, layout, simulation and equivalence
include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/equiv.mk
include tools/own_checks.mk
include tools/views.mk

# The layout names the netlist by its full path; it is the same file that synthesis makes
$(CURDIR)/$(SYNTH_DIR)/gpm_array.v: $(SYNTH_DIR)/gpm_array.v ;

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

# The checks of every landing
ci: test-model test-views bench signoff-function place check-placed signoff-early gds clock-report routed-check port-timing equiv

# Small layout picture for the README, from the placed design
picture: placed-image
	convert $(BUILD)/pnr/placed.png -resize 480x doc/images/placed.png

# The whole sign-off: the command on the routed level and the project's own
# checks, with the hand-off views and their flat timing. SIGNOFF_ARGS=--record
# renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=

signoff: gds clock-report routed-check port-timing equiv
	$(MAKE) eco-paths
	$(MAKE) own-checks
	$(MAKE) proofs
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

# IR-drop maps of both rails from the last sign-off run, on the scale of the
# first maps. IR_MAPS names them: before (the first grid) or after (the fix).
IR_MAPS ?= after

ir-maps:
	mkdir -p $(BUILD)/ir
	python3 flow/ir_map.py $(BUILD)/signoff/gpm_array/ir/VDD.voltage.csv $(BUILD)/ir/VDD.ppm --supply 0.7 --scale-mv 25
	python3 flow/ir_map.py $(BUILD)/signoff/gpm_array/ir/VSS.voltage.csv $(BUILD)/ir/VSS.ppm --supply 0 --scale-mv 25
	convert $(BUILD)/ir/VDD.ppm -scale 200% doc/images/ir_$(IR_MAPS)_vdd.png
	convert $(BUILD)/ir/VSS.ppm -scale 200% doc/images/ir_$(IR_MAPS)_vss.png

clean:
	rm -rf $(BUILD)/*
