export DESIGN_NAME = clu_engine
export DESIGN_NICKNAME = clu_engine
export PLATFORM = ihp-sg13g2

ENGINE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(ENGINE_FLOW)/../..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist

# NETLIST AND CONSTRAINTS
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/clu_engine/netlist.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/clu_engine/flow.sdc

# MACROS AND CORNERS
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# FLOORPLAN
export ENGINE_UTILIZATION = 52
# Cell area grows from the synthesized netlist with scan flops to the routed
# engine by the clock tree, repair and diodes (1.114 measured).
export LAYOUT_GROWTH = 1.11
# The top's floorplan settings that fix the engine's width (outline.tcl);
# the north strip is the plan's 368 um.
export TOP_CHANNEL = 30.24
export TOP_SIDE_MARGIN = 20.16
export TOP_EDGE_MARGIN = 11.34
export TOP_SOUTH_STRIP = 60.48
export TOP_NORTH_STRIP = 368
export CHANNEL_TRACK_USE = 0.6
# Nets between the bands, as measured across the middle macro pair after
# global placement of the first synthesis; the netlist estimate is reported
# beside it.
export MIDDLE_CUT_NETS = 160
export MACRO_KEEPOUT_X = 2.0
export MACRO_KEEPOUT_Y = 7.56
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT_X) $(MACRO_KEEPOUT_Y)
export MACRO_PAIR_GAP = 3.78
export ENGINE_NORTH_PINS = clk rst_n hit_* rec_* scan_en test_mode scan_in*
export ENGINE_SOUTH_PINS = scan_out* bist_*
export ENGINE_MACROS ?= *label_bank0* *label_bank1* *record_bank_low* *record_bank_high*
export ENGINE_BAND_Y ?= u_accumulator* u_fold_queue* u_bist_record* u_record_bank_*

export PRE_FLOORPLAN_TCL = $(ENGINE_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_FLOW)/scan_swap.tcl
export MAKE_TRACKS = $(ENGINE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(ENGINE_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export TAPCELL_TCL = $(ENGINE_FLOW)/tapcell.tcl
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(ENGINE_FLOW)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export HOLD_SLACK_MARGIN = 0.1
# Repair keeps setup margin in hand. With release 1.4's clock gates more
# paths run from a free branch of the tree to a gated one, and sign-off's
# slow corner, with 12% more wire capacitance than the flow's extraction,
# read the worst of them 0.41 ns below the flow (+0.142 against +0.554 ns,
# new_label to last_label); flat timing with fill then missed by 0.028 ns.
# With this margin sign-off read +0.646 ns.
export SETUP_SLACK_MARGIN = 0.6

# SCAN CHAINS
# Chains are stitched by location after the first global placement, once the
# stitching script is there.
export SCAN_STITCH_TCL = $(wildcard $(PROJECT_ROOT)/flow/scan/stitch_engine.tcl)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCAN_STITCH_TCL)

# SPARE CELLS
# Spare groups go on a grid into the free sites of the repaired placement
# ahead of the clock tree, so that no cell moves and the tree builder clocks
# each spare flop. Groups set down after global placement displaced cells and
# cost the finished engine 0.47 ns of setup slack. The keep-out is the label table's
# tightest gcell after global routing, (129.6, 950.4) to (158.4, 979.2),
# widened by two gcells.
export SPARE_PITCH = 144 139.86
export SPARE_GROUPS = 70
export SPARE_FLOPS = 70
export SPARE_DISTANCE = 175
export SPARE_KEEPOUT = 72.0 892.8 216.0 1036.8
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/spares/place_spares.tcl

# CLOCK TREE
# The cells' fanout limit of 8 holds on the clock too. Timing is repaired
# after the tree by the hook, with the port budgets measured on it.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ENGINE_FLOW)/post_cts.tcl
export ENGINE_TIMING_SDC = $(SDC_FILE)

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/fill/decaps.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# The decaps are already in, so only plain fill goes into what they leave.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# FINISH
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
