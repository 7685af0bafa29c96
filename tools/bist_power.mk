# BIST POWER WINDOW
# The BIST configuration takes power over a window of the testbench's run test=bist. The bench is
# built with scripts/bist_window_monitor.sv bound into the BIST engine, run at 750 ps, and
# scripts/bist_power_window.py fails when the window leaves the first BIST run.
# bist-power-window-bad runs the same check on a copy of the configuration whose window ends
# 90 ns after that run, and passes only if it fails.
BIST_POWER_BUILD ?= build/bist_power
BIST_POWER_CONFIG = signoff/colne_hte_1333_bist.toml
BIST_POWER_CPUS ?= $(FLOW_CPUS)

.PHONY: bist-power-window bist-power-window-bad

$(BIST_POWER_BUILD)/run.log: $(SIM_SOURCES) scripts/bist_window_monitor.sv design.json
	@mkdir -p $(BIST_POWER_BUILD)
	@printf '%s\n' $(SIM_SOURCES) scripts/bist_window_monitor.sv > $(BIST_POWER_BUILD)/bench.f
	@printf -- '-v %s\n' $(SIM_CELLS) >> $(BIST_POWER_BUILD)/bench.f
	taskset -c $(BIST_POWER_CPUS) poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module colne_hte_tb -j 3 --Mdir $(BIST_POWER_BUILD)/obj -o colne_hte_tb -f $(BIST_POWER_BUILD)/bench.f \
		> $(BIST_POWER_BUILD)/build.log 2>&1 || { tail -40 $(BIST_POWER_BUILD)/build.log; exit 1; }
	taskset -c $(BIST_POWER_CPUS) $(BIST_POWER_BUILD)/obj/colne_hte_tb +test=bist +period_ns=0.75 +verilator+quiet \
		> $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	@test "$$(grep -v '^- ' $@.new | tail -n 1)" = "BENCH PASS" || { tail -5 $@.new; exit 1; }
	mv $@.new $@

bist-power-window: $(BIST_POWER_BUILD)/run.log
	python3 scripts/bist_power_window.py $(BIST_POWER_CONFIG) $<

bist-power-window-bad: $(BIST_POWER_BUILD)/run.log
	sed 's/^to_ns = .*/to_ns = 3100/' $(BIST_POWER_CONFIG) > $(BIST_POWER_BUILD)/bad.toml
	! python3 scripts/bist_power_window.py $(BIST_POWER_BUILD)/bad.toml $<
	@echo "bist-power-window-bad: the check rejected a window past the run, as it must"
