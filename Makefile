# Colne-HTE build. The tool-specific rules are in tools/ (see tools/README.rst).
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG = signoff/colne_hte.toml
PLACED_DEF = build/flow/place.def
SCAN_CAPTURE_BENCH = tests/cases/scan

include tools/flow.mk
include tools/sim.mk
include tools/equiv.mk
include tests/cases/sequences/sequences.mk
include tools/sequences.mk
include tools/handoff.mk

.PHONY: help model early signoff-function signoff ir-shifted ci

help:
	@echo "make bench            every testbench run on the RTL"
	@echo "make synth place      synthesis, floorplan and placement at full size"
	@echo "make check-floorplan  floorplan and scan targets on the placed design"
	@echo "make early            early sign-off on the placed design"
	@echo "make equiv            equivalence of the last netlist with the RTL"
	@echo "make sequences-sim    tester sequences played on the final netlist"
	@echo "make handoff          hand-off views of the final layout, read back and checked"
	@echo "make model            ordering models (outside CI)"
	@echo "make ci               what CI runs on every landing"
	@echo "make signoff          the whole sign-off"
	@echo "make ir-shifted       IR drop with the bump array moved by half a pitch"

# ORDERING MODELS
model:
	MODEL_BUILD=$(abspath build/model) model/run

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -D power_sources=signoff/no_layout.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/function

early: place $(FLOW_BUILD)/power_sources_place.toml
	signoff run $(SIGNOFF_CONFIG) -D power_sources=$(FLOW_BUILD)/power_sources_place.toml --early $(PLACED_DEF) \
		--out build/signoff/early

# The whole sign-off: the command on the final layout, then the project's own scripts.
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory scan-capture || status=1; \
	$(MAKE) --no-print-directory sequences-sim || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	exit $$status

# The same drop with the bump array moved by half a pitch, as another instance of the block lands
# against the chip's bumps. It is reported beside the whole run, and judged by the same limit.
ir-shifted: final
	signoff run $(SIGNOFF_CONFIG) -D power_sources=$(FLOW_BUILD)/power_sources_shifted.toml --only power,ir \
		--out build/signoff/ir_shifted

# CONTINUOUS INTEGRATION
ci:
	scripts/ci_steps

# The flow gate must reject metrics with router violations and negative slack
flow-gate-bad:
	rm -rf build/probe/flow_gate && mkdir -p build/probe/flow_gate/build/flow/orfs/logs/asap7/colne_hte/base
	echo '{"detailedroute__route__drc_errors": 3}' > build/probe/flow_gate/build/flow/orfs/logs/asap7/colne_hte/base/5_2_route.json
	echo '{"finish__timing__setup__ws": -5, "finish__timing__hold__ws": 1}' > build/probe/flow_gate/build/flow/orfs/logs/asap7/colne_hte/base/6_report.json
	cd build/probe/flow_gate && ! $(CURDIR)/scripts/flow_gate.py
	@echo "flow-gate-bad: the gate rejected the bad metrics, as it must"

# DROP MAPS
# doc/images/drop_*.png are generated from a whole sign-off run's voltages by this target.
SIGNOFF_OUT ?= build/signoff/full
drop-map:
	python3 scripts/drop_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv doc/images/drop_vdd.png --limit-mv 16.8 \
		--def $(FLOW_BUILD)/final.def
	python3 scripts/drop_map.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv doc/images/drop_vss.png --limit-mv 16.8 --ground \
		--def $(FLOW_BUILD)/final.def

# README PICTURE
# doc/images/layout.png is generated from the routed layout's picture by this target.
picture: build/flow/final.png
	convert build/flow/final.png -resize 640x -colors 32 PNG8:doc/images/layout.png
