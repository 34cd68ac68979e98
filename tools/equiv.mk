# Equivalence with eqcheck

EQCHECK ?= eqcheck
GATESYN ?= gatesyn
LAYPNR  ?= laypnr

EQUIV_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# eqcheck refuses a path through a link (build/ may be one) and inputs in its
# working folder, so each job runs in the real folder with its inputs below it.
EQUIV_DIR := $(shell readlink -m $(EQUIV_PROJECT)/build)/equiv
EQUIV_SYNTH_WORK  = $(EQUIV_DIR)/synthesized
EQUIV_LAYOUT_WORK = $(EQUIV_DIR)/layout
EQUIV_THREADS = 4
EQUIV_WALL_S  = 600

# Netlists under test: the netlist of the frozen RTL against its own
# reference, and the ECO'd layout against the design's RTL with the stages
# of the design's RTL's synthesis as hints. The stages of release 2.1's
# synthesis, from which release 3.0's layout comes, would describe the RTL
# before the metal ECO's change.
EQUIV_SYNTH_NETLIST   = $(SYNTH_DIR)/gpm_array.v
EQUIV_SYNTH_REFERENCE = $(SYNTH_DIR)/gpm_array.ref.v
EQUIV_STAGES          = $(SYNTH_DIR)/stages
EQUIV_LAYOUT_STAGES   = $(SYNTH_3_1_DIR)/stages

# Spare flip-flops of the final layout's metal ECO and the registers that they hold
EQUIV_NEW_REGISTERS = $(METAL_ECO_3_1_WORK)/map/new_registers.txt

# Last database of the layout flow and the target that makes it
EQUIV_LAYOUT_DB   = $(PNR_FINAL_RESULTS)/6_final.odb
EQUIV_LAYOUT_STEP = final

# Slow-corner cells of every flavour that synthesis reads, then the SRAM views
EQUIV_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach flavour,LVT RVT SLVT,$(foreach family,SEQ INVBUF SIMPLE AO OA, \
               $(wildcard $(EQUIV_KIT)/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*.lib*))) \
             $(foreach view,$(VIEWS),$(shell readlink -m $(view)))

EQUIV_COMMA := ,
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
equiv_list = [$(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(1)))]

# Keys of both jobs
#
# mode: strict claims equality from the first clock edge, from any power-up
# state, so no reset sequence is assumed.
#
# registers: free matches registers by behaviour instead of one to one. The
# kit's flip-flops (DFFHQN, and SDFH after the scan swap) store the complement
# of D, so every pair differs under polarity: same, and polarity: either is
# accepted only with plain clock controls, which the AXI clock is not because
# it passes the test clock mux. Synthesis also drops register bits that
# nothing reads.
#
# coarse_cells: true because the reference is written in word-level cells.
#
# control_rule: off because the rule refuses two clocks and a clock mux
# without a one-to-one pairing. Glitches on clocks and resets, and the paths
# between clk and s_axi_aclk, are therefore not checked by these jobs.
define EQUIV_JOB_KEYS
input_paths:
  - [inputs/gpm_array.ref.v, inputs/gpm_array.ref.v.boxes]
  - [inputs/gpm_array.v, inputs/gpm_array.ref.v.boxes]
verilog_design1_top: gpm_array
verilog_design2_top: gpm_array
liberty_files: $(call equiv_list,$(EQUIV_LIBS))
mode: strict
registers: free
golden_x: free
coarse_cells: true
clock: [clk, s_axi_aclk]
control_rule: off
hints: [inputs/stages]
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef
export EQUIV_JOB_KEYS

.PHONY: equiv-synth equiv

# Synthesized netlist against the reference that synthesis wrote
equiv-synth: $(EQUIV_SYNTH_NETLIST) $(VIEWS)
	@echo "equiv-synth: $(EQUIV_SYNTH_NETLIST) against the RTL"
	rm -rf $(EQUIV_SYNTH_WORK)
	mkdir -p $(EQUIV_SYNTH_WORK)/inputs

# Copy the netlist, the reference and the synthesis stages
	cp $(EQUIV_SYNTH_NETLIST) $(EQUIV_SYNTH_WORK)/inputs/gpm_array.v
	cp $(EQUIV_SYNTH_REFERENCE) $(EQUIV_SYNTH_WORK)/inputs/gpm_array.ref.v
	cp $(EQUIV_SYNTH_REFERENCE).boxes $(EQUIV_SYNTH_WORK)/inputs/gpm_array.ref.v.boxes
	cp -r $(EQUIV_STAGES) $(EQUIV_SYNTH_WORK)/inputs/stages

# Write the job and run it
	printf '%s\n' "$$EQUIV_JOB_KEYS" > $(EQUIV_SYNTH_WORK)/job.yaml
	cd $(EQUIV_SYNTH_WORK) && $(EQCHECK) --config job.yaml || \
	  { status=$$?; echo "equiv-synth: FAIL, eqcheck exit $$status ($(EQUIV_SYNTH_WORK)/eqcheck.log)"; exit 1; }
	@echo "equiv-synth: pass"

# Layout netlist against the RTL in functional mode. scan_en is held low, so
# every scan flip-flop takes its D input and the shift path is not compared.
equiv: $(SYNTH_3_1_DIR)/gpm_array.v $(EQUIV_LAYOUT_STEP) $(VIEWS)
	@echo "equiv: $(EQUIV_LAYOUT_DB) against the RTL"
	rm -rf $(EQUIV_LAYOUT_WORK)
	mkdir -p $(EQUIV_LAYOUT_WORK)/inputs

# Write the netlist of the database, leaving out the tap cells, which have no logic
	printf '%s\n' "read_db $(EQUIV_LAYOUT_DB)" \
	  "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(EQUIV_LAYOUT_WORK)/layout.v" > $(EQUIV_LAYOUT_WORK)/write_netlist.tcl
	$(LAYPNR) -no_init -no_splash -threads $(EQUIV_THREADS) -exit $(EQUIV_LAYOUT_WORK)/write_netlist.tcl \
	  > $(EQUIV_LAYOUT_WORK)/write_netlist.log 2>&1 || { cat $(EQUIV_LAYOUT_WORK)/write_netlist.log; exit 1; }

# Remove the scan outputs, which only the stitched netlist drives, from a copy of it
	grep -Eq '^ *output .*\bscan_out;' $(EQUIV_LAYOUT_WORK)/layout.v || \
	  { echo "equiv: the layout netlist has no scan_out port"; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e '/^ *output .*\bscan_out;$$/d' -e '/^ *assign scan_out\[[0-9]*\] = /d' \
	  $(EQUIV_LAYOUT_WORK)/layout.v > $(EQUIV_LAYOUT_WORK)/inputs/gpm_array.v
	! grep -qw scan_out $(EQUIV_LAYOUT_WORK)/inputs/gpm_array.v || \
	  { echo "equiv: scan_out is still named in the netlist copy"; exit 1; }

# Give each spare flip-flop that holds a new register of the metal ECO that
# register's name in the copy. eqcheck pairs registers through the stages'
# names, and err_clear_seen_q has no reset, so on a spare's own name it is
# left unpaired and the proof has no answer.
	awk 'NR == FNR { if ($$0 !~ /^#/ && NF == 2) name[$$1] = $$2; next } \
	  $$2 in name { spare = $$2; sub(" " spare " ", " \\" name[spare] " "); found[spare] = 1 } { print } \
	  END { for (spare in name) if (!(spare in found)) { print "equiv: no cell " spare > "/dev/stderr"; exit 1 } }' \
	  $(EQUIV_NEW_REGISTERS) $(EQUIV_LAYOUT_WORK)/inputs/gpm_array.v > $(EQUIV_LAYOUT_WORK)/inputs/renamed.v
	mv $(EQUIV_LAYOUT_WORK)/inputs/renamed.v $(EQUIV_LAYOUT_WORK)/inputs/gpm_array.v
	@echo "equiv: $$(grep -vc '^#' $(EQUIV_NEW_REGISTERS)) spare flip-flops named after their registers"

# Write the reference without the scan outputs
	$(GATESYN) ref --top gpm_array --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out -o $(EQUIV_LAYOUT_WORK)/inputs/gpm_array.ref.v $(SYNTH_SOURCES) \
	  > $(EQUIV_LAYOUT_WORK)/reference.log 2>&1 || { cat $(EQUIV_LAYOUT_WORK)/reference.log; exit 1; }
	cp -r $(EQUIV_LAYOUT_STAGES) $(EQUIV_LAYOUT_WORK)/inputs/stages

# Write the job and run it
	printf '%s\n' "$$EQUIV_JOB_KEYS" "constants: {scan_en: 0}" > $(EQUIV_LAYOUT_WORK)/job.yaml
	cd $(EQUIV_LAYOUT_WORK) && $(EQCHECK) --config job.yaml || \
	  { status=$$?; echo "equiv: FAIL, eqcheck exit $$status ($(EQUIV_LAYOUT_WORK)/eqcheck.log)"; exit 1; }
	@echo "equiv: pass"
