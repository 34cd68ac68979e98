# Simulation with Poppy

POPPY ?= poppy
SIM_DIR = build/sim
SIM_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/kit_cells.v
SIM_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_TESTS = $(shell python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench bench-poppy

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
