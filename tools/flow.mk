FLOW_BUILD ?= build/flow
FLOW_CPUS ?= 0-7
FLOW_THREADS ?= 8

SYNTH_TOP ?= colne_hte
SYNTH_SDC ?= constraints/func.sdc
SYNTH_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR = $(FLOW_BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(SYNTH_TOP).v

ORFS_WORK = $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(SYNTH_TOP)/base
FLOW_SETTINGS = $(if $(CORE_WIDTH),CORE_WIDTH=$(CORE_WIDTH)) $(if $(CORE_HEIGHT),CORE_HEIGHT=$(CORE_HEIGHT))
ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) $(FLOW_SETTINGS)
OPENROAD = QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) openroad -no_splash -exit
GEOMETRY_ENV = $(shell sed -n 's/^export \(KEEPOUT_[A-Z_]*\|SLOT_CHANNEL\) = \(.*\)/\1=\2/p' flow/config.mk)

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates: each stamp holds
# the hashes of the inputs and settings and is rewritten only when they differ.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: FORCE synth floorplan place check-floorplan check-floorplan-bad

ASAP7 = $(FLOW_HOME)/platforms/asap7
MACRO_VIEWS = $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ASAP7)/lib/NLDM/fakeregfile_64x64.lib \
	$(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeregfile_64x64.lef
cell_libs = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*)))
SLOW_LIBS = $(call cell_libs,SS)
FAST_LIBS = $(call cell_libs,FF)
CELL_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(wildcard $(ASAP7)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
SDC_INPUTS = $(wildcard constraints/*.sdc constraints/*.tcl)

# SYNTHESIS
$(FLOW_BUILD)/synth.stamp: FORCE
	$(call content_stamp,tools/synth.tcl $(SYNTH_SOURCES) $(SDC_INPUTS) $(SLOW_LIBS) $(MACRO_VIEWS) $(CELL_LEFS),$(SYNTH_TOP) $(SYNTH_SOURCES))

$(NETLIST): $(FLOW_BUILD)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	taskset -c $(FLOW_CPUS) gatesyn tools/synth.tcl $(SYNTH_TOP) $(SYNTH_SDC) $(SYNTH_DIR) $(SYNTH_SOURCES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|Warning" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/unit_counts.txt

synth: $(NETLIST)

# FLOORPLAN
FLOORPLAN_INPUTS = $(NETLIST) flow/config.mk flow/geometry.tcl flow/keep_registers.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/fastroute.tcl \
	flow/macro_place.tcl flow/keepout_rows.tcl flow/pdn.tcl $(SDC_INPUTS) $(FAST_LIBS) $(ASAP7)/config.mk

$(FLOW_BUILD)/floorplan.stamp: $(NETLIST) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(FLOW_SETTINGS))

$(FLOW_BUILD)/floorplan.done: $(FLOW_BUILD)/floorplan.stamp
	@mkdir -p $(ORFS_RESULTS)
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SYNTH_SDC))" > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $< $@

floorplan: $(FLOW_BUILD)/floorplan.done

# PLACEMENT
PLACE_INPUTS = $(FLOW_BUILD)/floorplan.stamp flow/config.mk flow/geometry.tcl flow/pins.tcl flow/pin_list.txt flow/scan_stitch.tcl \
	flow/global_place_hooks.tcl flow/spares.tcl \
	flow/place_repair.tcl flow/write_def.tcl flow/save_image.tcl flow/report_place.tcl

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/floorplan.done FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(FLOW_SETTINGS))

$(FLOW_BUILD)/place.done: $(FLOW_BUILD)/place.stamp
	$(ORFS) do-place
	LAYOUT_ODB=$(ORFS_RESULTS)/3_place.odb LAYOUT_DEF=$(FLOW_BUILD)/place.def \
		taskset -c $(FLOW_CPUS) laypnr -exit -no_splash flow/write_def.tcl > $(FLOW_BUILD)/write_def.log 2>&1
	cp $(ORFS_RESULTS)/scan_chains.txt $(FLOW_BUILD)/scan_chains.txt
	$(GEOMETRY_ENV) LAYOUT_ODB=$(ORFS_RESULTS)/3_place.odb LAYOUT_SDC=$(ORFS_RESULTS)/3_place.sdc \
		taskset -c $(FLOW_CPUS) laypnr -exit -no_splash flow/report_place.tcl > $(FLOW_BUILD)/place_report.txt 2>&1
	@grep -E "^(worst|tns|group)" $(FLOW_BUILD)/place_report.txt
	LAYOUT_DEF=$(FLOW_BUILD)/place.def IMAGE=$(FLOW_BUILD)/place.png $(OPENROAD) flow/save_image.tcl \
		> $(FLOW_BUILD)/place_image.log 2>&1
	cp $< $@

place: $(FLOW_BUILD)/place.done

# FLOORPLAN CHECK
# The placed layout and the flow's settings against the floorplan and scan targets. The bad
# case moves one flop into the keep-out, and the check must reject it.
CHECK_ENV = FLOW_CONFIG=flow/config.mk SCAN_CHAIN_FILE=$(FLOW_BUILD)/scan_chains.txt $(FLOW_SETTINGS)

check-floorplan: $(FLOW_BUILD)/place.done
	$(CHECK_ENV) LAYOUT_DEF=$(FLOW_BUILD)/place.def $(OPENROAD) scripts/check_floorplan.tcl \
		2>&1 | tee $(FLOW_BUILD)/check_floorplan.log | grep -E "^(MISS|Listed|Core|Utilization|Keep-out|Scan|Spares|Checked|FLOORPLAN)"
	@grep -q "FLOORPLAN CHECK PASSED" $(FLOW_BUILD)/check_floorplan.log

check-floorplan-bad: $(FLOW_BUILD)/place.done
	$(CHECK_ENV) LAYOUT_DEF=$(FLOW_BUILD)/place.def BAD_DEF=$(FLOW_BUILD)/bad_keepout.def $(OPENROAD) scripts/check_floorplan.tcl \
		> $(FLOW_BUILD)/bad_keepout.log 2>&1
	-$(CHECK_ENV) LAYOUT_DEF=$(FLOW_BUILD)/bad_keepout.def $(OPENROAD) scripts/check_floorplan.tcl \
		> $(FLOW_BUILD)/check_floorplan_bad.log 2>&1
	@grep -E "^MISS: instance .* lies in the keep-out" $(FLOW_BUILD)/check_floorplan_bad.log
	@grep -q "FLOORPLAN CHECK FAILED" $(FLOW_BUILD)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check rejected a flop in the keep-out, as it must"

# CLOCK TREE
CTS_INPUTS = $(FLOW_BUILD)/place.stamp flow/config.mk flow/cts_prepare.tcl flow/cts_repair.tcl flow/timing_modes.tcl \
	$(SDC_INPUTS)

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/place.done FORCE
	$(call content_stamp,$(CTS_INPUTS),$(FLOW_SETTINGS))

$(FLOW_BUILD)/cts.done: $(FLOW_BUILD)/cts.stamp
	$(ORFS) do-cts
	LAYOUT_ODB=$(ORFS_RESULTS)/4_cts.odb LAYOUT_DEF=$(FLOW_BUILD)/cts.def \
		taskset -c $(FLOW_CPUS) laypnr -exit -no_splash flow/write_def.tcl > $(FLOW_BUILD)/write_cts_def.log 2>&1
	cp $< $@

cts: $(FLOW_BUILD)/cts.done

# MACRO CLOCK PINS
# Each macro clock pin's arrival and slew at SS with its gate's enable slack, after the tree
# (estimated wires) and on the final layout (extracted), each compared with the same report of a
# base layout when MACRO_PINS_BASE names its folder (a build/flow of another commit, which holds
# the reports of this rule).
MACRO_PINS_BASE ?=
macro_pins = LAYOUT_DEF=$(FLOW_BUILD)/$(1).def LAYOUT_SPEF=$(2) FUNC_SDC=constraints/func.sdc \
	REPORT=$(FLOW_BUILD)/macro_clock_pins_$(1).txt BASE=$(if $(MACRO_PINS_BASE),$(MACRO_PINS_BASE)/macro_clock_pins_$(1).txt) \
	$(OPENROAD) scripts/macro_clock_pins.tcl > $(FLOW_BUILD)/macro_clock_pins_$(1).log 2>&1 \
	|| { tail -5 $(FLOW_BUILD)/macro_clock_pins_$(1).log; exit 1; }

macro-clock-pins-cts: $(FLOW_BUILD)/cts.done
	$(call macro_pins,cts,)
	@tail -n 2 $(FLOW_BUILD)/macro_clock_pins_cts.txt

macro-clock-pins: $(FLOW_BUILD)/final.done
	$(call macro_pins,final,$(FLOW_BUILD)/final.spef)
	@tail -n 2 $(FLOW_BUILD)/macro_clock_pins_final.txt

# The worst setup path that each kind of macro launches and receives on the final layout
macro-paths: $(FLOW_BUILD)/final.done
	LAYOUT_DEF=$(FLOW_BUILD)/final.def LAYOUT_SPEF=$(FLOW_BUILD)/final.spef FUNC_SDC=constraints/func.sdc \
		REPORT=$(FLOW_BUILD)/macro_paths.txt $(OPENROAD) scripts/macro_paths.tcl > $(FLOW_BUILD)/macro_paths.log 2>&1 \
		|| { tail -5 $(FLOW_BUILD)/macro_paths.log; exit 1; }
	@cat $(FLOW_BUILD)/macro_paths.txt

.PHONY: macro-clock-pins macro-clock-pins-cts macro-paths

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow, judged in grt_report.txt.
GRT_INPUTS = $(FLOW_BUILD)/cts.stamp flow/config.mk flow/timing_modes.tcl flow/grt_prepare.tcl flow/route_repair.tcl flow/fastroute.tcl

$(FLOW_BUILD)/grt.stamp: $(FLOW_BUILD)/cts.done FORCE
	$(call content_stamp,$(GRT_INPUTS),$(FLOW_SETTINGS))

$(FLOW_BUILD)/grt.done: $(FLOW_BUILD)/grt.stamp
	$(ORFS) do-5_1_grt
	cp $< $@

grt: $(FLOW_BUILD)/grt.done

# DETAILED ROUTE
ROUTE_INPUTS = $(FLOW_BUILD)/grt.stamp flow/config.mk flow/geometry.tcl flow/decap.tcl flow/eco_timing.tcl \
	flow/timing_modes.tcl $(SDC_INPUTS)

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/grt.done FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(FLOW_SETTINGS))

# The timing ECO runs on the routed database and replaces it; the database from before it is kept.
$(FLOW_BUILD)/route.done: $(FLOW_BUILD)/route.stamp
	$(ORFS) do-5_2_route
	rm -f $(ORFS_RESULTS)/5_2_route_eco.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=5_2_route_eco > /dev/null
	@grep -E "^ECO|^worst slack" $(ORFS_WORK)/logs/asap7/$(SYNTH_TOP)/base/5_2_route_eco.log
	mv $(ORFS_RESULTS)/5_2_route.odb $(ORFS_RESULTS)/5_2_route_pre_eco.odb
	mv $(ORFS_RESULTS)/5_2_route_eco.odb $(ORFS_RESULTS)/5_2_route.odb
	cp $< $@

route: $(FLOW_BUILD)/route.done

.PHONY: cts grt route

# FINISHING
# Filler cells, the final database, DEF, netlist and parasitics, and the GDS merge. Sign-off
# reads the DEF and the GDS copied to build/flow.
FINAL_INPUTS = $(FLOW_BUILD)/route.stamp flow/config.mk flow/final_prepare.tcl flow/save_routed_image.tcl

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/route.done FORCE
	$(call content_stamp,$(FINAL_INPUTS),$(FLOW_SETTINGS))

$(FLOW_BUILD)/final.done: $(FLOW_BUILD)/final.stamp
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	for kind in def gds v odb spef sdc; do cp $(ORFS_RESULTS)/6_final.$$kind $(FLOW_BUILD)/final.$$kind; done
	LAYOUT_DEF=$(FLOW_BUILD)/final.def IMAGE=$(FLOW_BUILD)/final.png $(OPENROAD) flow/save_routed_image.tcl \
		> $(FLOW_BUILD)/final_image.log 2>&1
	cp $< $@

# BUMP FEED POINTS
# Sign-off's bump feed points are written from the judged DEF on every call, since they take a
# second and must always fit the layout that is judged.
$(FLOW_BUILD)/power_sources.toml: $(FLOW_BUILD)/final.done FORCE
	python3 signoff/power_sources.py $(FLOW_BUILD)/final.def $@
	python3 signoff/power_sources.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/power_sources_shifted.toml --shifted

$(FLOW_BUILD)/power_sources_place.toml: $(FLOW_BUILD)/place.done FORCE
	python3 signoff/power_sources.py $(FLOW_BUILD)/place.def $@

# SPARE CELL LIST
# Written from the final layout for the hand-off and a later metal-only fix. The spare check
# writes it, and make targets judges the check's verdict. After the ECO, SPARES_USED lists the
# spares that it connected, with their fix.
SPARES_USED ?=
$(FLOW_BUILD)/spare_cells.txt: $(FLOW_BUILD)/final.done scripts/check_spares.tcl flow/config.mk
	-LAYOUT_DEF=$(FLOW_BUILD)/final.def FLOW_CONFIG=flow/config.mk SPARES_USED=$(SPARES_USED) SPARE_LIST=$@.new \
		REPORT=$(FLOW_BUILD)/spares_list.log \
		$(OPENROAD) scripts/check_spares.tcl > $(FLOW_BUILD)/spares_list_run.log 2>&1
	@test -s $@.new || { tail -5 $(FLOW_BUILD)/spares_list_run.log; echo "no spare cell list written"; exit 1; }
	mv $@.new $@

final: $(FLOW_BUILD)/final.done $(FLOW_BUILD)/power_sources.toml $(FLOW_BUILD)/spare_cells.txt

.PHONY: final targets targets-bad

# TARGETS
# The specification's targets that sign-off does not measure, on the final layout, each with
# a short report in build/flow. Every check runs, and the target fails if one of them missed.
UTILIZATION_TARGET = $(shell sed -n 's/^export CORE_UTILIZATION_TARGET = //p' flow/config.mk)
TARGET_ENV = LAYOUT_DEF=$(FLOW_BUILD)/final.def LAYOUT_SPEF=$(FLOW_BUILD)/final.spef \
	FUNC_SDC=constraints/func.sdc UTILIZATION_TARGET=$(UTILIZATION_TARGET) FLOW_CONFIG=flow/config.mk \
	SPARES_USED=$(SPARES_USED)
TARGET_CHECKS = utilization hold_buffers threshold spares
SKEW_CORNERS = slow typical fast

targets: $(FLOW_BUILD)/final.done
	@status=0; \
	for check in $(TARGET_CHECKS); do \
		$(TARGET_ENV) REPORT=$(FLOW_BUILD)/$${check}_report.txt $(OPENROAD) scripts/check_$$check.tcl \
			> $(FLOW_BUILD)/$${check}_check.log 2>&1 || status=1; \
		cat $(FLOW_BUILD)/$${check}_report.txt 2>/dev/null || { echo "$$check: no report"; status=1; }; \
	done; \
	rm -f $(FLOW_BUILD)/skew_report.txt; \
	for corner in $(SKEW_CORNERS); do \
		$(TARGET_ENV) CORNER=$$corner REPORT=$(FLOW_BUILD)/skew_$$corner.txt $(OPENROAD) scripts/check_skew.tcl \
			> $(FLOW_BUILD)/skew_$$corner.log 2>&1 || status=1; \
		cat $(FLOW_BUILD)/skew_$$corner.txt >> $(FLOW_BUILD)/skew_report.txt 2>/dev/null || { echo "skew $$corner: no report"; status=1; }; \
	done; \
	cat $(FLOW_BUILD)/skew_report.txt; \
	if grep -l -- '-clock_path' constraints/*.sdc constraints/*.tcl; then \
		echo "The constraints limit the clock-path slew, and no check measures it yet"; status=1; \
	else \
		echo "Clock-path slew: the constraints set no set_max_transition -clock_path, so it is not measured" \
			| tee $(FLOW_BUILD)/clock_slew_report.txt; \
	fi; \
	exit $$status

# Each check must reject a copy of the final layout damaged in the one way that it judges.
targets-bad: $(FLOW_BUILD)/final.done
	@mkdir -p $(FLOW_BUILD)/bad
	@for check in $(TARGET_CHECKS) skew; do \
		$(TARGET_ENV) CORNER=slow BAD_DEF=$(FLOW_BUILD)/bad/$$check.def REPORT=/dev/null $(OPENROAD) scripts/check_$$check.tcl \
			> $(FLOW_BUILD)/bad/$${check}_make.log 2>&1 || exit 1; \
		if $(TARGET_ENV) CORNER=slow LAYOUT_DEF=$(FLOW_BUILD)/bad/$$check.def REPORT=$(FLOW_BUILD)/bad/$${check}_report.txt \
			$(OPENROAD) scripts/check_$$check.tcl > $(FLOW_BUILD)/bad/$$check.log 2>&1; then \
			echo "$$check: the check passed a damaged layout"; exit 1; \
		fi; \
		grep -E "FAILED" $(FLOW_BUILD)/bad/$${check}_report.txt || { echo "$$check: no failure reported"; exit 1; }; \
	done
	@echo "targets-bad: every check rejected its damaged layout, as it must"

include tools/scan.mk
