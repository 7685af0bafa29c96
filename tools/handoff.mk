# HAND-OFF VIEWS
# Every view is built from the final database and files that "make final" leaves in
# $(FLOW_BUILD), which these rules only read. Each layout session runs in the router.
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_LOGS ?= $(HANDOFF_DIR).logs
HANDOFF_CPUS ?= $(FLOW_CPUS)
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_SEQUENCES ?= $(SEQUENCE_DIR)
HANDOFF_TOLERANCE_PS ?= 10
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func bist scan_shift scan_capture
HANDOFF_CLOCKS = clk pclk tck
HANDOFF_TOP_LAYER = $(shell sed -n 's/^export MAX_ROUTING_LAYER = M//p' flow/config.mk)
HANDOFF_OBSTRUCTION_LAYERS = $(foreach level,$(shell seq 1 $(HANDOFF_TOP_LAYER)),M$(level))
HANDOFF_SUPPLY_LAYERS = M8 M9
# The layers that the keep-out leaves free, as the floorplan states
HANDOFF_KEEPOUT_LAYERS = M1 M2 M3 M4

FINAL_ODB = $(FLOW_BUILD)/final.odb
HANDOFF_LAYPNR = taskset -c $(HANDOFF_CPUS) laypnr -exit -no_splash -threads 1
HANDOFF_SDC_INPUTS = $(wildcard $(HANDOFF_CONSTRAINTS)/*.sdc $(HANDOFF_CONSTRAINTS)/*.tcl)

# One file of each cell group and threshold flavour at a corner. The fast RVT group SIMPLE
# ships in two releases: the older one is taken, as in the flow's own fast list.
HANDOFF_MACRO_LIBS = $(filter %.lib,$(MACRO_VIEWS))
handoff_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(sort $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))))) $(HANDOFF_MACRO_LIBS)

# The kit ships one extraction rules file with one model, so every corner is extracted with
# it. A corner's rules and model can be set apart here once the kit has more.
HANDOFF_RULES_SS ?= $(ASAP7)/rcx_patterns.rules
HANDOFF_RULES_TT ?= $(ASAP7)/rcx_patterns.rules
HANDOFF_RULES_FF ?= $(ASAP7)/rcx_patterns.rules
HANDOFF_RULES_MODEL_SS ?= 0
HANDOFF_RULES_MODEL_TT ?= 0
HANDOFF_RULES_MODEL_FF ?= 0

HANDOFF_GDS = $(HANDOFF_DIR)/$(SYNTH_TOP).gds
HANDOFF_LEF = $(HANDOFF_DIR)/$(SYNTH_TOP).lef
HANDOFF_NETLIST = $(HANDOFF_DIR)/$(SYNTH_TOP).v
HANDOFF_SUPPLY_NETLIST = $(HANDOFF_DIR)/$(SYNTH_TOP)_supply.v
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(SYNTH_TOP)_$(corner).spef)
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(SYNTH_TOP)_$(corner).lib)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(SYNTH_TOP)_$(mode).sdc)
HANDOFF_CHAINS = $(HANDOFF_DIR)/scan_chains.txt
HANDOFF_SPARES = $(HANDOFF_DIR)/spare_cells.txt
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SUPPLY_NETLIST) \
	$(HANDOFF_SPEFS) $(HANDOFF_LIBERTY) $(HANDOFF_SDCS) $(HANDOFF_CHAINS) $(HANDOFF_SPARES)

.PHONY: handoff handoff-views handoff-sequences handoff-check handoff-bad

# GDS, SCAN CHAINS AND SPARES
# The merged GDS that sign-off judged, the chain file written when the chains were stitched,
# and the spare cell list of the final layout.
$(HANDOFF_GDS): $(FLOW_BUILD)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_CHAINS): $(FLOW_BUILD)/scan_chains.txt
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_SPARES): $(FLOW_BUILD)/spare_cells.txt
	@mkdir -p $(dir $@)
	cp $< $@

# ABSTRACT
$(HANDOFF_LEF): $(FINAL_ODB) flow/handoff_abstract.tcl flow/geometry.tcl flow/config.mk
	@mkdir -p $(dir $@) $(HANDOFF_LOGS)
	$(GEOMETRY_ENV) LAYOUT_ODB=$(FINAL_ODB) HANDOFF_LEF=$@.new CLOCK_PORTS="$(HANDOFF_CLOCKS)" \
		MAX_ROUTING_LAYER=M$(HANDOFF_TOP_LAYER) \
		$(HANDOFF_LAYPNR) flow/handoff_abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	@grep -E "^(Keep-out|Supply pin)" $(HANDOFF_LOGS)/abstract.log
	mv $@.new $@

# NETLISTS
$(HANDOFF_NETLIST) $(HANDOFF_SUPPLY_NETLIST) &: $(FINAL_ODB) flow/handoff_netlist.tcl
	@mkdir -p $(dir $@) $(HANDOFF_LOGS)
	LAYOUT_ODB=$(FINAL_ODB) LIBERTY="$(call handoff_libs,SS)" \
		NETLIST=$(HANDOFF_NETLIST).new SUPPLY_NETLIST=$(HANDOFF_SUPPLY_NETLIST).new \
		$(HANDOFF_LAYPNR) flow/handoff_netlist.tcl > $(HANDOFF_LOGS)/netlist.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/netlist.log; exit 1; }
	mv $(HANDOFF_NETLIST).new $(HANDOFF_NETLIST)
	mv $(HANDOFF_SUPPLY_NETLIST).new $(HANDOFF_SUPPLY_NETLIST)

# PARASITICS
# The log lists each cut's resistance and each corner's rules, and goes into the extraction
# report beside the files.
$(HANDOFF_SPEFS) &: $(FINAL_ODB) flow/handoff_extract.tcl
	@mkdir -p $(dir $@) $(HANDOFF_LOGS)
	LAYOUT_ODB=$(FINAL_ODB) \
		EXTRACTION="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_RULES_$(corner)) $(HANDOFF_RULES_MODEL_$(corner)) $(HANDOFF_DIR)/$(SYNTH_TOP)_$(corner).spef.new)" \
		$(HANDOFF_LAYPNR) flow/handoff_extract.tcl > $(HANDOFF_LOGS)/extract.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/extract.log; exit 1; }
	@{ echo "Parasitics of $(FINAL_ODB), extracted by flow/handoff_extract.tcl"; \
	   grep -E "^(Cut|Corners?)[ :]" $(HANDOFF_LOGS)/extract.log; } > $(HANDOFF_DIR)/extraction_report.txt
	@cat $(HANDOFF_DIR)/extraction_report.txt
	for corner in $(HANDOFF_CORNERS); do mv $(HANDOFF_DIR)/$(SYNTH_TOP)_$$corner.spef.new $(HANDOFF_DIR)/$(SYNTH_TOP)_$$corner.spef; done

# MODE CONSTRAINTS
# A warning while a mode's constraints are read means that one of them matched nothing in this
# layout, and the written file would silently lack it, so it fails the view.
$(HANDOFF_DIR)/$(SYNTH_TOP)_%.sdc: $(HANDOFF_CONSTRAINTS)/%.sdc $(HANDOFF_SDC_INPUTS) $(HANDOFF_SPEFS) \
		flow/handoff_constraints.tcl flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)
	LAYOUT_ODB=$(FINAL_ODB) CORNERS="$(HANDOFF_CORNERS)" \
		$(foreach corner,$(HANDOFF_CORNERS),LIBERTY_$(corner)="$(call handoff_libs,$(corner))" \
			SPEF_$(corner)=$(HANDOFF_DIR)/$(SYNTH_TOP)_$(corner).spef) \
		MODE_SDC=$< RESOLVED_SDC=$@.new $(HANDOFF_LAYPNR) flow/handoff_constraints.tcl \
		> $(HANDOFF_LOGS)/constraints_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/constraints_$*.log; exit 1; }
	@if sed -n '/^Mode constraints: reading/,/^Mode constraints: read$$/p' $(HANDOFF_LOGS)/constraints_$*.log \
		| grep -E "\[(WARNING|ERROR)"; then echo "$*: the constraints do not fit this layout"; exit 1; fi
	mv $@.new $@

# TIMING MODELS
# One session a corner, so that no corner's clock-to-output leaks into another's model.
# The model session times the inputs of a gate that share one net one at a time, as sign-off's
# timer and the cell tables do. laypnr lets them switch together by default, which puts each
# arc through such a gate (an AO332 with A2 and A3 on one net) behind flat timing.
HANDOFF_MODEL_SETTINGS = set_joint_inputs 0

$(HANDOFF_DIR)/$(SYNTH_TOP)_%.lib: $(HANDOFF_DIR)/$(SYNTH_TOP)_func.sdc $(HANDOFF_DIR)/$(SYNTH_TOP)_%.spef \
		flow/handoff_model.tcl flow/handoff_sdc.tcl tools/handoff.mk
	@mkdir -p $(HANDOFF_LOGS)
	echo '$(HANDOFF_MODEL_SETTINGS)' > $(HANDOFF_LOGS)/model_settings_$*.tcl
	LAYOUT_ODB=$(FINAL_ODB) LIBERTY="$(call handoff_libs,$*)" SPEF=$(HANDOFF_DIR)/$(SYNTH_TOP)_$*.spef \
		FUNC_SDC=$< MODEL=$@.new LIBRARY_NAME=$(SYNTH_TOP)_$* TIMER_SETTINGS=$(HANDOFF_LOGS)/model_settings_$*.tcl \
		$(HANDOFF_LAYPNR) flow/handoff_model.tcl > $(HANDOFF_LOGS)/model_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/model_$*.log; exit 1; }
	@grep -E "\[WARNING" $(HANDOFF_LOGS)/model_$*.log || true
	mv $@.new $@

handoff-views: $(HANDOFF_VIEWS)

# TEST SEQUENCES
# The target fails while the folder of sequences is missing or holds no SVF file.
handoff_sequences_found = test -d $(1) && ls $(1)/*.svf > /dev/null 2>&1

handoff-sequences:
	@$(call handoff_sequences_found,$(HANDOFF_SEQUENCES)) \
		|| { echo "handoff: no test sequences (*.svf) in $(HANDOFF_SEQUENCES)"; exit 1; }
	rm -rf $(HANDOFF_DIR)/sequences
	mkdir -p $(HANDOFF_DIR)/sequences
	cp $(HANDOFF_SEQUENCES)/*.svf $(HANDOFF_DIR)/sequences/

# READ-BACK AND MANIFEST
# Every view is read once by the open tools, and the SS model is compared with flat timing.
HANDOFF_CHECK = python3 scripts/check_handoff.py --handoff $(HANDOFF_DIR) --logs $(HANDOFF_LOGS) \
	--top $(SYNTH_TOP) --reference-def $(FLOW_BUILD)/final.def --cpus $(HANDOFF_CPUS) \
	--tolerance-ps $(HANDOFF_TOLERANCE_PS) --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
	$(foreach corner,$(HANDOFF_CORNERS),--liberty-$(corner) "$(call handoff_libs,$(corner))") \
	--lefs "$(CELL_LEFS) $(filter %.lef,$(MACRO_VIEWS))" --clocks "$(HANDOFF_CLOCKS)" \
	--keepout-layers "$(HANDOFF_KEEPOUT_LAYERS)" --obstruction-layers "$(HANDOFF_OBSTRUCTION_LAYERS)" \
	--supply-layers "$(HANDOFF_SUPPLY_LAYERS)"

handoff-check: handoff-views handoff-sequences
	$(HANDOFF_CHECK)

handoff: handoff-check
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST.sha256 | sed 's|^\./||' | LC_ALL=C sort \
		| xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/MANIFEST.sha256) files in $(HANDOFF_DIR), listed in MANIFEST.sha256"

# Each read-back must reject a copy of its view damaged in the one way that it judges.
handoff-bad: handoff-views
	$(HANDOFF_CHECK) --bad $(HANDOFF_DIR).bad
	@mkdir -p $(HANDOFF_DIR).bad/no_sequences
	@if $(call handoff_sequences_found,$(HANDOFF_DIR).bad/no_sequences); then \
		echo "handoff-bad: an empty folder of sequences was taken"; exit 1; fi
	@echo "handoff-bad: every read-back rejected its damaged view, and an empty folder of sequences is refused"
