TOP_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = clu_top
export DESIGN_NICKNAME = clu_top
export PLATFORM = ihp-sg13g2

# NETLIST AND CONSTRAINTS
export VERILOG_FILES = $(CLU_TOP_NETLIST)
export SDC_FILE = $(CLU_TOP_SDC)

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(CLU_ENGINE_LEF)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(CLU_ENGINE_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(CLU_ENGINE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(CLU_ENGINE_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(CLU_ENGINE_TYP_LIB)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export LOAD_ADDITIONAL_FILES = 0

# FLOORPLAN
export CLU_CHANNEL = 30.24
export CLU_SIDE_MARGIN = 20.16
export CLU_EDGE_MARGIN = 11.34
export CLU_SOUTH_STRIP_ROWS = 16
export CLU_QUEUE_BAND = 30.24
export CLU_PIN_PITCH = 0.96
export CLU_PIN_LAYER = Metal4

OUTLINE = python3 $(PROJECT_DIR)/scripts/top_outline.py $(CLU_ENGINE_LEF) \
    --channel $(CLU_CHANNEL) --side-margin $(CLU_SIDE_MARGIN) \
    --edge-margin $(CLU_EDGE_MARGIN) --south-rows $(CLU_SOUTH_STRIP_ROWS)
export DIE_AREA := $(shell $(OUTLINE) die)
export CORE_AREA := $(shell $(OUTLINE) core)
ifeq ($(DIE_AREA),)
$(error no 3:2 outline fits the engine in $(CLU_ENGINE_LEF))
endif

export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)keep_ties.tcl
export MAKE_TRACKS = $(TOP_FLOW_DIR)tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)fastroute.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)pins.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)power_sources.tcl

# PLACEMENT
export CLU_PROJECT_DIR := $(PROJECT_DIR)
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)scan_stitch.tcl
# Each input's buffer stands at its pin, ahead of the resizer.
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)place_ties.tcl
export MACRO_PLACE_HALO = 0 0
# At 0.55 the dividers between engine 2 and the low queue macro left two
# gcell edges over capacity after global routing; 0.45 spreads them clear.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.1
# Repair keeps setup margin in hand: with none, a path of the queue that
# global routing read at +0.08 ns came out at -0.054 ns from sign-off's
# extraction (a trial of the input buffers at the pins). At 0.15 ns release
# 1.4's first build timed the queue's output path at +0.214 ns at sign-off
# and -0.235 ns flat with the metal fill; with 0.5 ns flat setup with fill
# read +0.093 ns.
export SETUP_SLACK_MARGIN = 0.5

# SPARE CELLS
# Spare groups go on a grid into the free sites of the north and south
# strips ahead of the clock tree, so that no cell moves and the tree builder
# clocks each spare flop; the engines, the channels and the pin band get none.
export SPARE_PITCH = 144 139.86
export SPARE_GROUPS = 100
export SPARE_FLOPS = 100
export SPARE_DISTANCE = 175
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/spares/place_spares.tcl

# CLOCK TREE
# IHP's fanout limit of 8 binds the tree too. The port budgets follow the
# tree, so timing is repaired only after the constraints are read again.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export CLU_LAYOUT_SDC = $(CLU_TOP_SDC)
export POST_CTS_TCL = $(TOP_FLOW_DIR)post_cts.tcl

# ROUTING
# TopMetal1 and TopMetal2 carry power alone.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)engine_diodes.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)../fill/decaps.tcl

# FINISHING
# The decaps went in before detailed routing, so only plain fill goes into
# what they leave. The supply drop is judged at sign-off from the grid's feed points, so the
# flow's own analysis over all straps is left out.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
