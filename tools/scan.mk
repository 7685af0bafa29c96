# SCAN SHIFT SIMULATION
# The final netlist runs in the simulator with the kit's cell models and our macro models, and
# every chain of the hand-off file shifts a pattern in scan mode (scripts/scan_shift_tb.sv).
SCAN_BUILD = $(FLOW_BUILD)/scan_sim
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_CHAIN_FILE ?= $(FLOW_BUILD)/scan_chains.txt
SCAN_THREADS ?= 4
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(SCAN_BUILD)/cells.v
SCAN_SOURCES = scripts/scan_shift_tb.sv models/ram_fault_pkg.sv models/fakeram_256x128.sv models/fakeregfile_64x64.sv

# The kit ships RVT models alone. Run-time copies renamed for LVT and SLVT go beside them,
# without the primitives that all three share.
$(SCAN_CELLS): $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)
	@mkdir -p $(dir $@)
	cat $^ > $@.new
	for flavour in L SL; do \
		sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^ >> $@.new; \
	done
	mv $@.new $@

define scan_run
	taskset -c $(FLOW_CPUS) poppy sim $(SCAN_SOURCES) $(SCAN_NETLIST) -v $(SCAN_CELLS) --top scan_shift_tb \
		-nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) +chains=$(1) > $(2) 2>&1
endef

.PHONY: scan-sim scan-sim-bad

scan-sim: $(SCAN_CELLS)
	@test -f $(SCAN_NETLIST) && test -f $(SCAN_CHAIN_FILE)
	-$(call scan_run,$(SCAN_CHAIN_FILE),$(SCAN_BUILD)/scan_sim.log)
	@grep -E "^(Chains|SCAN SIM)" $(SCAN_BUILD)/scan_sim.log | tee $(FLOW_BUILD)/scan_sim_report.txt
	@grep -qx "SCAN SIM PASSED" $(SCAN_BUILD)/scan_sim.log

# The chain file with the output polarity of chain 0 turned must fail.
scan-sim-bad: $(SCAN_CELLS)
	@test -f $(SCAN_NETLIST) && test -f $(SCAN_CHAIN_FILE)
	awk '/^chain 0 / { $$6 = ($$6 == "+") ? "-" : "+" } { print }' $(SCAN_CHAIN_FILE) > $(SCAN_BUILD)/bad_chains.txt
	-$(call scan_run,$(SCAN_BUILD)/bad_chains.txt,$(SCAN_BUILD)/scan_sim_bad.log)
	@grep -m 3 "SCAN SIM FAILED: chain 0," $(SCAN_BUILD)/scan_sim_bad.log
	@! grep -q "SCAN SIM PASSED" $(SCAN_BUILD)/scan_sim_bad.log
	@echo "scan-sim-bad: the simulation rejected the chain file with a wrong polarity, as it must"
