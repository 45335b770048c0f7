.DEFAULT_GOAL := ci
SHELL := /bin/bash

include tools/tools.mk
include model/cases.mk
-include flow/clu_top/top.mk
-include flow/scan/scan.mk
-include scripts/checks/checks.mk

NUM_CORES := 4
ENGINE_CORES := 6

# ENGINE SOURCES
RTL_PACKAGES := $(wildcard rtl/*/*_pkg.sv)
ENGINE_RTL := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/common/*.sv) $(wildcard rtl/engine/*.sv))
ENGINE_SDC := constraints/clu_engine/flow.sdc
ENGINE_SYNTH := build/synth/clu_engine
ENGINE_NETLIST := $(ENGINE_SYNTH)/netlist.v

# ENGINE LAYOUT
ENGINE_BUILD := $(CURDIR)/build/clu_engine
ENGINE_STAGES := $(ENGINE_BUILD)/results/ihp-sg13g2/clu_engine/base
ENGINE_REPORTS := $(ENGINE_BUILD)/reports/ihp-sg13g2/clu_engine/base
ENGINE_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/clu_engine/config.mk WORK_HOME=$(ENGINE_BUILD) \
    NUM_CORES=$(ENGINE_CORES) OPENROAD_EXE=$(LAYOUT_EXE) \
    SYNTH_NETLIST_FILES=$(CURDIR)/$(ENGINE_NETLIST)
engine_setting = $(shell sed -n 's/^export $(1) *?*= *//p' flow/clu_engine/config.mk)
FLOORPLAN_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
GLOBAL_STAGES := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
DETAIL_STAGES := 3_4_place_resized 3_5_place_dp
ENGINE_PLACED := 3_6_place_repair_timing

.PHONY: ci synth-engine place-engine-global place-engine abstract-engine paths-engine equivalence-engine early check-floorplan-engine clean-engine

ci:
	@start=$$(date +%s); \
	for target in cases synth-engine place-engine abstract-engine equivalence-engine check-floorplan-engine early; do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory $$target || exit 1; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s"

# SYNTHESIS
synth-engine: $(ENGINE_NETLIST)

$(ENGINE_NETLIST): $(ENGINE_RTL) $(ENGINE_SDC) constraints/clu_engine/budgets.sdc tools/synth.tcl
	$(call synthesize,clu_engine,$(ENGINE_SYNTH),$(ENGINE_RTL),$(ENGINE_SDC))

# PLACEMENT
# Every stage leaves a database and a DEF; the checks after global and
# detailed placement fail the run on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply.
place-engine-global: $(ENGINE_NETLIST)
	rm -rf $(ENGINE_BUILD)/results $(ENGINE_BUILD)/logs $(ENGINE_BUILD)/reports $(ENGINE_BUILD)/objects
	$(ENGINE_FLOW) synth
	$(ENGINE_FLOW) do-floorplan $(addprefix do-,$(GLOBAL_STAGES))
	$(MAKE) --no-print-directory engine-defs STAGES="$(FLOORPLAN_STAGES) $(GLOBAL_STAGES)"
	$(MAKE) --no-print-directory engine-check STAGE=3_3_place_gp LEGAL=0

# Timing is repaired once after detailed placement, with the flow's own step.
place-engine: place-engine-global
	$(ENGINE_FLOW) $(addprefix do-,$(DETAIL_STAGES)) do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory engine-check STAGE=3_place LEGAL=1
	$(ENGINE_FLOW) do-$(ENGINE_PLACED)
	$(MAKE) --no-print-directory engine-defs STAGES="$(DETAIL_STAGES) 3_place $(ENGINE_PLACED)"
	$(MAKE) --no-print-directory engine-check STAGE=$(ENGINE_PLACED) LEGAL=1
	cat $(ENGINE_REPORTS)/engine_outline.txt

.PHONY: engine-defs engine-check
engine-defs:
	for stage in $(STAGES); do \
	    printf 'read_db %s\nwrite_def %s\n' $(ENGINE_STAGES)/$$stage.odb $(ENGINE_STAGES)/$$stage.def > $(ENGINE_BUILD)/write_def.tcl; \
	    $(LAYOUT_EXE) -exit -no_init $(ENGINE_BUILD)/write_def.tcl > $(ENGINE_BUILD)/write_def.log 2>&1 || { tail $(ENGINE_BUILD)/write_def.log; exit 1; }; \
	done

engine-check:
	MACRO_KEEPOUT_X=$(call engine_setting,MACRO_KEEPOUT_X) CHANNEL_TRACK_USE=$(call engine_setting,CHANNEL_TRACK_USE) \
	CHECK_LEGAL=$(LEGAL) CHECK_DB=$(ENGINE_STAGES)/$(STAGE).odb CHECK_SDC=$(ENGINE_SDC) CHECK_REPORT=$(ENGINE_REPORTS)/$(STAGE)_timing.txt CHECK_CUTS=$(ENGINE_REPORTS)/$(STAGE)_cuts.txt \
	    $(call layout_script,flow/clu_engine/check_placed.tcl,$(ENGINE_REPORTS)/$(STAGE)_check.log)
	@if grep -E "not found|unconstrained endpoint|no clock|multiple clocks|combinational loop" $(ENGINE_REPORTS)/$(STAGE)_check.log; then \
	    echo "$(STAGE): the constraints do not cover the design"; exit 1; fi
	grep -E "^(tns|wns) " $(ENGINE_REPORTS)/$(STAGE)_timing.txt
	cat $(ENGINE_REPORTS)/$(STAGE)_cuts.txt

# ENGINE VIEWS
# LEF and one timing view a corner, each from a session of its own, so that
# the fast view keeps its own clock to output. Until the engine is routed
# they come from the placed database, with estimated wires. The views' SDC
# leaves out the ports' driving cell, which would otherwise be counted into
# every arc of the view.
abstract-engine:
	cp $(ENGINE_STAGES)/$(ENGINE_PLACED).odb $(ENGINE_STAGES)/3_9_abstract.odb
	grep -v '^set_driving_cell' $(ENGINE_STAGES)/3_place.sdc > $(ENGINE_STAGES)/3_9_abstract.sdc
	for corner in fast typ slow; do \
	    $(ENGINE_FLOW) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=3_9_abstract || exit 1; \
	done
	ls -l $(ENGINE_STAGES)/clu_engine.lef $(ENGINE_STAGES)/clu_engine_slow.lib $(ENGINE_STAGES)/clu_engine_typ.lib $(ENGINE_STAGES)/clu_engine_fast.lib

# PLACED PATHS
# Worst functional paths of the placed engine at the slow corner.
paths-engine:
	$(call placed_paths,$(ENGINE_STAGES)/$(ENGINE_PLACED).odb,constraints/clu_engine/func.sdc,$(ENGINE_REPORTS)/$(ENGINE_PLACED)_func_paths)
	sed -n 1,12p $(ENGINE_REPORTS)/$(ENGINE_PLACED)_func_paths.txt

# EQUIVALENCE
# The last netlist of the placement flow against the RTL, scan held off.
equivalence-engine:
	printf 'read_db %s\nwrite_verilog %s\n' $(ENGINE_STAGES)/$(ENGINE_PLACED).odb $(ENGINE_BUILD)/$(ENGINE_PLACED).v > $(ENGINE_BUILD)/write_verilog.tcl
	$(call layout_script,$(ENGINE_BUILD)/write_verilog.tcl,$(ENGINE_BUILD)/write_verilog.log)
	$(call prove_equal,clu_engine,$(ENGINE_RTL),$(ENGINE_BUILD)/$(ENGINE_PLACED).v,$(ENGINE_SYNTH)/stages,build/eq/clu_engine)

# FLOORPLAN AND SCAN TARGETS
check-floorplan-engine:
	python3 scripts/check_floorplan_engine.py $(ENGINE_STAGES)/$(ENGINE_PLACED).def flow/clu_engine/config.mk

# EARLY SIGN-OFF
# Constraints and taps of each level before routing: the engine on its
# placed DEF, the top on its synthesized netlist.
TOP_EARLY_INPUT ?= build/clu_top/synth/netlist.v
early:
	signoff run signoff/clu_engine.toml --early $(ENGINE_STAGES)/$(ENGINE_PLACED).def --out build/signoff/clu_engine.early -j $(NUM_CORES)
	$(MAKE) --no-print-directory synth-top
	test -f $(TOP_EARLY_INPUT) || { echo "early: no top netlist at $(TOP_EARLY_INPUT)"; exit 1; }
	signoff run signoff/clu_top.toml --early $(TOP_EARLY_INPUT) --out build/signoff/clu_top.early -j $(NUM_CORES)

clean-engine:
	rm -rf $(ENGINE_BUILD) $(ENGINE_SYNTH) build/eq/clu_engine
