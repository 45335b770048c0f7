TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(TOP_ROOT)/tools/top_flow.mk

TOP_BUILD ?= $(TOP_ROOT)/build/clu_top
TOP_THREADS = $(TOOL_THREADS)

# ENGINE VIEWS
TOP_ENGINE_VIEWS ?= $(TOP_ROOT)/build/clu_engine/results/ihp-sg13g2/clu_engine/base
CLU_ENGINE_LEF ?= $(TOP_ENGINE_VIEWS)/clu_engine.lef
# The engine with its own fill, as the top merges it (flow/fill/fill.mk)
CLU_ENGINE_GDS ?= $(TOP_ROOT)/build/fill/clu_engine/clu_engine_in_top.gds
CLU_ENGINE_SLOW_LIB ?= $(TOP_ENGINE_VIEWS)/clu_engine_slow.lib
CLU_ENGINE_FAST_LIB ?= $(TOP_ENGINE_VIEWS)/clu_engine_fast.lib
CLU_ENGINE_TYP_LIB ?= $(TOP_ENGINE_VIEWS)/clu_engine_typ.lib

# SOURCES AND CONSTRAINTS
TOP_PACKAGES = $(wildcard $(TOP_ROOT)/rtl/*/*_pkg.sv)
TOP_RTL = $(TOP_PACKAGES) $(filter-out $(TOP_PACKAGES),$(wildcard $(TOP_ROOT)/rtl/common/*.sv) \
    $(wildcard $(TOP_ROOT)/rtl/engine/*.sv) $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
CLU_TOP_SDC ?= $(TOP_ROOT)/constraints/clu_top/flow.sdc
# The layout SDC sources the budgets, so both are its inputs.
TOP_SDC_SOURCES = $(CLU_TOP_SDC) $(TOP_ROOT)/constraints/clu_top/budgets.sdc
TOP_SYNTH ?= $(TOP_BUILD)/synth
CLU_TOP_NETLIST ?= $(TOP_SYNTH)/netlist.v

# ENGINE ABSTRACT FOR LAYOUT
# The engine's abstract blocks its own pins, so the layout reads a copy with
# a window from each signal pin to the engine's edge.
TOP_ENGINE_LEF = $(TOP_BUILD)/engine/clu_engine.lef

$(TOP_ENGINE_LEF): $(CLU_ENGINE_LEF) $(TOP_ROOT)/scripts/engine_pin_windows.py
	mkdir -p $(dir $@)
	python3 $(TOP_ROOT)/scripts/engine_pin_windows.py $(CLU_ENGINE_LEF) $@

# LAYOUT FLOW
TOP_RESULTS = $(TOP_BUILD)/flow/results/ihp-sg13g2/clu_top/base
TOP_FLOW = $(MAKE) -C $(TOP_ROOT) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(TOP_ROOT)/flow/clu_top/config.mk WORK_HOME=$(TOP_BUILD)/flow \
    OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOP_THREADS) \
    CLU_TOP_NETLIST=$(CLU_TOP_NETLIST) CLU_TOP_SDC=$(CLU_TOP_SDC) \
    CLU_ENGINE_LEF=$(TOP_ENGINE_LEF) CLU_ENGINE_GDS=$(CLU_ENGINE_GDS) \
    CLU_ENGINE_SLOW_LIB=$(CLU_ENGINE_SLOW_LIB) CLU_ENGINE_FAST_LIB=$(CLU_ENGINE_FAST_LIB) \
    CLU_ENGINE_TYP_LIB=$(CLU_ENGINE_TYP_LIB) \
    $(TOP_TOOL_SETTINGS)
TOP_KEEP = -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_STAGE_DEF = $(TOP_ROOT)/flow/clu_top/stage_def.tcl

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top finish-top abstract-top picture-top check-floorplan-top check-floorplan-top-selftest

synth-top: $(TOP_SYNTH)/netlist.v

$(TOP_SYNTH)/netlist.v: $(TOP_RTL) $(TOP_SDC_SOURCES) $(CLU_ENGINE_SLOW_LIB) $(CLU_ENGINE_LEF)
	$(call synthesize_top,$(TOP_SYNTH),$(TOP_RTL),$(CLU_TOP_SDC),$(CLU_ENGINE_SLOW_LIB),$(CLU_ENGINE_LEF))

$(TOP_RESULTS)/1_2_yosys.v: $(CLU_TOP_NETLIST) $(TOP_SDC_SOURCES) $(TOP_ENGINE_LEF)
	mkdir -p $(TOP_RESULTS)
	cp $(CLU_TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(CLU_TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

TOP_FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan
TOP_PLACE_STAGES = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place
TOP_CTS_STAGES = 4_1_cts
TOP_ROUTE_STAGES = 5_2_route 5_route

# One DEF a stage, for the open tools and the checks
define top_stage_defs
	cd $(TOP_RESULTS) && for stage in $(1); do \
	    STAGE=$$stage $(LAYOUT_EXE) -exit -no_init $(TOP_STAGE_DEF) > $$stage.def.log 2>&1 || { tail $$stage.def.log; exit 1; }; \
	done
endef

floorplan-top: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) $(TOP_KEEP) floorplan
	$(call top_stage_defs,$(TOP_FLOORPLAN_STAGES))

place-top: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) $(TOP_KEEP) place
	$(call top_stage_defs,$(TOP_FLOORPLAN_STAGES) $(TOP_PLACE_STAGES))
	grep -A3 "report_[tw]ns" $(TOP_BUILD)/flow/reports/ihp-sg13g2/clu_top/base/3_detailed_place.rpt | grep -E "^(tns|wns)"

# Each later target restarts from the stage before it, so that a changed
# setting reruns only its own stage and those after it.
cts-top:
	$(TOP_FLOW) $(TOP_KEEP) do-cts
	$(call top_stage_defs,$(TOP_CTS_STAGES))

grt-top:
	$(TOP_FLOW) $(TOP_KEEP) do-5_1_grt
	$(call top_stage_defs,5_1_grt)

route-top:
	$(TOP_FLOW) $(TOP_KEEP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_stage_defs,$(TOP_ROUTE_STAGES))

finish-top:
	$(TOP_FLOW) $(TOP_KEEP) do-finish
	$(call top_stage_defs,6_final)
	$(TOP_FLOW) $(TOP_KEEP) do-gds

# TOP VIEWS
# LEF and one timing view a corner for chip integration, each from a session
# of its own. Once the top's sign-off run has extracted the final layout, the
# views are written from its parasitics as the engine's are (level-views);
# before that from the routed top and an SDC without the ports' driving cells.
TOP_VIEW_SPEF = $(TOP_ROOT)/build/signoff/clu_top/parasitics/slow_1p08V_125C.spef

abstract-top:
	cd $(TOP_RESULTS) && cp 6_final.odb 6_9_abstract.odb && cp 6_final.spef 6_9_abstract.spef && \
	    grep -v '^set_driving_cell' 6_final.sdc > 6_9_abstract.sdc
	if [ $(TOP_VIEW_SPEF) -nt $(TOP_RESULTS)/6_final.def ]; then \
	    $(TOP_FLOW) $(TOP_KEEP) do-generate_abstract CORNERS=slow ABSTRACT_SOURCE=6_9_abstract && \
	    $(MAKE) -C $(TOP_ROOT) --no-print-directory level-views VIEW_LEVEL=clu_top VIEW_RESULTS=$(TOP_RESULTS) && \
	    echo "views from the sign-off run's parasitics, $(dir $(TOP_VIEW_SPEF))" | tee $(TOP_RESULTS)/abstract_views.txt; \
	else \
	    for corner in fast typ slow; do \
	        $(TOP_FLOW) $(TOP_KEEP) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=6_9_abstract || exit 1; \
	    done; \
	    echo "views from 6_9_abstract, the flow's own parasitics: no sign-off run of this layout" | tee $(TOP_RESULTS)/abstract_views.txt; \
	fi
	ls -l $(TOP_RESULTS)/clu_top.lef $(TOP_RESULTS)/clu_top_slow.lib $(TOP_RESULTS)/clu_top_typ.lib $(TOP_RESULTS)/clu_top_fast.lib

# LAYOUT PICTURE
# About 420 pixels high, from the final DEF, without the supply straps.
TOP_PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(TOP_ENGINE_LEF)

picture-top:
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_RESULTS)/6_final.def LEFS="$(TOP_PICTURE_LEFS)" IMAGE=$(TOP_ROOT)/doc/top_layout.png WIDTH=632 NO_SUPPLY=1 \
	    timeout 600 openroad -no_init -exit $(TOP_ROOT)/flow/clu_top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 || { tail $(TOP_BUILD)/picture.log; exit 1; }
	test -s $(TOP_ROOT)/doc/top_layout.png

TOP_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
CHECK_FLOORPLAN_TOP = python3 $(TOP_ROOT)/scripts/check_floorplan_top.py

check-floorplan-top:
	$(CHECK_FLOORPLAN_TOP) $(TOP_RESULTS)/2_floorplan.def --lef $(CLU_ENGINE_LEF) --lef $(TOP_SRAM_LEF)

# The check must fail on a broken floorplan, an unreadable DEF and a missing
# one, and on a queue macro over an engine's pins alone
TOP_BAD_FLOORPLAN = $(TOP_ROOT)/tests/cases/floorplan_top_bad
TOP_GAP_FLOORPLAN = $(TOP_ROOT)/tests/cases/floorplan_top_gap
check-floorplan-top-selftest:
	mkdir -p $(TOP_BUILD)
	for def in outline syntax missing; do \
	    if $(CHECK_FLOORPLAN_TOP) $(TOP_BAD_FLOORPLAN)/$$def.def --lef $(TOP_BAD_FLOORPLAN)/clu_engine.lef \
	        --lef $(TOP_SRAM_LEF); then echo "passed on $$def.def"; exit 1; fi; \
	done
	if $(CHECK_FLOORPLAN_TOP) $(TOP_GAP_FLOORPLAN)/gap.def --lef $(TOP_GAP_FLOORPLAN)/clu_engine.lef \
	    --lef $(TOP_SRAM_LEF) > $(TOP_BUILD)/gap_check.log; then echo "passed on gap.def"; exit 1; fi
	grep -q "^FAIL  u_queue_low.u_macro leaves the gap" $(TOP_BUILD)/gap_check.log
	test "$$(grep -c '^FAIL' $(TOP_BUILD)/gap_check.log)" -eq 1
