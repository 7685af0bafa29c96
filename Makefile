# Colne-HTE build. The tool-specific rules are in tools/ (see tools/README.rst).
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG = signoff/colne_hte.toml
PLACED_DEF = build/flow/place.def

include tools/flow.mk
include tools/sim.mk
include tools/equiv.mk

.PHONY: help model early signoff-function signoff ci

help:
	@echo "make bench            every testbench run on the RTL"
	@echo "make synth place      synthesis, floorplan and placement at full size"
	@echo "make check-floorplan  floorplan and scan targets on the placed design"
	@echo "make early            early sign-off on the placed design"
	@echo "make equiv            equivalence of the last netlist with the RTL"
	@echo "make model            ordering models (outside CI)"
	@echo "make ci               what CI runs on every landing"
	@echo "make signoff          the whole sign-off"

# ORDERING MODELS
model:
	MODEL_BUILD=$(abspath build/model) model/run

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full

# CONTINUOUS INTEGRATION
ci:
	scripts/ci_steps
