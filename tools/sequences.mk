# SEQUENCE PLAYER
# scripts/svf_player_tb.sv plays each SVF file of $(SEQUENCE_DIR) in the simulator, against the
# final netlist with the kit's cell models and our macro models, or against the RTL.
SEQ_BUILD ?= build/sequences
SEQ_NETLIST ?= $(FLOW_BUILD)/final.v
SEQ_MODELS ?= models/ram_fault_pkg.sv models/fakeram_256x128.sv models/fakeregfile_64x64.sv
SEQ_RTL ?= $(SYNTH_SOURCES)
SEQ_CPUS ?= $(FLOW_CPUS)
SEQ_WALL_S ?= 1800
SEQ_BIST_LIMIT ?= 15000
seq_comma := ,

# TAP update edge of the design under test: falling since release 2.1, rising for release 2.0
SEQ_UPDATE_EDGE ?= falling
SEQ_OTHER_EDGE = $(if $(filter falling,$(SEQ_UPDATE_EDGE)),rising,falling)

# Entry macro 5 (sub-table 1, bank 0, slot 1), address 90, bit 77 stuck at 1
SEQ_FAULT ?= +fault_ram=6 +fault_addr=90 +fault_bit=77 +fault_value=1
SEQ_FAULT_FIELD ?= entry macro 5 FAIL

# $(1) design and options, $(2) SVF file, $(3) name, $(4) log, $(5) more plusargs, $(6) update edge if not SEQ_UPDATE_EDGE
sequence_play = timeout $(SEQ_WALL_S) taskset -c $(SEQ_CPUS) poppy sim $(SEQ_MODELS) scripts/svf_player_tb.sv $(1) \
	-v $(SCAN_CELLS) --top svf_player_tb -nospecify --timescale 1ns/1ps --threads 1 +svf=$(2) +name=$(3) \
	+update_edge=$(or $(6),$(SEQ_UPDATE_EDGE)) $(5) > $(4) 2>&1

# Every sequence is checked against a fresh run of the generator, then played in a run of its own.
# $(1) design and options, $(2) folder of logs and report
define sequence_suite
	@rm -rf $(2) && mkdir -p $(2)/generated
	@python3 $(SEQUENCE_DIR)/generate.py --output $(2)/generated > /dev/null
	@status=0; report=$(2)/sequences_report.txt; : > $$report; \
	for name in $(SEQUENCE_NAMES); do \
		file=$(SEQUENCE_DIR)/$$name.svf; log=$(2)/$$name.log; \
		if ! cmp -s $$file $(2)/generated/$$name.svf; then \
			echo "SEQUENCE FAILED $$name: $$file is missing or differs from the generator's output" | tee -a $$report; \
			status=1; continue; \
		fi; \
		if $(call sequence_play,$(1),$$file,$$name,$$log,+bist_limit=$(SEQ_BIST_LIMIT)) \
				&& grep -q "^SEQUENCE PASSED $$name:" $$log; then \
			grep "^SEQUENCE PASSED $$name:" $$log | tee -a $$report; \
		else \
			result=$$(grep -m 1 "^SEQUENCE FAILED $$name" $$log); \
			echo "$${result:-SEQUENCE FAILED $$name: the run gave no result, see $$log}" | tee -a $$report; \
			grep -m 10 -e '^  [^ ]' -e 'rror' $$log; \
			status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "SEQUENCES PASSED" | tee -a $$report; else echo "SEQUENCES FAILED" | tee -a $$report; fi; \
	exit $$status
endef

# $(1) design and options, $(2) SVF file, $(3) name, $(4) more plusargs, $(5) text that the log must hold,
# $(6) update edge if not SEQ_UPDATE_EDGE
define sequence_must_fail
	@mkdir -p $(SEQ_BUILD)/bad
	@! $(call sequence_play,$(1),$(2),$(3),$(SEQ_BUILD)/bad/$(3).log,$(4) +bist_limit=$(SEQ_BIST_LIMIT),$(6))
	@grep -q "^SEQUENCE FAILED $(3):" $(SEQ_BUILD)/bad/$(3).log
	@! grep -q "^SEQUENCE PASSED" $(SEQ_BUILD)/bad/$(3).log
	@grep -m 3 -E -e "$(5)" $(SEQ_BUILD)/bad/$(3).log
endef

.PHONY: sequences-sim sequences-sim-bad sequences-rtl sequences-rtl-bad

sequences-sim: $(SCAN_CELLS)
	@test -f $(SEQ_NETLIST) || { echo "SEQUENCES FAILED: no netlist $(SEQ_NETLIST)"; exit 1; }
	$(call sequence_suite,$(SEQ_NETLIST),$(SEQ_BUILD)/netlist)

sequences-rtl: $(SCAN_CELLS)
	$(call sequence_suite,-D SVF_PLAYER_RTL $(SEQ_RTL),$(SEQ_BUILD)/rtl)

# The BIST sequence with a stuck bit in one macro must fail on that macro's FAIL bit alone, and an
# IDCODE file with one wrong expected bit must fail on that bit alone.
sequences-sim-bad: $(SCAN_CELLS)
	@test -f $(SEQ_NETLIST) || { echo "sequences-sim-bad: no netlist $(SEQ_NETLIST)"; exit 1; }
	@rm -rf $(SEQ_BUILD)/bad && mkdir -p $(SEQ_BUILD)/bad/probes
	@python3 $(SEQUENCE_DIR)/generate.py --probes --output $(SEQ_BUILD)/bad/probes > /dev/null
	$(call sequence_must_fail,$(SEQ_NETLIST),$(SEQUENCE_DIR)/bist.svf,bist_fault,$(SEQ_FAULT),\($(SEQ_FAULT_FIELD)\) reads 1$(seq_comma) expected 0)
	@! grep -E '\((entry|count) macro [0-9]+ FAIL\)' $(SEQ_BUILD)/bad/bist_fault.log | grep -v "($(SEQ_FAULT_FIELD))"
	$(call sequence_must_fail,$(SEQ_NETLIST),$(SEQ_BUILD)/bad/probes/idcode_wrong_bit.svf,idcode_wrong_bit,,SDR 32 bit [0-9]+ reads)
	@grep -q "^SEQUENCE FAILED idcode_wrong_bit: .*, 1 mismatches$$" $(SEQ_BUILD)/bad/idcode_wrong_bit.log
	@echo "sequences-sim-bad: the player rejected the macro fault and the wrong IDCODE bit, as it must"

# The run-length checks on the RTL: an aborted run, a restart during the table clear, a low limit,
# and bist.svf played with the other update edge. Taken at the rising edge that leaves Update-DR,
# the run has already started at the update. (On the 2.0 RTL, taken at the falling edge, the
# update comes half a tck period early and the run starts too late after it.)
seq_other_edge_falling = the BIST run starts [0-9]+ core cycles after the BIST_RUN update, not 3 or 4
seq_other_edge_rising = already low at the last BIST_RUN update

sequences-rtl-bad: $(SCAN_CELLS)
	@rm -rf $(SEQ_BUILD)/bad && mkdir -p $(SEQ_BUILD)/bad/probes
	@python3 $(SEQUENCE_DIR)/generate.py --probes --output $(SEQ_BUILD)/bad/probes > /dev/null
	$(call sequence_must_fail,-D SVF_PLAYER_RTL $(SEQ_RTL),$(SEQ_BUILD)/bad/probes/bist_aborted.svf,bist_aborted,,no BIST_STATUS scan read DONE)
	@grep -q "bist_done never rose" $(SEQ_BUILD)/bad/bist_aborted.log
	$(call sequence_must_fail,-D SVF_PLAYER_RTL $(SEQ_RTL),$(SEQ_BUILD)/bad/probes/bist_restart.svf,bist_restart,,already low at the last BIST_RUN update)
	$(call sequence_must_fail,-D SVF_PLAYER_RTL $(SEQ_RTL),$(SEQUENCE_DIR)/bist.svf,bist_limit,+bist_limit=2000,above 2000)
	$(call sequence_must_fail,-D SVF_PLAYER_RTL $(SEQ_RTL),$(SEQUENCE_DIR)/bist.svf,bist_other_edge,,$(seq_other_edge_$(SEQ_OTHER_EDGE)),$(SEQ_OTHER_EDGE))
	@grep -q "^SEQUENCE FAILED bist_other_edge: .*, 1 mismatches$$" $(SEQ_BUILD)/bad/bist_other_edge.log
	@echo "sequences-rtl-bad: the player rejected the aborted run, the restart, the low limit and the $(SEQ_OTHER_EDGE) update edge, as it must"
