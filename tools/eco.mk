# METAL-ONLY ECO
# Release 2.1 is the 2.0 layout with a metal-only ECO (eco/): the router connects a spare inverter
# on the routed database, routes the touched nets in a session of their own, and the flow's final
# report and GDS steps run on the result as the flow variant "eco".
ECO_RESULTS = $(ORFS_WORK)/results/asap7/$(SYNTH_TOP)/eco
ECO_LAYPNR = taskset -c $(FLOW_CPUS) laypnr -exit -no_splash -threads $(FLOW_THREADS)
ECO_TOP_LAYER = M4
ECO_CLOCK_LAYERS = M3-M4
ECO_INPUTS = $(FLOW_BUILD)/final.stamp $(FLOW_BUILD)/spare_cells.txt eco/metal_eco.tcl eco/trim_def.py eco/route_eco.tcl \
	eco/splice_def.py eco/finish_eco.tcl flow/save_routed_image.tcl

.PHONY: eco-layout eco-synth eco-equiv eco-equiv-layout

# SYNTHESIS OF THE PATCHED RTL
# The reference of sign-off's equivalence check and its gate simulation, from the same script as
# the frozen netlist.
eco-synth: $(ECO_BUILD)/src.done
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_BUILD) SYNTH_SOURCES="$(ECO_SOURCES)"

# LAYOUT
$(ECO_BUILD)/layout.stamp: $(FLOW_BUILD)/final.done $(FLOW_BUILD)/spare_cells.txt FORCE
	$(call content_stamp,$(ECO_INPUTS),$(ECO_TOP_LAYER) $(ECO_CLOCK_LAYERS))

$(ECO_BUILD)/layout.done: $(ECO_BUILD)/layout.stamp
	@mkdir -p $(ECO_BUILD) $(ECO_RESULTS)
	echo "read_db $(ORFS_RESULTS)/6_1_fill.odb; source eco/metal_eco.tcl" > $(ECO_BUILD)/connect_run.tcl
	ECO_SPARE_LIST=$(FLOW_BUILD)/spare_cells.txt ECO_REPORT=$(ECO_BUILD)/eco_changes.txt \
		ECO_NETS=$(ECO_BUILD)/eco_nets.txt ECO_TRIM=$(ECO_BUILD)/eco_trim.txt \
		ECO_SPARES_USED=$(ECO_BUILD)/spares_used.txt ECO_ODB=$(ECO_BUILD)/connect.odb ECO_DEF=$(ECO_BUILD)/connect.def \
		$(ECO_LAYPNR) $(ECO_BUILD)/connect_run.tcl > $(ECO_BUILD)/connect.log 2>&1 || { tail -5 $(ECO_BUILD)/connect.log; exit 1; }
	@grep "^ECO:" $(ECO_BUILD)/connect.log
	python3 eco/trim_def.py $(ECO_BUILD)/connect.def $(ECO_BUILD)/eco_trim.txt $(ECO_BUILD)/trimmed.def \
		--lef $(CELL_LEFS) --report $(ECO_BUILD)/trim_report.txt
	ECO_DEF=$(ECO_BUILD)/trimmed.def ECO_NETS=$(ECO_BUILD)/eco_nets.txt ECO_BOTTOM_LAYER=M2 \
		ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_CLOCK_LAYERS=$(ECO_CLOCK_LAYERS) \
		ECO_CONGESTION=$(ECO_BUILD)/route_congestion.rpt ECO_DRC=$(ECO_BUILD)/route_drc.rpt \
		ECO_ANTENNA=$(ECO_BUILD)/route_antenna.rpt ECO_ROUTED_DEF=$(ECO_BUILD)/routed_session.def \
		$(ECO_LAYPNR) eco/route_eco.tcl > $(ECO_BUILD)/route.log 2>&1 || { tail -5 $(ECO_BUILD)/route.log; exit 1; }
	@grep -E "^ECO route|Number of violations|Found [0-9]+ net violations" $(ECO_BUILD)/route.log | tail -3
	@grep "Number of violations" $(ECO_BUILD)/route.log | tail -1 | grep -q "= 0\.$$" \
		|| { echo "ECO: the router left violations"; exit 1; }
	@grep -q "Found 0 net violations" $(ECO_BUILD)/route.log || { echo "ECO: antenna violations"; exit 1; }
	python3 eco/splice_def.py $(ECO_BUILD)/trimmed.def $(ECO_BUILD)/routed_session.def $(ECO_BUILD)/eco_nets.txt \
		$(ECO_BUILD)/eco.def
	ECO_SPLICED_DEF=$(ECO_BUILD)/eco.def ECO_REPORT=$(ECO_BUILD)/eco_changes.txt ECO_FILL_ODB=$(ECO_RESULTS)/6_1_fill.odb \
		$(ECO_LAYPNR) eco/finish_eco.tcl > $(ECO_BUILD)/finish.log 2>&1 || { tail -5 $(ECO_BUILD)/finish.log; exit 1; }
	cp $(ORFS_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds > $(ECO_BUILD)/orfs_finish.log 2>&1 || { tail -20 $(ECO_BUILD)/orfs_finish.log; exit 1; }
	for kind in def gds v odb spef sdc; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_BUILD)/final.$$kind; done
	cp $(FLOW_BUILD)/scan_chains.txt $(ECO_BUILD)/scan_chains.txt
	LAYOUT_DEF=$(ECO_BUILD)/final.def IMAGE=$(ECO_BUILD)/final.png $(OPENROAD) flow/save_routed_image.tcl \
		> $(ECO_BUILD)/final_image.log 2>&1
	cp $< $(ECO_BUILD)/final.done
	cp $< $@

eco-layout: $(ECO_BUILD)/layout.done

# EQUIVALENCE OF THE ECO
# eco-equiv proves the patched RTL against the netlist that make eco-synth writes from it, which is
# the reference of sign-off's equiv check of the ECO layout, so that the two proofs join.
# eco-equiv-layout proves the routed ECO netlist against the patched RTL directly, led by the 2.0
# synthesis stages with the six moved registers on the falling edge (tools/eco_stages.py), since
# the ECO netlist is the 2.0 netlist with one branch more. That proof did not end within its
# budget (record of release 2.1), so it stays outside CI and the sign-off rule.
ECO_EQUIV = $(MAKE) --no-print-directory SYNTH_SOURCES="$(ECO_SOURCES)"

eco-equiv: $(ECO_BUILD)/src.done eco-synth
	$(ECO_EQUIV) EQUIV_BUILD=$(ECO_BUILD)/equiv EQUIV_NETLIST=$(ECO_BUILD)/synth/$(SYNTH_TOP).v \
		SYNTH_DIR=$(ECO_BUILD)/synth equiv

$(ECO_BUILD)/stages/hints.lec: $(NETLIST) tools/eco_stages.py
	python3 tools/eco_stages.py $(SYNTH_DIR)/stages $(ECO_BUILD)/stages

eco-equiv-layout: $(ECO_BUILD)/layout.done $(ECO_BUILD)/src.done $(ECO_BUILD)/stages/hints.lec
	$(ECO_EQUIV) EQUIV_BUILD=$(ECO_BUILD)/equiv_layout EQUIV_ODB=$(ECO_BUILD)/final.odb SYNTH_DIR=$(ECO_BUILD) equiv
