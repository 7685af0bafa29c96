# BIST WINDOW PROBE
# The bench's run test=bist on copies of the RTL whose BIST start comes extra clk cycles late
# (scripts/late_bist_start.py), built as in sim.mk. One extra cycle is what a late-resolving
# synchronizer stage gives and must pass; two put the first miss past the window and must fail.
# The bench also watches lrn_ready for the start itself and stops at its "late BIST start" before
# any lookup of the window is judged.
BIST_WINDOW_BUILD ?= build/bist_window
BIST_WINDOW_CPUS ?= $(FLOW_CPUS)
BIST_WINDOW_THREADS ?= 3
BIST_WINDOW_WALL_S ?= 600
BIST_WINDOW_DESIGN ?= design.json
BIST_WINDOW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BIST_WINDOW_DESIGN)"))["files"]))')
BIST_WINDOW_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BIST_WINDOW_DESIGN)"))["bench"]["files"]))')
BIST_WINDOW_TOP = $(filter %/colne_hte.sv,$(BIST_WINDOW_RTL))
BIST_WINDOW_TAP = $(filter %/tap.sv,$(BIST_WINDOW_RTL))
BIST_WINDOW_MONITOR ?=

.PHONY: bist-window-bad

# $(1) copy folder; builds the bench with the copy's RTL, as in sim.mk
define bist_window_build
	@printf '%s\n' $(addprefix $(BIST_WINDOW_BUILD)/$(1)/src/,$(BIST_WINDOW_RTL)) $(BIST_WINDOW_BENCH) \
		$(BIST_WINDOW_MONITOR) > $(BIST_WINDOW_BUILD)/$(1)/bench.f
	@printf -- '-v %s\n' $(SIM_CELLS) >> $(BIST_WINDOW_BUILD)/$(1)/bench.f
	taskset -c $(BIST_WINDOW_CPUS) poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps --top-module colne_hte_tb -j $(BIST_WINDOW_THREADS) \
		--Mdir $(BIST_WINDOW_BUILD)/$(1)/obj -o colne_hte_tb -f $(BIST_WINDOW_BUILD)/$(1)/bench.f \
		> $(BIST_WINDOW_BUILD)/$(1)/build.log 2>&1 || { tail -40 $(BIST_WINDOW_BUILD)/$(1)/build.log; exit 1; }
endef

# $(1) extra stages; builds and runs the copy, the exit status going to run.log.status
define bist_window_late
	rm -rf $(BIST_WINDOW_BUILD)/late_$(1) && mkdir -p $(BIST_WINDOW_BUILD)/late_$(1)/src
	cp --parents $(BIST_WINDOW_RTL) $(BIST_WINDOW_BUILD)/late_$(1)/src/
	scripts/late_bist_start.py $(BIST_WINDOW_TOP) $(BIST_WINDOW_BUILD)/late_$(1)/src/$(BIST_WINDOW_TOP) $(1)
	$(call bist_window_build,late_$(1))
	timeout $(BIST_WINDOW_WALL_S) taskset -c $(BIST_WINDOW_CPUS) $(BIST_WINDOW_BUILD)/late_$(1)/obj/colne_hte_tb \
		+test=bist +period_ns=$(SIM_PERIOD_NS) +verilator+quiet > $(BIST_WINDOW_BUILD)/late_$(1)/run.log 2>&1; \
		echo $$? > $(BIST_WINDOW_BUILD)/late_$(1)/run.log.status
endef

bist-window-bad:
	$(call bist_window_late,1)
	$(call bist_window_late,2)
	@log=$(BIST_WINDOW_BUILD)/late_1/run.log; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && [ "$$(cat $$log.status)" = 0 ] \
			&& ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
		echo "bist-window-bad: a start one cycle late passed, as a late synchronizer stage must"; \
	else \
		grep -m 3 -e 'BENCH FAIL' -e '%Error' $$log; \
		echo "bist-window-bad: a start one cycle late failed, so the window is tighter than the design allows ($$log)"; exit 1; \
	fi
	@log=$(BIST_WINDOW_BUILD)/late_2/run.log; \
	grep -m 1 'BENCH FAIL' $$log; \
	if grep -q -e 'BENCH FAIL: hit while the table is held' -e 'BENCH FAIL: key .* got hit 1' \
			-e 'BENCH FAIL: late BIST start' $$log && ! grep -q 'BENCH PASS' $$log; then \
		echo "bist-window-bad: a start two cycles late failed on a hit inside the window or the late-start check, as it must"; \
	else \
		echo "bist-window-bad: a start two cycles late did not fail on a hit inside the window or the late-start check ($$log)"; exit 1; \
	fi

# EARLY START PROBE
# Copies of the RTL whose BIST start comes before the TAP update (scripts/early_bist_start.py):
# the bit as it is shifted, Exit1-DR, and the rising tck edge into Update-DR with 0 to 13 extra
# clk stages, which sweeps the start across the half tck period before the falling-edge update.
# The copy "leave" starts at release 2.0's edge, half a tck period late.
# scripts/bist_start_monitor.sv is bound into each copy and reports every start in clk cycles from
# its update. Every run gets a verdict file, and scripts/bist_early_table.py writes the table and
# fails when a run with an early start passes, when "leave" passes test=bist, or when a run has no
# verdict.
BIST_EARLY_TESTS = bist bist_reset bist_commands
BIST_EARLY_PERIODS = 0.75 0.833
BIST_EARLY_RISE_STAGES = 0 1 2 3 4 5 6 7 8 9 10 11 12 13
BIST_EARLY_COPIES = shift exit1 $(addprefix rise_,$(BIST_EARLY_RISE_STAGES)) leave

bist-early-probe: BIST_WINDOW_BUILD = build/bist_early
bist-early-probe: BIST_WINDOW_MONITOR = scripts/bist_start_monitor.sv

# $(1) copy name, $(2) variant, $(3) extra clk stages after it (0 for none)
define bist_early
	rm -rf $(BIST_WINDOW_BUILD)/$(1) && mkdir -p $(BIST_WINDOW_BUILD)/$(1)/src
	cp --parents $(BIST_WINDOW_RTL) $(BIST_WINDOW_BUILD)/$(1)/src/
	scripts/early_bist_start.py $(BIST_WINDOW_TAP) $(BIST_WINDOW_BUILD)/$(1)/src/$(BIST_WINDOW_TAP) $(2)
	$(if $(filter-out 0,$(3)),scripts/late_bist_start.py $(BIST_WINDOW_TOP) $(BIST_WINDOW_BUILD)/$(1)/src/$(BIST_WINDOW_TOP) $(3))
	$(call bist_window_build,$(1))
	@for period in $(BIST_EARLY_PERIODS); do for test in $(BIST_EARLY_TESTS); do \
		log=$(BIST_WINDOW_BUILD)/$(1)/$$test-$$period.log; \
		timeout $(BIST_WINDOW_WALL_S) taskset -c $(BIST_WINDOW_CPUS) $(BIST_WINDOW_BUILD)/$(1)/obj/colne_hte_tb \
			+test=$$test +period_ns=$$period +verilator+quiet > $$log 2>&1; \
		status=$$?; \
		if grep -q 'BENCH FAIL' $$log; then \
			echo "caught $$(grep -m 1 'BENCH FAIL' $$log)"; \
		elif [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && [ $$status = 0 ] && ! grep -q '%Error' $$log; then \
			echo "passed"; \
		else \
			echo "none exit $$status"; \
		fi > $$log.verdict; \
		echo "$(1), test=$$test, $$period ns: $$(cat $$log.verdict)"; \
	done; done

endef

bist-early-probe:
	$(call bist_early,shift,shift,0)
	$(call bist_early,exit1,exit1,0)
	$(foreach stages,$(BIST_EARLY_RISE_STAGES),$(call bist_early,rise_$(stages),rise,$(stages)))
	$(call bist_early,leave,leave,0)
	scripts/bist_early_table.py $(BIST_WINDOW_BUILD) $(BIST_WINDOW_BUILD)/early_table.txt \
		--copies $(BIST_EARLY_COPIES) --periods $(BIST_EARLY_PERIODS) --tests $(BIST_EARLY_TESTS)
