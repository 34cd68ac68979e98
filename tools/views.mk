# Hand-off views of the routed block, written with laypnr

VIEWS_OUT         := $(PNR_PROJECT)/build/views/gpm_array
VIEWS_WORK        := $(PNR_WORK)/views
VIEWS_SCRIPTS     ?= $(PNR_PROJECT)/flow/views
VIEWS_CONSTRAINTS := $(PNR_PROJECT)/constraints/views
VIEWS_CORNERS     := ss tt ff
VIEWS_MODES       := func shift capture
VIEWS_THREADS     := 4

# Offset window of s_axi_aclk against clk, which the functional hand-off
# constraints publish. Writing them fails while the file is missing.
VIEWS_CLOCK_OFFSET ?= $(PNR_PROJECT)/flow/clock_offset.tcl

VIEWS_RUN = $(PNR_ROUTE_RUN) NUM_CORES=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_OUT) VIEWS_WORK=$(VIEWS_WORK)

# The spare list marks the spares that release 3.1's metal ECO used
VIEWS_SPARE_MAP ?= $(METAL_ECO_3_1_WORK)/map/spare_map.txt

# Every view that the target promises, and what it is written from
VIEWS_FILES := gpm_array.odb gpm_array.def gpm_array.gds gpm_array.lef gpm_array.v gpm_array_pg.v gpm_array.spef \
               gpm_array_spares.txt \
               $(foreach corner,$(VIEWS_CORNERS),gpm_array_$(corner).lib) \
               $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),gpm_array_$(mode)_$(corner).sdc))
VIEWS_FROM_gpm_array.odb    := routed database, a copy of 6_final.odb, which only the layout tool reads
VIEWS_FROM_gpm_array.def    := routed design as DEF from 6_final.def, with the dividers inside names escaped, for OpenROAD and other readers
VIEWS_FROM_gpm_array.gds    := layout with the standard cells merged, a copy of 6_final.gds; the SRAMs are empty cells
VIEWS_FROM_gpm_array.lef    := abstract from 6_final.odb: pins, supply straps on M9, M1 to M8 blocked
VIEWS_FROM_gpm_array.v      := netlist from 6_final.odb without supply pins, taps, fill and decap
VIEWS_FROM_gpm_array_pg.v   := netlist from 6_final.odb with supply pins and every cell
VIEWS_FROM_gpm_array_spares.txt := spare cells with master, place, group and clock, from 6_final.def
VIEWS_FROM_gpm_array.spef   := parasitics of 6_final.spef from the final report's extraction, with the dividers inside names escaped
$(foreach corner,$(VIEWS_CORNERS),$(eval VIEWS_FROM_gpm_array_$(corner).lib := functional timing model at $(corner), from 6_final.odb and 6_final.spef))
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval VIEWS_FROM_gpm_array_$(mode)_$(corner).sdc := $(mode) constraints at $(corner) with the published clock arrival, from 6_final.odb and 6_final.spef)))

# Views that the tools cannot write from this database
VIEWS_NOT_WRITTEN := \
  "SRAM layouts in the GDS: the kit has no layout of the fakeram macros, so their 22 instances stay empty cells and the chip takes them from the LEF abstracts" \
  "SPEF at each corner: the final report extracts once with the platform's single set of rules, and write_spef writes only an extraction of its own session"

.PHONY: views liberty-check flat-timing

# Only the promised files are removed first, so that other files in the
# folder stay.
views: gds
	$(MAKE) --no-print-directory views-files
	$(MAKE) --no-print-directory flat-timing

# Views of release 3.0, written from its database as the build made it
# again, against which release 3.1's are compared (make compare-views)
VIEWS_3_0_OUT := $(PNR_PROJECT)/build/views_3_0/gpm_array

.PHONY: views-files views-3-0 compare-views

views-3-0: release-3-0-gds
	$(MAKE) --no-print-directory views-files VIEWS_OUT=$(VIEWS_3_0_OUT) VIEWS_WORK=$(PNR_WORK)/views_3_0 \
	  PNR_FINAL_VARIANT=$(PNR_VARIANT) PNR_FINAL_RESULTS=$(PNR_RESULTS) PNR_FINAL_LOGS=$(PNR_LOGS) VIEWS_SPARE_MAP=

compare-views: views views-3-0
	python3 $(VIEWS_SCRIPTS)/compare_views.py $(VIEWS_3_0_OUT) $(VIEWS_OUT) | tee $(PNR_WORK)/compare_views.txt

# The views of the database that PNR_FINAL_RESULTS names
views-files:
	rm -f $(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES) gpm_array_views.txt)
	rm -rf $(VIEWS_WORK)
	mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)
	@status=0; \
	echo "views: copying the database and GDS, writing the DEF and SPEF"; \
	cp $(PNR_FINAL_RESULTS)/6_final.odb $(VIEWS_OUT)/gpm_array.odb || status=1; \
	python3 $(VIEWS_SCRIPTS)/def_names.py $(PNR_FINAL_RESULTS)/6_final.def $(VIEWS_OUT)/gpm_array.def || status=1; \
	cp $(PNR_FINAL_RESULTS)/6_final.gds $(VIEWS_OUT)/gpm_array.gds || status=1; \
	python3 $(VIEWS_SCRIPTS)/spef_names.py $(PNR_FINAL_RESULTS)/6_final.spef $(VIEWS_OUT)/gpm_array.spef || status=1; \
	python3 $(VIEWS_SCRIPTS)/spare_list.py $(PNR_FINAL_RESULTS)/6_final.def $(VIEWS_OUT)/gpm_array_spares.txt \
	  $(if $(VIEWS_SPARE_MAP),--map $(VIEWS_SPARE_MAP)) || status=1; \
	echo "views: writing the abstract and the netlists"; \
	$(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=views_abstract || status=1; \
	$(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/netlist.tcl RUN_LOG_NAME_STEM=views_netlist || status=1; \
	tclsh $(VIEWS_SCRIPTS)/abstract_pins.tcl $(VIEWS_OUT)/gpm_array.lef $(VIEWS_OUT)/gpm_array.v || status=1; \
	for corner in $(VIEWS_CORNERS); do \
	  echo "views: writing the timing model and constraints at $$corner"; \
	  $(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/timing_model.tcl RUN_LOG_NAME_STEM=views_model_$$corner \
	    VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS_CONSTRAINTS)/gpm_array_func.sdc || status=1; \
	  for mode in $(VIEWS_MODES); do \
	    $(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/constraints.tcl RUN_LOG_NAME_STEM=views_sdc_$${mode}_$$corner \
	      VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_SDC=$(VIEWS_CONSTRAINTS)/gpm_array_$$mode.sdc \
	      VIEWS_CLOCK_OFFSET=$(VIEWS_CLOCK_OFFSET) || status=1; \
	  done; \
	done; \
	manifest=$(VIEWS_OUT)/gpm_array_views.txt; \
	echo "# Hand-off views of gpm_array. Generated by tools/views.mk; do not edit." > $$manifest; \
	$(foreach file,$(VIEWS_FILES), \
	  if [ -s $(VIEWS_OUT)/$(file) ]; then \
	    echo "views: $(file), $$(stat -c %s $(VIEWS_OUT)/$(file)) bytes"; \
	    echo "$(file): $(VIEWS_FROM_$(file))" >> $$manifest; \
	  else \
	    echo "views: FAIL, $(file) is missing or empty ($(VIEWS_FROM_$(file)))"; \
	    status=1; \
	  fi;) \
	for item in $(VIEWS_NOT_WRITTEN); do \
	  echo "views: not written, $$item"; \
	  echo "not written: $$item" >> $$manifest; \
	done; \
	if [ $$status -ne 0 ]; then echo "views: FAIL"; else echo "views: PASS, $(words $(VIEWS_FILES)) views in $(patsubst $(PNR_PROJECT)/%,%,$(VIEWS_OUT))"; fi; \
	exit $$status

# Port timing of the timing models at SS and FF against the routed block,
# timed with the sign-off constraints and with the hand-off constraints. The
# models are read by OpenSTA in a wrapper, as the chip would read them.
LIBERTY_CHECK_DIR     := $(PNR_WORK)/liberty_check
LIBERTY_CHECK_CORNERS := ss ff
LIBERTY_CHECK_PORTS   := pred_data[0] job_valid res_ready s_axi_wdata[0] pred_ready job_ready res_data[0] s_axi_rdata[0]

liberty-check: views
	rm -rf $(LIBERTY_CHECK_DIR)
	mkdir -p $(LIBERTY_CHECK_DIR)
	@status=0; \
	for corner in $(LIBERTY_CHECK_CORNERS); do \
	  for constraints in signoff handoff; do \
	    sdc=$$([ $$constraints = signoff ] && echo $(PNR_PROJECT)/constraints/gpm_array_func.sdc || \
	           echo $(VIEWS_OUT)/gpm_array_func_$$corner.sdc); \
	    $(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/liberty_check_block.tcl RUN_LOG_NAME_STEM=liberty_check_$${constraints}_$$corner \
	      VIEWS_CORNER=$$corner LIBERTY_CHECK_SDC=$$sdc LIBERTY_CHECK_NAME=$$constraints \
	      LIBERTY_CHECK_DIR=$(LIBERTY_CHECK_DIR) LIBERTY_CHECK_PORTS='$(LIBERTY_CHECK_PORTS)' || status=1; \
	  done; \
	  VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS_OUT) LIBERTY_CHECK_DIR=$(LIBERTY_CHECK_DIR) LIBERTY_CHECK_PORTS='$(LIBERTY_CHECK_PORTS)' \
	    sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPTS)/liberty_check_model.tcl \
	    > $(LIBERTY_CHECK_DIR)/model_$$corner.log 2>&1 || status=1; \
	  cat $(LIBERTY_CHECK_DIR)/model_$$corner.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "liberty-check: FAIL"; fi; \
	exit $$status

# Timing of the delivered views with OpenSTA alone, as a chip top reads them:
# the netlist, the SPEF and the hand-off constraints of each mode, with the
# kit's libraries of each corner and the SRAM views. Each session times one
# mode at one corner, and the three corners of a mode run side by side. The
# slack is set beside the layout tool's in the clock report, whose logs must
# be as new as the routed database. OpenROAD then reads the SPEF on the
# hand-off DEF, as a chip that places the block from its DEF would, and every
# loaded net must take its parasitics. FLAT_TIMING_SPEF=file times another
# SPEF.
FLAT_TIMING_DIR        := $(VIEWS_WORK)/flat_timing
FLAT_TIMING_SPEF       ?= $(VIEWS_OUT)/gpm_array.spef
FLAT_TIMING_CLOCK_LOGS ?= $(PNR_FINAL_LOGS)
FLAT_TIMING_THREADS    := 2

flat-timing:
	rm -rf $(FLAT_TIMING_DIR)
	mkdir -p $(FLAT_TIMING_DIR)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  case $$corner in ss) kit=WC;; tt) kit=TC;; ff) kit=BC;; esac; \
	  $(PNR_ROUTE_MAKE) print-$${kit}_NLDM_LIB_FILES | sed -n "s/^$${kit}_NLDM_LIB_FILES: //p" \
	    > $(FLAT_TIMING_DIR)/libraries_$$corner.txt; \
	done; \
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    case $$corner in ss) layout=slow;; tt) layout=typical;; ff) layout=fast;; esac; \
	    FLAT_TIMING_CORNER=$$corner FLAT_TIMING_MODE=$$mode FLAT_TIMING_DIR=$(FLAT_TIMING_DIR) \
	    FLAT_TIMING_LIBS="$$(cat $(FLAT_TIMING_DIR)/libraries_$$corner.txt)" FLAT_TIMING_SRAM_LIBS='$(PNR_VIEWS)' \
	    FLAT_TIMING_NETLIST=$(VIEWS_OUT)/gpm_array.v FLAT_TIMING_SPEF=$(FLAT_TIMING_SPEF) \
	    FLAT_TIMING_SDC=$(VIEWS_OUT)/gpm_array_$${mode}_$$corner.sdc \
	    FLAT_TIMING_CLOCK_LOG=$(FLAT_TIMING_CLOCK_LOGS)/clock_report_$${mode}_$$layout.log \
	    FLAT_TIMING_ROUTED=$(PNR_FINAL_RESULTS)/6_final.odb \
	      sta -no_init -no_splash -threads $(FLAT_TIMING_THREADS) -exit $(VIEWS_SCRIPTS)/flat_timing.tcl \
	      > $(FLAT_TIMING_DIR)/$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	  for corner in $(VIEWS_CORNERS); do \
	    log=$(FLAT_TIMING_DIR)/$${mode}_$$corner.log; \
	    grep '^Flat timing:' $$log; \
	    if ! grep -q "^Flat timing: $$corner $$mode PASS" $$log; then \
	      grep -v '^Flat timing:' $$log | grep -i 'error' | head -5; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	echo "flat-timing: the hand-off SPEF on the hand-off DEF in OpenROAD"; \
	DEF_ANNOTATION_DEF=$(VIEWS_OUT)/gpm_array.def DEF_ANNOTATION_SPEF=$(FLAT_TIMING_SPEF) \
	DEF_ANNOTATION_LIBS="$$(cat $(FLAT_TIMING_DIR)/libraries_tt.txt) $(PNR_VIEWS)" \
	DEF_ANNOTATION_LEFS="$$($(PNR_ROUTE_MAKE) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ')" \
	  openroad -no_init -no_splash -threads $(FLAT_TIMING_THREADS) -exit $(VIEWS_SCRIPTS)/def_annotation.tcl \
	  > $(FLAT_TIMING_DIR)/def_annotation.log 2>&1; \
	grep '^DEF annotation:' $(FLAT_TIMING_DIR)/def_annotation.log; \
	grep -q '^DEF annotation: PASS' $(FLAT_TIMING_DIR)/def_annotation.log || status=1; \
	echo "flat-timing: worst slack of each mode and corner beside the layout tool's"; \
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    sed -n 's/^Flat timing: \(.* slack .* layout tool .*\)/flat-timing: \1/p' $(FLAT_TIMING_DIR)/$${mode}_$$corner.log; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; else echo "flat-timing: PASS"; fi; \
	exit $$status
