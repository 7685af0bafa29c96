SIM_BUILD ?= build/sim
SIM_THREADS ?= 3
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 0.75

# The clock gate and the mode buffer instantiate kit cells, so the kit's sequential and buffer
# cell models are read as libraries
SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
SIM_SOURCES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
SIM_LIST = $(SIM_BUILD)/bench.f
SIM_BINARY = $(SIM_BUILD)/obj/colne_hte_tb

# Runs are the plusargs entries of design.json, named as sign-off names them (test=workload)
BENCH_RUNS ?= $(shell python3 -c 'import json; print(" ".join(a.strip().replace(" ", ",").replace("+", "") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench bench-build bench-one xcheck xcheck-probe

$(SIM_LIST): design.json
	@mkdir -p $(dir $@)
	@printf '%s\n' $(SIM_SOURCES) > $@
	@printf -- '-v %s\n' $(SIM_CELLS) >> $@

$(SIM_BINARY): $(SIM_LIST) $(SIM_SOURCES)
	poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module colne_hte_tb -j $(SIM_THREADS) --Mdir $(SIM_BUILD)/obj -o colne_hte_tb \
		-f $(SIM_LIST) > $(SIM_BUILD)/build.log 2>&1 || { tail -40 $(SIM_BUILD)/build.log; exit 1; }

bench-build: $(SIM_BINARY)

# A run passes when its last line is BENCH PASS and no failure was printed
bench: $(SIM_BINARY)
	@mkdir -p $(SIM_BUILD)/runs; status=0; \
	for run in $(BENCH_RUNS); do \
		log=$(SIM_BUILD)/runs/$$run.log; \
		$(SIM_BINARY) $$(echo "+$$run" | sed 's/,/ +/g') $(ARGS) +period_ns=$(SIM_PERIOD_NS) +verilator+quiet > $$log 2>&1; \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
			echo "PASS $$run"; \
		else \
			echo "FAIL $$run ($$log)"; grep -m 3 -e 'BENCH FAIL' -e '%Error' $$log; status=1; \
		fi; \
	done; \
	grep -h '^FIGURE' $(SIM_BUILD)/runs/*.log; \
	exit $$status

bench-one:
	@test -n "$(TEST)" || { echo "usage: make bench-one TEST=workload [ARGS=+learn_cases=10]"; exit 1; }
	@$(MAKE) --no-print-directory bench BENCH_RUNS=test=$(TEST)

# Four-state run: no control output may be unknown after reset
xcheck: $(SIM_LIST)
	@mkdir -p $(SIM_BUILD)/xcheck
	poppy sim -f $(SIM_LIST) --top colne_hte_tb --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS) \
		+test=xcheck > $(SIM_BUILD)/xcheck/xcheck.log 2>&1; \
	tail -n 3 $(SIM_BUILD)/xcheck/xcheck.log; \
	test "$$(tail -n 1 $(SIM_BUILD)/xcheck/xcheck.log)" = "BENCH PASS"

# The same run with lkp_valid driven unknown must fail, which shows that the check can fail
xcheck-probe: $(SIM_LIST)
	@mkdir -p $(SIM_BUILD)/xcheck
	-poppy sim -f $(SIM_LIST) --top colne_hte_tb --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS) \
		+test=xcheck +xprobe=lkp_valid > $(SIM_BUILD)/xcheck/probe.log 2>&1
	@grep -m 1 'BENCH FAIL.*unknown' $(SIM_BUILD)/xcheck/probe.log
	@test "$$(tail -n 1 $(SIM_BUILD)/xcheck/probe.log)" != "BENCH PASS"
	@echo "xcheck-probe: the run failed on the unknown input, as it must"
