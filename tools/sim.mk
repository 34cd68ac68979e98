# Simulation with Poppy

POPPY ?= poppy
SIM_DIR = build/sim
SIM_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/kit_cells.v
SIM_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_TESTS = $(shell python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench bench-poppy unit-regs

# Every bench run in Verilator, as sign-off builds it
bench:
	bash tb/run_bench.sh

# Every bench run in four-state simulation
bench-poppy:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_SOURCES) $(SIM_MODELS) tb/gpm_array_tb.sv > $(SIM_DIR)/files.f
	@passed=0; failed=0; \
	for test in $(SIM_TESTS); do \
	  if $(POPPY) sim -f $(SIM_DIR)/files.f --top gpm_array_tb --seed 1 +test=$$test +period_ns=0.709 \
	       > $(SIM_DIR)/$$test.log 2>&1 && tail -1 $(SIM_DIR)/$$test.log | grep -q 'BENCH PASS'; then \
	    echo "$$test: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "$$test: FAIL ($(SIM_DIR)/$$test.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Unit bench of the register block, in four-state simulation.
# UNIT_REGS_RTL=file runs it on another copy of the block.
UNIT_REGS_RTL ?= rtl/gpm_regs.sv

unit-regs:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(UNIT_REGS_RTL) tests/unit/tb_gpm_regs.sv > $(SIM_DIR)/unit_regs.f
	@if $(POPPY) sim -f $(SIM_DIR)/unit_regs.f --top tb_gpm_regs --seed 1 > $(SIM_DIR)/unit_regs.log 2>&1 && \
	    tail -1 $(SIM_DIR)/unit_regs.log | grep -q 'PASS'; then \
	  echo "unit-regs: $$(tail -2 $(SIM_DIR)/unit_regs.log | head -1 | sed 's/^\[[^]]*\] //'), PASS"; \
	else \
	  echo "unit-regs: FAIL ($(SIM_DIR)/unit_regs.log)"; exit 1; \
	fi
