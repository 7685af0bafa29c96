# APB WRITE ACROSS A MINIMUM CORE RESET
# The bench of tests/cases/reset_apb on the RTL of design.json, built as in sim.mk.
RESET_APB_CASE = tests/cases/reset_apb
RESET_APB_BUILD ?= build/reset_apb
RESET_APB_BAD_BUILD ?= build/reset_apb_bad
RESET_APB_CPUS ?= $(FLOW_CPUS)
RESET_APB_THREADS ?= 3
RESET_APB_WALL_S ?= 1800
RESET_APB_ARGS ?=
RESET_APB_BAD_ARGS ?= +reset_cycles=17
RESET_APB_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_APB_MODELS = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["bench"]["files"] if f.startswith("models/")))')

.PHONY: reset-apb reset-apb-bad

# $(1) build folder, $(2) RTL files
define reset_apb_build
	@mkdir -p $(1)
	@printf '%s\n' $(RESET_APB_MODELS) $(2) $(RESET_APB_CASE)/reset_apb_tb.sv > $(1)/bench.f
	@printf -- '-v %s\n' $(SIM_CELLS) >> $(1)/bench.f
	taskset -c $(RESET_APB_CPUS) poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module reset_apb_tb -j $(RESET_APB_THREADS) --Mdir $(1)/obj -o reset_apb_tb \
		-f $(1)/bench.f > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
endef

# $(1) build folder, $(2) log, $(3) plusargs; the exit status goes to $(2).status
define reset_apb_run
	timeout $(RESET_APB_WALL_S) taskset -c $(RESET_APB_CPUS) $(1)/obj/reset_apb_tb $(3) +verilator+quiet \
		> $(2) 2>&1; echo $$? > $(2).status
endef

# $(1) log; true when the run ended in BENCH PASS with no failure printed
reset_apb_passed = [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && [ "$$(cat $(1).status)" = 0 ] \
	&& ! grep -q -e '^TRIAL FAIL' -e '^FAIL' -e 'BENCH FAIL' -e '%Error' $(1)

reset_apb_summary = grep -e '^sweep' -e '^note' -e '^trials' -e '^outcome' -e '^latest' -e '^failing' $(1)

# Passes when the last line is BENCH PASS and no failure was printed
reset-apb:
	$(call reset_apb_build,$(RESET_APB_BUILD),$(RESET_APB_RTL))
	@$(call reset_apb_run,$(RESET_APB_BUILD),$(RESET_APB_BUILD)/run.log,$(RESET_APB_ARGS))
	@$(call reset_apb_summary,$(RESET_APB_BUILD)/run.log)
	@grep -m 20 -e '^TRIAL FAIL' -e '^FAIL' -e '%Error' $(RESET_APB_BUILD)/run.log; \
	if $(call reset_apb_passed,$(RESET_APB_BUILD)/run.log); then \
		echo "reset-apb: PASS"; \
	else \
		echo "reset-apb: FAIL ($(RESET_APB_BUILD)/run.log)"; exit 1; \
	fi

# The copy with u_request_sync reset to 0 must fail with failing-trial lines. At 24 cycles that
# copy passes (see the test's README), so the probe holds rst_n low for 17, the longest at which
# it fails, and the fixed RTL must pass the same run. RESET_APB_BAD_ARGS= runs it at 24.
reset-apb-bad:
	rm -rf $(RESET_APB_BAD_BUILD)/src && mkdir -p $(RESET_APB_BAD_BUILD)/src
	cp --parents $(RESET_APB_RTL) $(RESET_APB_BAD_BUILD)/src/
	sed -i -e "/^  sync_2ff #($$/,/) u_request_sync (/ s/\.RESET_VALUE (1'b1)/.RESET_VALUE (1'b0)/" \
		$(RESET_APB_BAD_BUILD)/src/rtl/apb_regs.sv
	@test "$$(diff rtl/apb_regs.sv $(RESET_APB_BAD_BUILD)/src/rtl/apb_regs.sv | grep -c '^>')" = 1 \
		|| { echo "reset-apb-bad: the fix in rtl/apb_regs.sv was not found, so it could not be undone"; exit 1; }
	$(call reset_apb_build,$(RESET_APB_BAD_BUILD),$(addprefix $(RESET_APB_BAD_BUILD)/src/,$(RESET_APB_RTL)))
	$(call reset_apb_build,$(RESET_APB_BUILD),$(RESET_APB_RTL))
	@$(call reset_apb_run,$(RESET_APB_BAD_BUILD),$(RESET_APB_BAD_BUILD)/run.log,$(RESET_APB_BAD_ARGS))
	@$(call reset_apb_run,$(RESET_APB_BUILD),$(RESET_APB_BAD_BUILD)/fixed.log,$(RESET_APB_BAD_ARGS))
	@echo "without the fix:"; $(call reset_apb_summary,$(RESET_APB_BAD_BUILD)/run.log)
	@grep -m 20 '^TRIAL FAIL' $(RESET_APB_BAD_BUILD)/run.log; \
	if grep -q '^TRIAL FAIL' $(RESET_APB_BAD_BUILD)/run.log && [ "$$(grep -v '^- ' $(RESET_APB_BAD_BUILD)/run.log | tail -n 1)" = "BENCH FAIL" ] \
			&& ! grep -q -e 'BENCH PASS' -e '%Error' $(RESET_APB_BAD_BUILD)/run.log; then \
		echo "reset-apb-bad: the test failed on the RTL without the fix, as it must"; \
	else \
		echo "reset-apb-bad: the test did not fail on the RTL without the fix ($(RESET_APB_BAD_BUILD)/run.log)"; exit 1; \
	fi
	@echo "with the fix, the same run:"; $(call reset_apb_summary,$(RESET_APB_BAD_BUILD)/fixed.log)
	@if $(call reset_apb_passed,$(RESET_APB_BAD_BUILD)/fixed.log); then \
		echo "reset-apb-bad: the fixed RTL passed the same run"; \
	else \
		grep -m 20 -e '^TRIAL FAIL' -e '^FAIL' -e '%Error' $(RESET_APB_BAD_BUILD)/fixed.log; \
		echo "reset-apb-bad: the fixed RTL failed the same run, so the failure above proves nothing ($(RESET_APB_BAD_BUILD)/fixed.log)"; exit 1; \
	fi
