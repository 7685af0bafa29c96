# EQUIVALENCE
# The final routed netlist (scan stitched, repaired and with its ECO) is proved against the RTL
# in functional mode: scan_en is held at 0 and the scan outputs, which the RTL ties low, are
# taken off both. Sign-off's own check of the layout leaves some learning queue bits to random
# simulation, so this proof covers them.
EQUIV_BUILD = build/equiv
EQUIV_INPUTS = $(EQUIV_BUILD)/in
EQUIV_ODB ?= $(FLOW_BUILD)/final.odb
EQUIV_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
EQUIV_WALL_S ?= 3000
# Extra job lines, such as a rule for registers without a reset.
EQUIV_EXTRA ?=
equiv_comma := ,

.PHONY: equiv

$(EQUIV_INPUTS)/ref.v: $(SYNTH_SOURCES)
	@mkdir -p $(EQUIV_INPUTS)
	gatesyn ref --top $(SYNTH_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(EQUIV_INPUTS)/ref.findings -o $@ $(SYNTH_SOURCES) > $(EQUIV_BUILD)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_BUILD)/ref.log; exit 1; }

# EQUIV_NETLIST proves a netlist file in place of the layout's.
EQUIV_NETLIST ?=
$(EQUIV_INPUTS)/net.v: $(or $(EQUIV_NETLIST),$(EQUIV_ODB))
	@mkdir -p $(EQUIV_INPUTS)
	$(if $(EQUIV_NETLIST),cp $(EQUIV_NETLIST) $(EQUIV_BUILD)/layout.v,LAYOUT_ODB=$(EQUIV_ODB) \
		LAYOUT_NETLIST=$(abspath $(EQUIV_BUILD))/layout.v \
		taskset -c $(FLOW_CPUS) laypnr -exit -no_splash flow/write_netlist.tcl > $(EQUIV_BUILD)/write_netlist.log 2>&1)
	scripts/drop_ports.py $(EQUIV_BUILD)/layout.v $@ $(SYNTH_TOP) scan_out
	rm -rf $(EQUIV_INPUTS)/stages
	cp -r $(SYNTH_DIR)/stages $(EQUIV_INPUTS)/stages

$(EQUIV_BUILD)/job.yaml: $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/net.v tools/equiv.mk
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(SYNTH_TOP)'"; \
	   echo "verilog_design2_top: '$(SYNTH_TOP)'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(equiv_comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [clk, pclk, tck]"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "reset: {rst_n: 0, presetn: 0, trst_n: 0}"; \
	   echo "reset_cycles: 4"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(FLOW_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; \
	   $(if $(EQUIV_EXTRA),echo "$(EQUIV_EXTRA)";) } > $@

# Only exit 0 is a pass: 1 is a difference and 2 an undecided proof, both failures.
equiv: $(EQUIV_BUILD)/job.yaml
	cd "$$(realpath $(EQUIV_BUILD))" && taskset -c $(FLOW_CPUS) eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; tail -5 run.log; \
	if [ $$status -eq 0 ]; then echo "equiv: PASS"; else echo "equiv: FAIL (exit $$status)"; exit 1; fi
