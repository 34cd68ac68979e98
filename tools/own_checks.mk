# Own sign-off checks: scan shift, four-state reset, SLVT share, virus ratio and virus activity,
# with the standard-cell power by unit

LAYPNR    ?= laypnr
POPPY     ?= poppy
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow

OWN_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN_DIR     ?= $(OWN_PROJECT)/build/own_checks
OWN_PLACED  := $(PNR_FINAL_RESULTS)
OWN_THREADS := 4

# Design under check, the placed one unless told otherwise (for the routed
# one, DB or NETLIST and DEF of the final layout). Without NETLIST the netlist
# is written from DB, once in every make run.
DB         ?= $(OWN_PLACED)/6_final.odb
DEF        ?= $(OWN_PROJECT)/build/pnr/final.def
CHAIN_FILE ?= $(OWN_PROJECT)/build/pnr/scan_chains_final.txt
ifeq ($(origin NETLIST),undefined)
NETLIST          := $(OWN_DIR)/netlist/$(basename $(notdir $(DB))).v
OWN_NETLIST_RULE := $(NETLIST)
endif

# Highest SLVT share allowed, in percent of the standard cells
SLVT_LIMIT_PCT ?= 35

.PHONY: own-checks scan-shift reset-sim slvt-share virus-ratio unit-power virus-activity virus FORCE
FORCE:

own-checks: scan-shift reset-sim slvt-share virus-ratio virus-activity

# Netlist of the database, without taps, fill and decap, which have no logic
$(OWN_NETLIST_RULE): FORCE
	@test -f $(DB) || { echo "own checks: FAIL, database $(DB) is missing"; exit 1; }
	@mkdir -p $(@D)
	@echo "own checks: writing $@ from $(DB)"
	@printf '%s\n' "read_db $(DB)" "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@" > $@.tcl
	@$(LAYPNR) -no_init -no_splash -threads $(OWN_THREADS) -exit $@.tcl > $@.log 2>&1 || \
	  { cat $@.log; echo "own checks: FAIL, the netlist could not be written"; rm -f $@; exit 1; }

# The kit's cell models name only RVT cells. The LVT and SLVT copies differ
# from them in the cell names alone.
OWN_KIT_MODELS   := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
OWN_CELLS        := $(OWN_DIR)/cells
OWN_MODEL_COPIES := $(foreach flavour,L SL,$(addprefix $(OWN_CELLS)/$(flavour)/,$(notdir $(OWN_KIT_MODELS))))

$(OWN_CELLS)/L/%.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(OWN_CELLS)/SL/%.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

OWN_MODELS = $(OWN_KIT_MODELS) $(OWN_MODEL_COPIES) \
             $(OWN_PROJECT)/tb/models/fakeram_256x128.v $(OWN_PROJECT)/tb/models/fakeram_256x64.v

# Run a bench on the netlist in four states without timing: $(1) check name,
# $(2) bench file, $(3) further options. Only exit 0 with the bench's own PASS
# line passes.
define own_simulate
	@test -f $(NETLIST) || { echo "$(1): FAIL, netlist $(NETLIST) is missing"; exit 1; }
	@test -n "$(OWN_KIT_MODELS)" || { echo "$(1): FAIL, no cell models in $(FLOW_HOME)"; exit 1; }
	@printf '%s\n' $(OWN_MODELS) $(NETLIST) $(2) > $(OWN_DIR)/$(1)/files.f
	@echo "$(1): simulating $(NETLIST)"
	@start=$$(date +%s.%N); \
	{ $(POPPY) sim -f $(OWN_DIR)/$(1)/files.f --top $(basename $(notdir $(2))) -nospecify \
	    --threads $(OWN_THREADS) --seed 1 $(3) 2>&1; echo $$? > $(OWN_DIR)/$(1)/exit; } | tee $(OWN_DIR)/$(1)/sim.log; \
	status=$$(cat $(OWN_DIR)/$(1)/exit); \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	if [ "$$status" = 0 ] && grep -q '^$(subst -,_,$(1)): PASS$$' $(OWN_DIR)/$(1)/sim.log; then \
	  echo "$(1): PASS in $$seconds s"; \
	else \
	  echo "$(1): FAIL in $$seconds s, simulator exit $$status ($(OWN_DIR)/$(1)/sim.log)"; exit 1; \
	fi
endef

# Shift a random pattern through all 16 chains in test mode and check every bit
scan-shift: $(OWN_NETLIST_RULE) $(OWN_MODEL_COPIES)
	@rm -rf $(OWN_DIR)/scan-shift
	@mkdir -p $(OWN_DIR)/scan-shift
	@$(PYTHON) $(OWN_PROJECT)/tests/scan/scan_chains.py $(NETLIST) $(CHAIN_FILE) $(OWN_DIR)/scan-shift || \
	  { echo "scan-shift: FAIL at the chain record check"; exit 1; }
	$(call own_simulate,scan-shift,$(OWN_PROJECT)/tests/scan/scan_shift_tb.sv,+incdir+$(OWN_DIR)/scan-shift +chains=$(OWN_DIR)/scan-shift/chains.txt)

# Both resets at their minimum length from an unknown start in functional mode
reset-sim: $(OWN_NETLIST_RULE) $(OWN_MODEL_COPIES)
	@rm -rf $(OWN_DIR)/reset-sim
	@mkdir -p $(OWN_DIR)/reset-sim
	$(call own_simulate,reset-sim,$(OWN_PROJECT)/tests/reset/reset_tb.sv)

# Share of SLVT cells in the layout
slvt-share:
	@start=$$(date +%s.%N); \
	$(PYTHON) $(OWN_PROJECT)/flow/slvt_share.py $(DEF) --limit $(SLVT_LIMIT_PCT); \
	status=$$?; \
	echo "slvt-share: $$([ $$status = 0 ] && echo PASS || echo FAIL) in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; \
	exit $$status

# Power virus against the sustained workload, both simulated on the final
# netlist and their standard-cell power taken with its parasitics. Each
# test first runs whole, which gives its window and must pass; a second run
# traces the window alone into SAIF.
OWN_POWER         := $(OWN_DIR)/virus-ratio
VIRUS_RATIO_LIMIT ?= 1.3
OWN_PERIOD_NS     := 0.709
OWN_POWER_RUN      = $(OWN_POWER)/obj/bench +seed=1 +period_ns=$(OWN_PERIOD_NS)

virus-ratio: $(OWN_NETLIST_RULE) $(OWN_MODEL_COPIES)
	@test -f $(NETLIST) || { echo "virus-ratio: FAIL, netlist $(NETLIST) is missing"; exit 1; }
	@rm -rf $(OWN_POWER)
	@mkdir -p $(OWN_POWER)
	@printf '%s\n' $(OWN_MODELS) $(NETLIST) $(OWN_PROJECT)/tb/gpm_array_tb.sv \
	  $(OWN_PROJECT)/tests/power/power_window.sv > $(OWN_POWER)/files.f
	@echo "virus-ratio: building the bench on $(NETLIST)"
	@$(POPPY) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal --threads 1 -O2 -j $(OWN_THREADS) \
	  --top-module power_window -Mdir $(OWN_POWER)/obj -o bench -f $(OWN_POWER)/files.f > $(OWN_POWER)/build.log 2>&1 || \
	  { tail -20 $(OWN_POWER)/build.log; echo "virus-ratio: FAIL, the bench did not build"; exit 1; }
	@echo "virus-ratio: running virus and workload whole"
	@for test in virus workload; do \
	  $(OWN_POWER_RUN) +test=$$test > $(OWN_POWER)/$$test.log 2>&1 & \
	done; \
	wait; \
	for test in virus workload; do \
	  grep -q '^BENCH PASS' $(OWN_POWER)/$$test.log || \
	    { echo "virus-ratio: FAIL, the $$test run did not pass ($(OWN_POWER)/$$test.log)"; exit 1; }; \
	done
	@awk '/^FIGURE virus_start_ns/ { start = $$3 } /^FIGURE virus_end_ns/ { end = $$3 } \
	  END { if (start == "" || end == "") exit 1; print start, end }' $(OWN_POWER)/virus.log > $(OWN_POWER)/virus.window && \
	awk '/^WORKLOAD power window/ { print $$4, $$5; found = 1 } END { exit !found }' \
	  $(OWN_POWER)/workload.log > $(OWN_POWER)/workload.window || \
	  { echo "virus-ratio: FAIL, a run printed no window"; exit 1; }
	@echo "virus-ratio: tracing the windows, virus $$(cat $(OWN_POWER)/virus.window) ns, workload $$(cat $(OWN_POWER)/workload.window) ns"
	@for test in virus workload; do \
	  read from to < $(OWN_POWER)/$$test.window; \
	  $(OWN_POWER_RUN) +test=$$test +saif=$(OWN_POWER)/$$test.saif +power_from_ns=$$from +power_to_ns=$$to \
	    > $(OWN_POWER)/$$test.window.log 2>&1 & \
	done; \
	wait
	@for test in virus workload; do \
	  read from to < $(OWN_POWER)/$$test.window; \
	  $(PYTHON) $(OWN_PROJECT)/tests/power/saif_activity.py $(OWN_POWER)/$$test.saif $(OWN_POWER)/$$test.activity \
	    --scope power_window/bench/dut --from-ns $$from --to-ns $$to || exit 1; \
	  $(PNR_ROUTE_RUN) RUN_SCRIPT=$(OWN_PROJECT)/tests/power/cell_power.tcl RUN_LOG_NAME_STEM=cell_power_$$test \
	    POWER_DB=$(DB) POWER_SPEF=$(basename $(DB)).spef \
	    POWER_SDC=$(OWN_PROJECT)/constraints/gpm_array_func.sdc POWER_ACTIVITY=$(OWN_POWER)/$$test.activity \
	    POWER_OUT=$(OWN_POWER)/$$test > $(OWN_POWER)/$$test.power.log 2>&1 || \
	    { tail -20 $(OWN_POWER)/$$test.power.log; echo "virus-ratio: FAIL, no power for $$test"; exit 1; }; \
	done
	@$(PYTHON) $(OWN_PROJECT)/tests/power/virus_ratio.py $(OWN_POWER)/virus $(OWN_POWER)/workload --limit $(VIRUS_RATIO_LIMIT)

# Standard-cell power by unit and group of both windows and of a sign-off
# power table. Each reads the cells' pin directions from the typical
# libraries, and none of the tables is made here.
UNIT_POWER_SIGNOFF ?= $(OWN_PROJECT)/build/signoff/gpm_array/power/instances.tsv
OWN_UNIT_POWER     := $(OWN_DIR)/unit_power
OWN_TYPICAL_LIBS    = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*) \
                      $(OWN_PROJECT)/build/views/fakeram_256x128.lib $(OWN_PROJECT)/build/views/fakeram_256x64.lib

unit-power: $(OWN_NETLIST_RULE)
	@test -f $(NETLIST) || { echo "unit-power: FAIL, netlist $(NETLIST) is missing"; exit 1; }
	@test -n "$(filter $(FLOW_HOME)/%,$(OWN_TYPICAL_LIBS))" || { echo "unit-power: FAIL, no typical libraries in $(FLOW_HOME)"; exit 1; }
	@for table in $(OWN_POWER)/workload.instances.tsv $(OWN_POWER)/virus.instances.tsv $(UNIT_POWER_SIGNOFF); do \
	  test -f $$table || { echo "unit-power: FAIL, power table $$table is missing"; exit 1; }; \
	done
	@rm -rf $(OWN_UNIT_POWER)
	@mkdir -p $(OWN_UNIT_POWER)
	@for test in workload virus; do \
	  $(PYTHON) $(OWN_PROJECT)/tests/power/unit_power.py $(OWN_POWER)/$$test.instances.tsv --netlist $(NETLIST) \
	    --liberty $(OWN_TYPICAL_LIBS) --name "the $$test window" --rst $(OWN_UNIT_POWER)/$$test.rst || \
	    { echo "unit-power: FAIL on the $$test window"; exit 1; }; \
	done
	@$(PYTHON) $(OWN_PROJECT)/tests/power/unit_power.py $(UNIT_POWER_SIGNOFF) --netlist $(NETLIST) \
	  --liberty $(OWN_TYPICAL_LIBS) --name "sign-off's virus at TT" --rst $(OWN_UNIT_POWER)/signoff.rst || \
	  { echo "unit-power: FAIL on $(UNIT_POWER_SIGNOFF)"; exit 1; }
	@echo "unit-power: PASS, tables in $(OWN_UNIT_POWER)"

# Virus properties from the activity of its window: the run's length, every
# lane busy, samples flipping each row and next masks written during reads.
# VIRUS_WINDOW=workload puts the workload's window to the same checks. The
# window's SAIF is made again when the database is newer than it.
VIRUS_WINDOW ?= virus
OWN_LANES    := $(shell sed -n 's/^ *parameter int LANES *= *\([0-9]*\).*/\1/p' $(OWN_PROJECT)/rtl/gpm_array.sv)

$(OWN_POWER)/virus.saif $(OWN_POWER)/workload.saif &: $(DB)
	@$(MAKE) --no-print-directory virus-ratio

virus-activity: $(OWN_POWER)/$(VIRUS_WINDOW).saif
	@test -f $(NETLIST) || { echo "virus-activity: FAIL, netlist $(NETLIST) is missing"; exit 1; }
	@test -n "$(OWN_LANES)" || { echo "virus-activity: FAIL, no LANES in rtl/gpm_array.sv"; exit 1; }
	@read from to < $(OWN_POWER)/$(VIRUS_WINDOW).window && \
	$(PYTHON) $(OWN_PROJECT)/tests/power/virus_activity.py $< --netlist $(NETLIST) --lanes $(OWN_LANES) \
	  --scope power_window/bench/dut --from-ns $$from --to-ns $$to --period-ns $(OWN_PERIOD_NS) \
	  --run-log $(OWN_POWER)/$(VIRUS_WINDOW).log --name $(VIRUS_WINDOW)

# Virus vectors for the hand-off: the port waveform of the whole run on the
# RTL, which must give the netlist run's window, and the SAIF of that window
# on the final netlist. The configuration file keeps the trace to the ports.
# The window tracer writes the format that the build traces, VCD here, and a
# window from time zero to past the run's end takes the whole run.
OWN_VIEWS := $(OWN_PROJECT)/build/views
OWN_PORTS := $(OWN_DIR)/virus-ports
OWN_PORT_NAMES = $(shell sed -n 's/^ *\(input\|output\) *logic *\(\[[^]]*\]\)\{0,1\} *\([a-z_0-9]*\).*/\3/p' \
                   $(OWN_PROJECT)/rtl/gpm_array.sv)

virus: $(OWN_POWER)/virus.saif
	@rm -rf $(OWN_PORTS)
	@mkdir -p $(OWN_PORTS) $(OWN_VIEWS)
	@printf '%s\n' '`verilator_config' 'tracing_off -scope "*"' \
	  $(foreach port,$(OWN_PORT_NAMES),'tracing_on -scope "power_window.bench.dut.$(port)"') > $(OWN_PORTS)/ports.vlt
	@printf '%s\n' $(addprefix $(OWN_PROJECT)/,$(SIM_SOURCES) $(SIM_MODELS) tb/gpm_array_tb.sv tests/power/power_window.sv) \
	  > $(OWN_PORTS)/files.f
	@echo "virus: building the bench on the RTL with the $(words $(OWN_PORT_NAMES)) ports traced"
	@$(POPPY) verilate --binary --timing --trace -Wno-fatal --threads 1 -O2 -j $(OWN_THREADS) \
	  --top-module power_window -Mdir $(OWN_PORTS)/obj -o bench $(OWN_PORTS)/ports.vlt -f $(OWN_PORTS)/files.f \
	  > $(OWN_PORTS)/build.log 2>&1 || \
	  { tail -20 $(OWN_PORTS)/build.log; echo "virus: FAIL, the bench did not build"; exit 1; }
	@echo "virus: running the whole virus run into $(OWN_PORTS)/virus.vcd"
	@$(OWN_PORTS)/obj/bench +seed=1 +period_ns=$(OWN_PERIOD_NS) +test=virus +saif=$(OWN_PORTS)/virus.vcd \
	  +power_from_ns=0 +power_to_ns=1e9 > $(OWN_PORTS)/virus.log 2>&1; \
	grep -q '^BENCH PASS' $(OWN_PORTS)/virus.log || \
	  { echo "virus: FAIL, the RTL run did not pass ($(OWN_PORTS)/virus.log)"; exit 1; }
	@grep '^FIGURE virus_' $(OWN_PORTS)/virus.log > $(OWN_PORTS)/rtl.window; \
	grep '^FIGURE virus_' $(OWN_POWER)/virus.log > $(OWN_PORTS)/netlist.window; \
	if [ -s $(OWN_PORTS)/rtl.window ] && cmp -s $(OWN_PORTS)/rtl.window $(OWN_PORTS)/netlist.window; then \
	  echo "virus: the RTL run gives the netlist run's window, $$(cut -d' ' -f3 $(OWN_PORTS)/rtl.window | paste -sd' ') ns"; \
	else \
	  echo "virus: FAIL, the RTL and netlist runs give different windows"; diff $(OWN_PORTS)/rtl.window $(OWN_PORTS)/netlist.window; exit 1; \
	fi
	@traced=$$(grep -c '^ *\$$var ' $(OWN_PORTS)/virus.vcd); \
	[ "$$traced" = $(words $(OWN_PORT_NAMES)) ] || \
	  { echo "virus: FAIL, the waveform holds $$traced signals, not the $(words $(OWN_PORT_NAMES)) ports"; exit 1; }
	@cp $(OWN_PORTS)/virus.vcd $(OWN_VIEWS)/gpm_array_virus_ports.vcd
	@cp $(OWN_POWER)/virus.saif $(OWN_VIEWS)/gpm_array_virus.saif
	@echo "virus: wrote $(OWN_VIEWS)/gpm_array_virus_ports.vcd and $(OWN_VIEWS)/gpm_array_virus.saif"
