# Colne-HTE build. The tool-specific rules are in tools/ (see tools/README.rst).
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG = signoff/colne_hte_1333.toml
PLACED_DEF = build/flow/place.def
SCAN_CAPTURE_BENCH = tests/cases/scan

include tools/flow.mk
include tools/sim.mk
include tools/equiv.mk
include tests/cases/sequences/sequences.mk
include tools/sequences.mk
include tools/handoff.mk
include tools/reset_apb.mk
include tools/bist_window.mk
include scripts/pins.mk

.PHONY: help model early signoff-function signoff-function-base signoff ir-shifted ci clock-arrivals eco-sources

help:
	@echo "make bench            every testbench run on the RTL"
	@echo "make synth place      synthesis, floorplan and placement at full size"
	@echo "make check-floorplan  floorplan and scan targets on the placed design"
	@echo "make early            early sign-off on the placed design"
	@echo "make equiv            equivalence of the last netlist with the RTL"
	@echo "make sequences-sim    tester sequences played on the final netlist"
	@echo "make handoff          hand-off views of the final layout, read back and checked"
	@echo "make check-pins       the layout's pins against the release 1.2 pin list"
	@echo "make reset-apb        an APB write pending across a minimum core reset"
	@echo "make model            ordering models (outside CI)"
	@echo "make ci               what CI runs on every landing"
	@echo "make final-eco        the release 2.1 ECO on the 2.0 layout, into build/eco"
	@echo "make eco-equiv        the patched RTL against its synthesized netlist (release 2.1)"
	@echo "make signoff          the whole sign-off of release 2.1 (the ECO layout)"
	@echo "make signoff-base     the whole sign-off of release 2.0"
	@echo "make ir-shifted       IR drop with the bump array moved by half a pitch"
	@echo "make clock-arrivals   clock arrival of clk by unit on the final layout (an analysis)"

# PATCHED SOURCES OF RELEASE 2.1
# Release 2.1 changes the RTL and the testbench only through eco/rtl.patch and eco/bench.patch,
# which are applied to a copy in build/eco/src, so that rtl/ and tb/ still build release 2.0.
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_SOURCES = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_CONFIG = signoff/colne_hte_1333_eco.toml

$(ECO_BUILD)/src.stamp: FORCE
	$(call content_stamp,eco/rtl.patch eco/bench.patch eco/design_json.py design.json $(wildcard rtl/*.sv tb/* models/*),)

$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb models design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < eco/bench.patch
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_DESIGN)
	cp $< $@

eco-sources: $(ECO_BUILD)/src.done

include tools/eco.mk

# ECO LAYOUT
# The rules of the flow's finished layout serve the ECO layout as well, called with its folder
# and the list of the spares that it used; its final.done comes from the ECO stage.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) SPARES_USED=$(ECO_BUILD)/spares_used.txt \
	-o $(ECO_BUILD)/final.done

final-eco: $(ECO_BUILD)/layout.done
	$(ECO_MAKE) $(ECO_BUILD)/power_sources.toml $(ECO_BUILD)/spare_cells.txt

.PHONY: final-eco signoff-base eco-slack eco-rtl-frozen picture-eco

# ORDERING MODELS
model:
	MODEL_BUILD=$(abspath build/model) model/run

# SIGN-OFF
# The function sign-off of CI: the lock and the frozen 2.0 RTL with the locked bench, and the
# patched RTL of release 2.1 with its bench, coverage and mutants. signoff-function-base adds
# coverage and mutants of 2.0.
signoff-function: $(ECO_BUILD)/src.done
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D power_sources=signoff/no_layout.toml --only lock,design,bench \
		--out build/signoff/function || status=1; \
	signoff run $(ECO_CONFIG) -D power_sources=signoff/no_layout.toml --only design,bench,coverage,mutants \
		--out build/signoff/function_eco || status=1; \
	exit $$status

signoff-function-base:
	signoff run $(SIGNOFF_CONFIG) -D power_sources=signoff/no_layout.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/function_base

early: place $(FLOW_BUILD)/power_sources_place.toml
	signoff run $(SIGNOFF_CONFIG) -D power_sources=$(FLOW_BUILD)/power_sources_place.toml --early $(PLACED_DEF) \
		--out build/signoff/early

# The whole sign-off of release 2.1: the 2.0 layout is rebuilt, the ECO applied, and the command
# and the project's own scripts judge the ECO layout with the patched RTL and testbench. A release
# runs it with SIGNOFF_FLAGS=--release, the release bars. signoff-base is the whole sign-off of
# release 2.0 on the rebuilt 2.0 layout.
SIGNOFF_FLAGS ?=
ECO_SIM_SOURCES = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))' 2>/dev/null)
signoff: final final-eco eco-synth
	@status=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	$(ECO_MAKE) targets || status=1; \
	$(ECO_MAKE) scan-sim || status=1; \
	$(ECO_MAKE) scan-capture SCAN_CAPTURE_RTL=$(ECO_SRC) || status=1; \
	$(ECO_MAKE) sequences-sim SEQ_UPDATE_EDGE=falling || status=1; \
	$(ECO_MAKE) handoff || status=1; \
	$(MAKE) --no-print-directory xcheck SIM_BUILD=$(ECO_BUILD)/sim SIM_SOURCES="$(ECO_SIM_SOURCES)" || status=1; \
	$(MAKE) --no-print-directory check-pins PIN_DEF=$(ECO_BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory reset-apb RESET_APB_BUILD=$(ECO_BUILD)/reset_apb RESET_APB_RTL="$(ECO_SOURCES)" || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory eco-slack || status=1; \
	exit $$status

signoff-base: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/base || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory scan-capture || status=1; \
	$(MAKE) --no-print-directory sequences-sim || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory check-pins || status=1; \
	$(MAKE) --no-print-directory reset-apb || status=1; \
	exit $$status

# The ECO layout against the frozen 2.0 RTL, with sign-off's rtl check: it must fail on the clocks
# of the six registers that the ECO moves, and on nothing else. An analysis for the record.
eco-rtl-frozen: final-eco
	-signoff run $(ECO_CONFIG) -D eco_design=design.json --only rtl --out build/signoff/eco_rtl_frozen

# ECO SLACK
# No endpoint outside the reach of the ECO's nets may lose slack against release 2.0, in any mode,
# corner or check, and the paths through them are listed. The 2.0 layout's timing comes from a
# sign-off timing run of its own, the ECO layout's from the whole run in build/signoff/full.
eco-slack: final final-eco
	signoff run $(SIGNOFF_CONFIG) --only slack --out build/signoff/base_timing > $(ECO_BUILD)/base_timing.log 2>&1 \
		|| { tail -5 $(ECO_BUILD)/base_timing.log; exit 1; }
	{ cat $(ECO_BUILD)/eco_nets.txt; cut -d' ' -f1 $(ECO_BUILD)/eco_trim.txt; } | sort -u > $(ECO_BUILD)/eco_changed_nets.txt
	python3 scripts/eco_slack.py --base build/signoff/base_timing --eco build/signoff/full --netlist $(ECO_BUILD)/final.v \
		--nets $(ECO_BUILD)/eco_changed_nets.txt --report $(ECO_BUILD)/eco_slack_report.txt \
		--registers 'u_tap\.(instruction_q|scan_mode_q|bist_run_q)'

# The same drop with the bump array moved by half a pitch, as another instance of the block lands
# against the chip's bumps. It is reported beside the whole run, and judged by the same limit.
ir-shifted: final
	signoff run $(SIGNOFF_CONFIG) -D power_sources=$(FLOW_BUILD)/power_sources_shifted.toml --only power,ir \
		--out build/signoff/ir_shifted

# CONTINUOUS INTEGRATION
ci:
	scripts/ci_steps

# The flow gate must reject metrics with router violations, negative setup slack and a congestion
# report with two edges over the reserve, and pass the positive hold slack beside them. A crash also exits 1, so the verdict lines are checked as well.
FLOW_GATE_CASE = tests/cases/flow_gate
FLOW_GATE_PROBE = build/probe/flow_gate
FLOW_GATE_METRICS = $(FLOW_GATE_PROBE)/build/flow/orfs/logs/asap7/colne_hte/base
FLOW_GATE_REPORTS = $(FLOW_GATE_PROBE)/build/flow/orfs/reports/asap7/colne_hte/base

flow-gate-bad:
	rm -rf $(FLOW_GATE_PROBE) && mkdir -p $(FLOW_GATE_METRICS) $(FLOW_GATE_REPORTS)
	cp $(FLOW_GATE_CASE)/5_2_route.json $(FLOW_GATE_CASE)/6_report.json $(FLOW_GATE_METRICS)/
	cp $(FLOW_GATE_CASE)/congestion_post_recover_power.rpt $(FLOW_GATE_REPORTS)/
	cd $(FLOW_GATE_PROBE) && { $(CURDIR)/scripts/flow_gate.py > gate.log 2>&1; echo $$? > status; }
	@cat $(FLOW_GATE_PROBE)/gate.log
	@test "$$(cat $(FLOW_GATE_PROBE)/status)" = 1 || { echo "flow-gate-bad: the gate did not exit 1"; exit 1; }
	@grep -qx "flow gate: router violations 3: MISS, not listed in signoff/pending" $(FLOW_GATE_PROBE)/gate.log \
		|| { echo "flow-gate-bad: no miss for the router violations"; exit 1; }
	@grep -qx "flow gate: global route edges over the reserve 2: MISS, not listed in signoff/pending" $(FLOW_GATE_PROBE)/gate.log \
		|| { echo "flow-gate-bad: no miss for the global route's edges over the reserve"; exit 1; }
	@grep -qx "flow gate: setup worst slack (ps) -5: MISS, not listed in signoff/pending" $(FLOW_GATE_PROBE)/gate.log \
		|| { echo "flow-gate-bad: no miss for the setup slack"; exit 1; }
	@grep -qx "flow gate: hold worst slack (ps) 1: ok" $(FLOW_GATE_PROBE)/gate.log \
		|| { echo "flow-gate-bad: the positive hold slack was not passed"; exit 1; }
	@echo "flow-gate-bad: the gate rejected the bad metrics and congestion, as it must"

# DROP MAPS
# doc/images/drop_*.png are generated from a whole sign-off run's voltages by this target.
SIGNOFF_OUT ?= build/signoff/full
drop-map:
	python3 scripts/drop_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv doc/images/drop_vdd.png --limit-mv 16.8 \
		--def $(FLOW_BUILD)/final.def
	python3 scripts/drop_map.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv doc/images/drop_vss.png --limit-mv 16.8 --ground \
		--def $(FLOW_BUILD)/final.def

# CLOCK ARRIVALS
# An analysis for the records: the clock arrival of clk by unit on the final layout.
clock-arrivals: final
	LAYOUT_DEF=$(FLOW_BUILD)/final.def LAYOUT_SPEF=$(FLOW_BUILD)/final.spef FUNC_SDC=constraints/func.sdc \
		REPORT=$(FLOW_BUILD)/clock_arrivals.txt $(OPENROAD) scripts/clock_arrivals.tcl > $(FLOW_BUILD)/clock_arrivals.log 2>&1 \
		|| { tail -5 $(FLOW_BUILD)/clock_arrivals.log; exit 1; }
	cat $(FLOW_BUILD)/clock_arrivals.txt

# PICTURES
# doc/images/layout.png, spares.png and decap.png are generated from the routed layout by this
# target: the routed picture, the spare islands marked on it, and the decap per 2 um bin.
# picture-eco draws doc/images/eco.png, a 40 um window of the ECO layout around the used spare
# with the ECO's nets in yellow and the spare in red, and the README's picture of release 2.1.
ECO_PICTURE_AREA = 165 30 205 70
picture-eco: $(ECO_BUILD)/layout.done
	LAYOUT_DEF=$(ECO_BUILD)/final.def IMAGE=$(ECO_BUILD)/eco_window.png AREA="$(ECO_PICTURE_AREA)" \
		$(OPENROAD) scripts/eco_image.tcl > $(ECO_BUILD)/eco_image.log 2>&1 || { tail -5 $(ECO_BUILD)/eco_image.log; exit 1; }
	{ cat $(ECO_BUILD)/eco_nets.txt; cut -d' ' -f1 $(ECO_BUILD)/eco_trim.txt; } | sort -u > $(ECO_BUILD)/eco_changed_nets.txt
	python3 scripts/layout_marks.py eco $(ECO_BUILD)/final.def doc/images/eco.png --picture $(ECO_BUILD)/eco_window.png \
		--area $(ECO_PICTURE_AREA) --nets $(ECO_BUILD)/eco_changed_nets.txt --used $(ECO_BUILD)/spares_used.txt --mark-um 1.0
	convert $(ECO_BUILD)/final.png -resize 640x -colors 32 PNG8:doc/images/layout.png

picture: build/flow/final.png
	convert build/flow/final.png -resize 640x -colors 32 PNG8:doc/images/layout.png
	python3 scripts/layout_marks.py spares build/flow/final.def doc/images/spares.png --picture build/flow/final.png
	python3 scripts/layout_marks.py decap build/flow/final.def doc/images/decap.png \
		--lef $(filter %.lef,$(MACRO_VIEWS))
