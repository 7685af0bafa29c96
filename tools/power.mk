# MACRO CLOCK ACTIVITY
# The bench's runs with tests/cases/power/macro_activity_monitor.sv bound into the sub-tables and
# the insert engine, built as in sim.mk. POWER_SOURCE is the folder that holds the design
# description and the files that it lists (the repository, or a patched copy such as
# build/eco/src). A run passes as in sim.mk, and must also print the monitor's 24 lines, one per
# macro clock pin, which come after BENCH PASS because they are written at the end of the run.
POWER_SOURCE ?= .
POWER_BUILD ?= build/power_activity
POWER_RUNS ?= workload bist regs
POWER_PERIOD_NS ?= 0.75
POWER_CPUS ?= $(FLOW_CPUS)
POWER_THREADS ?= 3
POWER_WALL_S ?= 1800
POWER_MONITOR = tests/cases/power/macro_activity_monitor.sv
POWER_FILES = $(shell python3 -c 'import json; d = json.load(open("$(POWER_SOURCE)/design.json")); print(" ".join("$(POWER_SOURCE)/" + f for f in d["files"] + d["bench"]["files"]))')
POWER_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: power-activity

power-activity:
	@test -n "$(POWER_FILES)" || { echo "power-activity: no files in $(POWER_SOURCE)/design.json"; exit 1; }
	@mkdir -p $(POWER_BUILD)
	@printf '%s\n' $(POWER_FILES) $(POWER_MONITOR) > $(POWER_BUILD)/bench.f
	@printf -- '-v %s\n' $(POWER_CELLS) >> $(POWER_BUILD)/bench.f
	taskset -c $(POWER_CPUS) poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module colne_hte_tb -j $(POWER_THREADS) --Mdir $(POWER_BUILD)/obj -o colne_hte_tb \
		-f $(POWER_BUILD)/bench.f > $(POWER_BUILD)/build.log 2>&1 || { tail -40 $(POWER_BUILD)/build.log; exit 1; }
	@status=0; \
	for run in $(POWER_RUNS); do \
		log=$(POWER_BUILD)/$$run.log; \
		timeout $(POWER_WALL_S) taskset -c $(POWER_CPUS) $(POWER_BUILD)/obj/colne_hte_tb +test=$$run \
			+period_ns=$(POWER_PERIOD_NS) +verilator+quiet > $$log 2>&1; \
		lines=$$(grep -c '^MACRO ACTIVITY' $$log); \
		if [ "$$(grep -v -e '^- ' -e '^MACRO ACTIVITY' $$log | tail -n 1)" = "BENCH PASS" ] \
				&& ! grep -q -e 'BENCH FAIL' -e '%Error' $$log && [ "$$lines" = 24 ]; then \
			echo "PASS $$run"; \
		else \
			echo "FAIL $$run, $$lines monitor lines ($$log)"; grep -m 3 -e 'BENCH FAIL' -e '%Error' $$log; status=1; \
		fi; \
	done; \
	exit $$status
