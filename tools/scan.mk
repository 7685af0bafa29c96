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

# SCAN CAPTURE SIMULATION
# Random loads are deposited into the RTL's registers, one clock domain is pulsed and the state is
# read back; the patterns made from that response are then applied to the final netlist through
# the TAP and the scan ports (scripts/scan_capture_*.py and the testbenches in
# $(SCAN_CAPTURE_BENCH)). SCAN_CAPTURE_RTL is the folder that holds design.json, rtl/ and models/
# of the RTL that the netlist was built from.
SCAN_CAPTURE_BUILD ?= $(FLOW_BUILD)/scan_capture
SCAN_CAPTURE_RTL ?= .
SCAN_CAPTURE_CPUS ?= $(FLOW_CPUS)
SCAN_CAPTURE_THREADS ?= 1
SCAN_CAPTURE_TIMEOUT ?= 1800
SCAN_CAPTURE_SEED ?= 1
SCAN_CAPTURE_PATTERNS ?= 4
SCAN_CAPTURE_CANDIDATES ?= 48
SCAN_CAPTURE_SKEW_PS ?= 300

# Stuck faults are written KIND=WRAPPER:PORT:PIN or KIND=WRAPPER:SIGNAL@PIN, for pin PIN of the
# macro WRAPPER.u_macro. The first form puts the fault on the wrapper's functional input PORT,
# ahead of the collar mux. The second puts it on the net that drives the pin itself, which is
# SIGNAL in the RTL (entry_pin=u_sub0.u_ram_b0s0:macro_we@we_in), and the netlist forces every
# load of that net. Each fault must change the wrapper's observation flops. The kinds listed in
# SCAN_CAPTURE_UNOBSERVED are known misses of the layout instead, and must change no flop while
# the RTL reference sees them. The count macros' fault is taken at the pin since release 2.2:
# synthesis shares gates of the collar mux in front of wen_in with the write clock gate's enable,
# so the port's cone can't be isolated, and the pin's own buffer makes the pin net observed.
SCAN_CAPTURE_FAULTS ?= entry=u_sub0.u_ram_b0s0:we:we_in count=u_engine.u_count0:macro_wen@wen_in \
	entry_pin=u_sub0.u_ram_b0s1:macro_we@we_in
SCAN_CAPTURE_UNOBSERVED ?=

# Chain flops that hold an RTL register under another instance name, as INSTANCE=REGISTER (the
# spare flops that a metal ECO connects).
SCAN_CAPTURE_REGISTERS ?=
SCAN_CAPTURE_LIBERTY ?= $(ASAP7)/lib/NLDM
SCAN_CAPTURE_MODELS = $(addprefix $(SCAN_CAPTURE_RTL)/models/,ram_fault_pkg.sv fakeram_256x128.sv fakeregfile_64x64.sv)
SCAN_CAPTURE_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(SCAN_CAPTURE_RTL))
SCAN_CAPTURE_SIM = taskset -c $(SCAN_CAPTURE_CPUS) timeout $(SCAN_CAPTURE_TIMEOUT) poppy sim -nospecify \
	--timescale 1ns/1ps --threads $(SCAN_CAPTURE_THREADS) -v $(SCAN_CELLS) +incdir+$(SCAN_CAPTURE_BENCH)

# The reference is the RTL as synthesized, with SYNTHESIS defined and the assertions dropped,
# because random loads are not functional states and the RTL's own checks reject them.
define scan_capture_reference
	@for input in $(SCAN_NETLIST) $(2) $(SCAN_CAPTURE_RTL)/design.json; do \
		test -f $$input || { echo "SCAN CAPTURE FAILED: $$input is missing"; exit 1; }; \
	done
	rm -rf $(1) && mkdir -p $(1)/rtl $(1)/netlist
	python3 scripts/scan_capture_gen.py --chains $(2) --netlist $(SCAN_NETLIST) --liberty $(SCAN_CAPTURE_LIBERTY) --out $(1) \
		--seed $(SCAN_CAPTURE_SEED) --patterns $(SCAN_CAPTURE_PATTERNS) --candidates $(SCAN_CAPTURE_CANDIDATES) \
		$(addprefix --fault ,$(SCAN_CAPTURE_FAULTS)) $(addprefix --register ,$(SCAN_CAPTURE_REGISTERS)) \
		|| { echo "SCAN CAPTURE FAILED: generator"; exit 1; }
	$(SCAN_CAPTURE_SIM) -D SYNTHESIS --no-assert $(SCAN_CAPTURE_MODELS) $(SCAN_CAPTURE_SOURCES) \
		$(SCAN_CAPTURE_BENCH)/scan_capture_rtl_tb.sv +incdir+$(1) --top scan_capture_rtl_tb +dir=$(1) > $(1)/rtl.log 2>&1 \
		|| { tail -20 $(1)/rtl.log; echo "SCAN CAPTURE FAILED: RTL reference"; exit 1; }
	@grep "^SCAN CAPTURE REFERENCE DONE" $(1)/rtl.log || { echo "SCAN CAPTURE FAILED: RTL reference"; exit 1; }
	python3 scripts/scan_capture_patterns.py --chains $(2) --run $(1) --skew $(SCAN_CAPTURE_SKEW_PS) \
		|| { echo "SCAN CAPTURE FAILED: patterns"; exit 1; }
endef

# The check's verdict goes to status, so that the bad-input target can run the same steps. The
# production patterns run on the final netlist as it is, the stuck faults on the generator's copy
# with fault taps.
define scan_capture_netlist
	@status=0; \
	$(SCAN_CAPTURE_SIM) $(SCAN_CAPTURE_MODELS) $(SCAN_CAPTURE_BENCH)/scan_capture_tb.sv $(SCAN_NETLIST) +incdir+$(1) \
		--top scan_capture_tb +dir=$(1) +jobs=netlist_jobs.txt > $(1)/netlist.log 2>&1 || status=$$?; \
	$(SCAN_CAPTURE_SIM) -D SCAN_CAPTURE_FAULTS $(SCAN_CAPTURE_MODELS) $(SCAN_CAPTURE_BENCH)/scan_capture_tb.sv $(1)/fault_netlist.v \
		+incdir+$(1) --top scan_capture_tb +dir=$(1) +jobs=fault_jobs.txt > $(1)/fault_netlist.log 2>&1 || status=$$?; \
	python3 scripts/scan_capture_check.py --chains $(2) --run $(1) --log $(1)/netlist.log \
		--fault-log $(1)/fault_netlist.log $(addprefix --unobserved ,$(SCAN_CAPTURE_UNOBSERVED)) \
		> $(1)/report.txt || status=1; \
	if [ $$status -ne 0 ] && ! grep -q "^SCAN CAPTURE FAILED" $(1)/report.txt; then \
		sed -i '/^SCAN CAPTURE PASSED$$/d' $(1)/report.txt; \
		echo "FAILED: the netlist simulation ended with status $$status" >> $(1)/report.txt; \
		echo "SCAN CAPTURE FAILED" >> $(1)/report.txt; \
	fi; \
	echo $$status > $(1)/status
endef

.PHONY: scan-capture scan-capture-bad scan-capture-fault-bad

scan-capture: $(SCAN_CELLS)
	$(call scan_capture_reference,$(SCAN_CAPTURE_BUILD)/run,$(SCAN_CHAIN_FILE))
	$(call scan_capture_netlist,$(SCAN_CAPTURE_BUILD)/run,$(SCAN_CHAIN_FILE))
	@tee $(SCAN_CAPTURE_BUILD)/scan_capture_report.txt < $(SCAN_CAPTURE_BUILD)/run/report.txt
	@test "$$(cat $(SCAN_CAPTURE_BUILD)/run/status)" = 0 && grep -qx "SCAN CAPTURE PASSED" $(SCAN_CAPTURE_BUILD)/run/report.txt

# A chain file with two flops of chain 0 exchanged must fail on mismatches at both exchanged flops,
# not on a missing file or a crash. The pair is chosen from a reference run of the good file. The
# misplaced loads can spread at the capture into flops of other chains, so those are allowed.
scan-capture-bad: $(SCAN_CELLS)
	$(call scan_capture_reference,$(SCAN_CAPTURE_BUILD)/bad_reference,$(SCAN_CHAIN_FILE))
	python3 scripts/scan_capture_swap.py --chains $(SCAN_CHAIN_FILE) --reference $(SCAN_CAPTURE_BUILD)/bad_reference \
		--chain 0 --out $(SCAN_CAPTURE_BUILD)/bad_chains.txt
	@test "$$(diff $(SCAN_CHAIN_FILE) $(SCAN_CAPTURE_BUILD)/bad_chains.txt | grep -c '^>')" = 2
	$(call scan_capture_reference,$(SCAN_CAPTURE_BUILD)/bad,$(SCAN_CAPTURE_BUILD)/bad_chains.txt)
	$(call scan_capture_netlist,$(SCAN_CAPTURE_BUILD)/bad,$(SCAN_CAPTURE_BUILD)/bad_chains.txt)
	@grep -m 3 -E "^FAILED: [a-z0-9_]+_skew0: [0-9]+ mismatches" $(SCAN_CAPTURE_BUILD)/bad/report.txt
	@for flop in $$(diff $(SCAN_CHAIN_FILE) $(SCAN_CAPTURE_BUILD)/bad_chains.txt | awk '/^>/ { print $$3 }'); do \
		grep -m 1 -F "$$flop expected" $(SCAN_CAPTURE_BUILD)/bad/report.txt | grep "^  chain 0 unload" \
			|| { echo "scan-capture-bad: no mismatch at the exchanged flop $$flop"; exit 1; }; \
	done
	@! grep -qE "no result|did not apply|ended with status" $(SCAN_CAPTURE_BUILD)/bad/report.txt
	@! grep -q "SCAN CAPTURE PASSED" $(SCAN_CAPTURE_BUILD)/bad/report.txt
	@echo "scan-capture-bad: the check rejected the chain file with two flops of chain 0 exchanged, as it must"

# A fault on a pin's net must not pass vacuously. The generator must reject a wrapper that is not
# in the netlist and a pin whose net has no driver (a copy of the netlist with the pin of
# u_sub0.u_ram_b0s0 cut loose). The RTL reference must reject a signal that does not drive the
# pin (the functional port we), which leaves the pin free whenever the collar is on the BIST
# side. The check of the last scan-capture run, whose faults passed, must fail for every fault once
# its expectation is turned, so each observed fault is declared missed and each known miss observed.
SCAN_CAPTURE_PROBE = $(SCAN_CAPTURE_BUILD)/fault_bad
SCAN_CAPTURE_KINDS = $(foreach fault,$(SCAN_CAPTURE_FAULTS),$(firstword $(subst =, ,$(fault))))
SCAN_CAPTURE_PROBE_GEN = python3 scripts/scan_capture_gen.py --chains $(SCAN_CHAIN_FILE) \
	--liberty $(SCAN_CAPTURE_LIBERTY) $(addprefix --register ,$(SCAN_CAPTURE_REGISTERS))

scan-capture-fault-bad: $(SCAN_CELLS)
	@test -f $(SCAN_CAPTURE_BUILD)/run/report.txt \
		&& ! grep -qE "^FAILED: (L5 |l5_|the simulation)" $(SCAN_CAPTURE_BUILD)/run/report.txt \
		|| { echo "scan-capture-fault-bad: no run in $(SCAN_CAPTURE_BUILD)/run whose faults passed"; exit 1; }
	@test "$$(cut -d' ' -f1 $(SCAN_CAPTURE_BUILD)/run/fault_sites.txt | LC_ALL=C sort | xargs)" \
		= "$$(echo $(sort $(SCAN_CAPTURE_KINDS)))" \
		|| { echo "scan-capture-fault-bad: the run in $(SCAN_CAPTURE_BUILD)/run has other faults"; exit 1; }
	rm -rf $(SCAN_CAPTURE_PROBE) && mkdir -p $(SCAN_CAPTURE_PROBE)/signal/rtl

	! $(SCAN_CAPTURE_PROBE_GEN) --netlist $(SCAN_NETLIST) --out $(SCAN_CAPTURE_PROBE)/wrapper \
		--fault bad=u_sub0.u_ram_b9s9:macro_we@we_in > $(SCAN_CAPTURE_PROBE)/wrapper.log 2>&1
	grep "macro instance u_sub0.u_ram_b9s9.u_macro not in the netlist" $(SCAN_CAPTURE_PROBE)/wrapper.log

	sed '/^ *fakeram_256x128 \\u_sub0\.u_ram_b0s0\.u_macro /,/);$$/ s/\.we_in([^)]*)/.we_in(scan_capture_cut)/' \
		$(SCAN_NETLIST) > $(SCAN_CAPTURE_PROBE)/cut.v
	@test "$$(diff $(SCAN_NETLIST) $(SCAN_CAPTURE_PROBE)/cut.v | grep -c '^>')" = 1
	! $(SCAN_CAPTURE_PROBE_GEN) --netlist $(SCAN_CAPTURE_PROBE)/cut.v --out $(SCAN_CAPTURE_PROBE)/cut \
		--fault bad=u_sub0.u_ram_b0s0:macro_we@we_in > $(SCAN_CAPTURE_PROBE)/cut.log 2>&1
	grep "net scan_capture_cut on u_sub0.u_ram_b0s0.u_macro.we_in has no driver" $(SCAN_CAPTURE_PROBE)/cut.log

	$(SCAN_CAPTURE_PROBE_GEN) --netlist $(SCAN_NETLIST) --out $(SCAN_CAPTURE_PROBE)/signal \
		--fault bad=u_sub0.u_ram_b0s0:we@we_in > $(SCAN_CAPTURE_PROBE)/signal.log 2>&1
	! $(SCAN_CAPTURE_SIM) -D SYNTHESIS --no-assert $(SCAN_CAPTURE_MODELS) $(SCAN_CAPTURE_SOURCES) \
		$(SCAN_CAPTURE_BENCH)/scan_capture_rtl_tb.sv +incdir+$(SCAN_CAPTURE_PROBE)/signal --top scan_capture_rtl_tb \
		+dir=$(SCAN_CAPTURE_PROBE)/signal > $(SCAN_CAPTURE_PROBE)/signal/rtl.log 2>&1
	grep -m 1 "SCAN CAPTURE REFERENCE FAILED: the bad fault does not hold its macro pin" \
		$(SCAN_CAPTURE_PROBE)/signal/rtl.log

	! python3 scripts/scan_capture_check.py --chains $(SCAN_CHAIN_FILE) --run $(SCAN_CAPTURE_BUILD)/run \
		--log $(SCAN_CAPTURE_BUILD)/run/netlist.log --fault-log $(SCAN_CAPTURE_BUILD)/run/fault_netlist.log \
		$(addprefix --unobserved ,$(filter-out $(SCAN_CAPTURE_UNOBSERVED),$(SCAN_CAPTURE_KINDS))) \
		> $(SCAN_CAPTURE_PROBE)/turned.txt
	@for kind in $(SCAN_CAPTURE_KINDS); do \
		grep -m 1 "^FAILED: L5 $$kind[: ]" $(SCAN_CAPTURE_PROBE)/turned.txt \
			|| { echo "scan-capture-fault-bad: the turned expectation of $$kind passed"; exit 1; }; \
	done
	@! grep -q "SCAN CAPTURE PASSED" $(SCAN_CAPTURE_PROBE)/turned.txt
	@echo "scan-capture-fault-bad: the three bad pin faults and every turned expectation were rejected, as they must be"
