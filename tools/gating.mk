# MACRO CLOCK GATING
# The locked bench with tests/cases/gating/macro_gate_monitor.sv bound into the sub-tables, the
# insert engine and the learning front end, built as in sim.mk. The monitor judges every clock pin
# of the twenty macros and two register clock gates in every cycle, and the bench judges the
# function as before.
GATING_BUILD ?= build/gating
GATING_CPUS ?= $(FLOW_CPUS)
GATING_THREADS ?= 3
GATING_JOBS ?= 3
GATING_WALL_S ?= 600
GATING_PERIOD_NS ?= 0.75
GATING_MONITOR = tests/cases/gating/macro_gate_monitor.sv
GATING_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GATING_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Every run of the bench starts with a core reset and the table clear that follows it, and the
# BIST and reset runs clear the table again, so every run exercises the clear and all twelve are
# taken.
GATING_RUNS = $(shell python3 -c 'import json; print(" ".join(a.strip().replace(" ", ",").replace("+", "") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

# The default error limit would stop a run at the monitor's first failure, before the bench's
# verdict and the monitor's summary, so it is raised and the runs are judged by their lines.
GATING_SIM_ARGS = +verilator+quiet +verilator+error+limit+1000000

GATING_PLANTED = colne_hte_tb.dut.u_sub2.u_ram_b1s0.u_macro clk
GATING_MUTANTS = $(shell scripts/gating_mutants.py list)

.PHONY: gating-check gating-check-bad gating-mutants

# $(1) folder, $(2) RTL files
define gating_build
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(GATING_BENCH) $(GATING_MONITOR) > $(1)/bench.f
	@printf -- '-v %s\n' $(SIM_CELLS) >> $(1)/bench.f
	taskset -c $(GATING_CPUS) poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps --top-module colne_hte_tb -j $(GATING_THREADS) --Mdir $(1)/obj -o colne_hte_tb \
		-f $(1)/bench.f > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
endef

# $(1) folder; every run, GATING_JOBS at a time, each log with its exit status beside it
define gating_run
	@printf '%s\n' $(GATING_RUNS) | xargs -P $(GATING_JOBS) -I {} sh -c \
		'timeout $(GATING_WALL_S) taskset -c $(GATING_CPUS) $(1)/obj/colne_hte_tb $$(echo +{} | sed "s/,/ +/g") \
		+period_ns=$(GATING_PERIOD_NS) $(GATING_SIM_ARGS) > $(1)/{}.log 2>&1; echo $$? > $(1)/{}.log.status'
endef

# $(1) folder; writes $(1)/verdict, one line a run with tabs between: run, bench verdict, the
# bench's first failure, gating verdict, the failing ports and the kinds of failure (idle pulse,
# lost access, queue model), - for none. The bench passes when its last line
# is BENCH PASS with no failure and no error other than the monitor's. The gating verdict is
# pass on the monitor's pass line, fail on any GATING FAIL line, and none without either.
define gating_judge
	@rm -f $(1)/verdict; for run in $(GATING_RUNS); do \
		log=$(1)/$$run.log; status=$$(cat $$log.status 2>/dev/null || echo none); \
		errors=$$(grep '%Error' $$log | grep -v 'macro_gate_monitor\.sv' | head -n 1); \
		if grep -q 'BENCH FAIL' $$log; then bench=fail; reason=$$(grep -m 1 'BENCH FAIL' $$log); \
		elif [ -n "$$errors" ]; then bench=fail; reason=$$errors; \
		elif [ "$$(grep -v -e '^- ' -e '^GATING' $$log | tail -n 1)" != "BENCH PASS" ] || [ "$$status" != 0 ]; then \
			bench=fail; reason="no BENCH PASS, exit $$status"; \
		else bench=pass; reason=; fi; \
		ports=$$(sed -n -e 's/^GATING FAIL: \([^ ]*\) \(clk\|rclk\|wclk\|gated_clk\) .*/\1 \2/p' \
			-e 's/^GATING FAIL: \([^ ]*\) \(maintenance\) .*/\1 \2/p' $$log | sort -u | paste -s -d ,); \
		kinds=$$( { grep -q '^GATING FAIL: .* clocked at cycle' $$log && echo idle; \
			grep -q '^GATING FAIL: .* with its clock stopped' $$log && echo lost; \
			grep -q '^GATING FAIL: .* maintenance request' $$log && echo queue; } | paste -s -d ,); \
		if grep -q '^GATING FAIL' $$log; then gating=fail; \
		elif grep -q '^GATING PASS' $$log; then gating=pass; \
		else gating=none; fi; \
		printf '%s\t%s\t%s\t%s\t%s\t%s\n' $$run $$bench "$$(echo "$${reason:--}" | tr '\t' ' ')" $$gating "$${ports:--}" \
			"$${kinds:--}" >> $(1)/verdict; \
	done
endef

# Passes when every run ends in BENCH PASS and the monitor's pass line, with no GATING FAIL
gating-check:
	rm -rf $(GATING_BUILD)/check
	$(call gating_build,$(GATING_BUILD)/check,$(GATING_RTL))
	$(call gating_run,$(GATING_BUILD)/check)
	$(call gating_judge,$(GATING_BUILD)/check)
	@status=0; for run in $(GATING_RUNS); do \
		log=$(GATING_BUILD)/check/$$run.log; \
		echo "$$run: $$(grep -v -e '^- ' -e '^GATING' $$log | tail -n 1), $$(grep -m 1 -e '^GATING PASS' -e '^GATING FAIL' $$log)"; \
	done; \
	while IFS=$$'\t' read -r run bench reason gating ports kinds; do \
		if [ "$$bench" != pass ]; then echo "gating-check: $$run: bench $$bench: $$reason"; status=1; fi; \
		if [ "$$gating" != pass ]; then echo "gating-check: $$run: gating $$gating $$ports"; status=1; fi; \
	done < $(GATING_BUILD)/check/verdict; \
	test "$$(wc -l < $(GATING_BUILD)/check/verdict)" = "$(words $(GATING_RUNS))" || { echo "gating-check: a run has no verdict"; status=1; }; \
	if [ $$status = 0 ]; then echo "gating-check: PASS, $(words $(GATING_RUNS)) runs"; else echo "gating-check: FAIL ($(GATING_BUILD)/check)"; fi; \
	exit $$status

# The gate of one entry macro is held open in a copy of the RTL (scripts/gating_mutants.py
# plant). The bench cannot see it, so every run must pass the bench, and the monitor must fail
# that macro's clock pin and no other.
gating-check-bad:
	rm -rf $(GATING_BUILD)/bad && mkdir -p $(GATING_BUILD)/bad/src
	cp --parents $(GATING_RTL) $(GATING_BUILD)/bad/src/
	scripts/gating_mutants.py apply plant $(GATING_BUILD)/bad/src
	$(call gating_build,$(GATING_BUILD)/bad,$(addprefix $(GATING_BUILD)/bad/src/,$(GATING_RTL)))
	$(call gating_run,$(GATING_BUILD)/bad)
	$(call gating_judge,$(GATING_BUILD)/bad)
	@status=0; caught=0; for run in $(GATING_RUNS); do \
		log=$(GATING_BUILD)/bad/$$run.log; \
		echo "$$run: $$(grep -v -e '^- ' -e '^GATING' $$log | tail -n 1), $$(grep -m 1 '^GATING FAIL' $$log || grep -m 1 '^GATING PASS' $$log)"; \
	done; \
	while IFS=$$'\t' read -r run bench reason gating ports kinds; do \
		if [ "$$bench" != pass ]; then echo "gating-check-bad: $$run: bench $$bench: $$reason"; status=1; fi; \
		if [ "$$gating" = fail ] && [ "$$ports" = "$(GATING_PLANTED)" ]; then caught=$$((caught + 1)); \
		elif [ "$$gating" = fail ]; then echo "gating-check-bad: $$run: failing ports $$ports, not only $(GATING_PLANTED)"; status=1; \
		elif [ "$$gating" = none ]; then echo "gating-check-bad: $$run: no gating verdict"; status=1; fi; \
	done < $(GATING_BUILD)/bad/verdict; \
	test "$$(wc -l < $(GATING_BUILD)/bad/verdict)" = "$(words $(GATING_RUNS))" || { echo "gating-check-bad: a run has no verdict"; status=1; }; \
	if [ $$status = 0 ] && [ $$caught -gt 0 ]; then \
		echo "gating-check-bad: the open gate of $(GATING_PLANTED) failed $$caught of $(words $(GATING_RUNS)) runs and no other port failed, as it must"; \
	else \
		echo "gating-check-bad: the open gate of $(GATING_PLANTED) was not failed alone ($(GATING_BUILD)/bad)"; exit 1; \
	fi

# MUTANTS OF THE GATE ENABLES
# Every single-point mutant of scripts/gating_mutants.py, each on its own copy of the RTL with
# the monitor bound, through every run: the bench's verdict and the monitor's come from the same
# runs. The table goes to $(GATING_BUILD)/mutants/table.md, and the target fails when a mutant
# that the bench leaves alive passes the monitor too, or when a mutant has no verdict.
# $(1) mutant
define gating_mutant
	rm -rf $(GATING_BUILD)/mutants/$(1) && mkdir -p $(GATING_BUILD)/mutants/$(1)/src
	cp --parents $(GATING_RTL) $(GATING_BUILD)/mutants/$(1)/src/
	scripts/gating_mutants.py apply $(1) $(GATING_BUILD)/mutants/$(1)/src
	$(call gating_build,$(GATING_BUILD)/mutants/$(1),$(addprefix $(GATING_BUILD)/mutants/$(1)/src/,$(GATING_RTL)))
	$(call gating_run,$(GATING_BUILD)/mutants/$(1))
	$(call gating_judge,$(GATING_BUILD)/mutants/$(1))

endef

gating-mutants:
	$(foreach mutant,$(GATING_MUTANTS),$(call gating_mutant,$(mutant)))
	scripts/gating_mutants.py table $(GATING_BUILD)/mutants $(GATING_RUNS) $(GATING_BUILD)/mutants/table.md
