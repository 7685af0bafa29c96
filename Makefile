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
include tools/bist_power.mk
include tools/gating.mk
include tools/power.mk
include scripts/pins.mk

.PHONY: help model early signoff-function signoff signoff-bist signoff-leakage power-table ir-shifted ci clock-arrivals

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
	@echo "make signoff          the whole sign-off: the layout rebuilt, the command and every project script"
	@echo "make signoff-bist     power and static drop of the bist mode (BIST configuration)"
	@echo "make gating-check     macro clock gates judged against what addresses each macro"
	@echo "make gating-mutants   mutants of the gate enables, bench and gating verdicts (outside CI)"
	@echo "make ir-shifted       IR drop with the bump array moved by half a pitch"
	@echo "make clock-arrivals   clock arrival of clk by unit on the final layout (an analysis)"

# ORDERING MODELS
model:
	MODEL_BUILD=$(abspath build/model) model/run

# SIGN-OFF
# The function sign-off of CI: the lock, the design and the locked testbench with coverage and
# mutants.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -D power_sources=signoff/no_layout.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/function

early: place $(FLOW_BUILD)/power_sources_place.toml
	signoff run $(SIGNOFF_CONFIG) -D power_sources=$(FLOW_BUILD)/power_sources_place.toml --early $(PLACED_DEF) \
		--out build/signoff/early

# The whole sign-off: the layout is rebuilt, and the command and the project's own scripts judge
# it. A release runs it with SIGNOFF_FLAGS=--release, the release bars.
SIGNOFF_FLAGS ?=
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory signoff-bist || status=1; \
	$(MAKE) --no-print-directory signoff-leakage || status=1; \
	$(MAKE) --no-print-directory power-table || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory scan-capture || status=1; \
	$(MAKE) --no-print-directory sequences-sim || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory check-pins || status=1; \
	$(MAKE) --no-print-directory reset-apb || status=1; \
	exit $$status

# Power and static drop of the bist mode, from sign-off's own checks on the BIST configuration
signoff-bist: final bist-power-window
	signoff run signoff/colne_hte_1333_bist.toml --only power,ir --out build/signoff/bist

# Leakage at the slow and fast corners, from sign-off's power check at each (the typical one is
# the whole run's)
signoff-leakage: final
	signoff run $(SIGNOFF_CONFIG) -D power_corner=SS --only power --out build/signoff/leakage_SS
	signoff run $(SIGNOFF_CONFIG) -D power_corner=FF --only power --out build/signoff/leakage_FF

# The hand-off's power table, from the reports of those runs and the whole run
power-table:
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/power_table.py --func build/signoff/full/report.json --bist build/signoff/bist/report.json \
		--leakage build/signoff/leakage_SS/report.json build/signoff/full/report.json build/signoff/leakage_FF/report.json \
		--limits signoff/colne_hte_1333.limits.toml --out $(HANDOFF_DIR)/power.txt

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
# doc/images/layout.png, gates.png, spares.png and decap.png are generated from the routed layout
# by this target: the routed picture, the macro clock gates and their buffers marked on it, the
# spare islands marked on it, and the decap per 2 um bin.
picture: build/flow/final.png
	convert build/flow/final.png -resize 640x -colors 32 PNG8:doc/images/layout.png
	python3 scripts/layout_marks.py gates build/flow/final.def doc/images/gates.png --picture build/flow/final.png --mark-um 3.0
	python3 scripts/layout_marks.py spares build/flow/final.def doc/images/spares.png --picture build/flow/final.png
	python3 scripts/layout_marks.py decap build/flow/final.def doc/images/decap.png \
		--lef $(filter %.lef,$(MACRO_VIEWS))
