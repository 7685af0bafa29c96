FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)
ASAP7 = $(FLOW_HOME)/platforms/asap7

# DESIGN
export DESIGN_NAME = colne_hte
export DESIGN_NICKNAME = colne_hte
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# The netlist comes from synthesis outside the flow; the make include names it.
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/flow/synth/colne_hte.v

# LIBRARIES
# Every threshold flavour is in use; LVT gives the taps, ties, fillers and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ASAP7)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeregfile_64x64.lef

# The macros ship no layout, so their GDS cells stay empty. The merge takes one regular
# expression, matched from the start of each cell name.
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin. Scan flops and clock gates stay free for sizing, because only
# the netlist and the scan hooks put them in. The platform sets this list after this file is
# read, so the setting is an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*

# FLOORPLAN
# The core holds the placed cells, scan flops included, and the macros at 63% utilization,
# in a 1.4:1 outline. Every position in the hooks is derived from the core box.
export CORE_WIDTH ?= 282.096
export CORE_HEIGHT ?= 201.42
export CORE_UTILIZATION_TARGET = 63
export CORE_MARGIN = 1.08
# The die is the core snapped to whole sites and rows, with the margin all round.
OUTLINE := $(shell awk -v w=$(CORE_WIDTH) -v h=$(CORE_HEIGHT) -v m=$(CORE_MARGIN) 'BEGIN { \
	x = int(w / 0.054 + 0.5) * 0.054; y = int(h / 0.27 + 0.5) * 0.27; \
	printf "%.3f %.3f %.3f %.3f", m + x, m + y, 2 * m + x, 2 * m + y }')
CORE_RIGHT = $(word 1,$(OUTLINE))
CORE_TOP = $(word 2,$(OUTLINE))
DIE_RIGHT = $(word 3,$(OUTLINE))
DIE_TOP = $(word 4,$(OUTLINE))
export DIE_AREA = 0 0 $(DIE_RIGHT) $(DIE_TOP)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(CORE_RIGHT) $(CORE_TOP)

# KEEP-OUT AND MACROS
export KEEPOUT_SIZE = 30
export KEEPOUT_X_SHARE = 0.6
export KEEPOUT_CLEARANCE = 4
export SLOT_CHANNEL = 12

# HOOKS
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/keep_registers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PRE_TAPCELL_TCL = $(FLOW_SCRIPTS)/keepout_rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_hooks.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SCAN_CHAINS = 16
export PLACE_DENSITY = 0.58

# SPARE CELLS
# Islands on a grid of this pitch in um, each within the search radius of its grid point, in
# bins of one window for the routing demand. Every register and macro pin group has an island
# within reach, with a margin at placement for the moves of the later repairs.
export SPARE_PITCH = 30
export SPARE_SEARCH = 12
export SPARE_WINDOW = 4
export SPARE_REACH = 25
export SPARE_COVER_MARGIN = 2
export SPARE_KEEPOUT_MARGIN = 8
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# Every clock gets a tree with its skew bounded, since the builder otherwise spends skew on
# timing. The macros' clock pins join the register tree after it is built, and the repair
# after the tree times the scan modes too.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The macros' clock gates are swapped to this cell when they are hung on the tree
export MACRO_CLOCK_GATE = ICGx2_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 50 \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export FUNC_SDC = $(PROJECT_ROOT)/constraints/func.sdc
export SCAN_MODE_SDCS = scan_shift $(PROJECT_ROOT)/constraints/scan_shift.sdc \
	scan_capture $(PROJECT_ROOT)/constraints/scan_capture.sdc
# Times in ps. The hold margin covers the difference between the estimates and extraction.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# ROUTING
# The global route times and repairs all three modes again before detailed routing, and then
# buffers the test enables of the clock gates once more.
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl

# DECAP
# The planned capacitance in pF goes in before detailed routing, from the highest current
# down, in bins of one window in um. With the macro clocks gated the charge per cycle asks for
# 191 pF (plan, power recovery section), rounded up.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl
export DECAP_TARGET_PF = 195
export DECAP_WINDOW = 5

# TIMING ECO
# After detailed routing, setup is repaired to the setup margin and hold to the hold margin
# (ps) against the extracted wires, and the changed cells are routed on the routed database.
# No hold buffer takes a path's setup slack below the setup margin.
export ECO_HOLD_MARGIN = 10
export ECO_SETUP_MARGIN = 30

# FINISHING
# Filler cells only after routing, of each threshold flavour so that every gap matches the
# implant of its neighbours. The platform adds decap cells of every flavour to this list, so
# the setting is an override.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R \
	FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_prepare.tcl
