.DEFAULT_GOAL := ci
SHELL := /bin/bash

include tools/tools.mk
include model/cases.mk
-include flow/clu_top/top.mk
-include flow/clu_top/eco.mk
-include flow/scan/scan.mk
-include flow/fill/fill.mk
-include scripts/checks/checks.mk
-include scripts/checks/fill_timing.mk
-include scripts/checks/kit_sram.mk
-include scripts/checks/bench_faults.mk
-include scripts/checks/antenna_strict.mk
-include scripts/checks/status_proof.mk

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
ENGINE_LOGS := $(ENGINE_BUILD)/logs/ihp-sg13g2/clu_engine/base
ENGINE_MARKS := $(ENGINE_BUILD)/marks
ENGINE_CONFIG := flow/clu_engine/config.mk
ENGINE_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(ENGINE_CONFIG) WORK_HOME=$(ENGINE_BUILD) \
    NUM_CORES=$(ENGINE_CORES) OPENROAD_EXE=$(LAYOUT_EXE) \
    SYNTH_NETLIST_FILES=$(CURDIR)/$(ENGINE_NETLIST)
engine_setting = $(shell sed -n 's/^export $(1) *?*= *//p' $(ENGINE_CONFIG))
FLOORPLAN_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
GLOBAL_STAGES := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
DETAIL_STAGES := 3_4_place_resized 3_5_place_dp
ENGINE_PLACED := 3_6_place_repair_timing

.PHONY: ci function synth-engine floorplan-engine place-engine cts-engine grt-engine route-engine final-engine
.PHONY: abstract-engine paths-engine equivalence-engine early check-floorplan-engine picture-engine signoff-engine clean-engine

# The function checks run beside the flow, since neither waits for the other.
# A step that fails stops CI unless signoff/pending lists it as an open miss,
# under the step's own name.
ci:
	@start=$$(date +%s); mkdir -p build/ci; \
	$(MAKE) --no-print-directory function > build/ci/function.log 2>&1 & function_pid=$$!; \
	for target in cases synth-engine place-engine abstract-engine equivalence-engine check-floorplan-engine early; do \
	    echo "== $$target"; \
	    if ! $(MAKE) --no-print-directory $$target; then \
	        if grep -q "^$$target " signoff/pending; then \
	            echo "$$target: FAIL, listed in signoff/pending: $$(grep "^$$target " signoff/pending | cut -d' ' -f2- | sed 's/^ *//')"; \
	        else \
	            kill $$function_pid; exit 1; \
	        fi; \
	    fi; \
	done; \
	echo "== function"; \
	wait $$function_pid; status=$$?; cat build/ci/function.log; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# FUNCTION
# Lock, design, bench, coverage and mutants of the top, whose RTL holds the
# engine's; the engine is tested where it stands in the top's bench.
FUNCTION_CORES ?= 6
function:
	signoff run signoff/clu_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/clu_top.function -j $(FUNCTION_CORES)
	signoff run signoff/clu_engine.toml --only lock,design,bench --out build/signoff/clu_engine.function -j $(FUNCTION_CORES)
	$(MAKE) --no-print-directory check-status-proof

# CONTENT STAMPS
# A step is redone when the content of its inputs changes, not their dates.
# Its stamp hashes the stamp of the step before, its own files and its
# sections of the settings, and is rewritten only when that hash changes.
engine_section = awk '/^\# [A-Z][A-Z ]*$$/ { section = substr($$0, 3) } section ~ /^($(strip $(1)))$$/' $(ENGINE_CONFIG)

# $(call engine_stamp,STEP,STEP BEFORE,FILES,SECTIONS) with the sections
# apart by |; an empty name stands for the lines ahead of the first section.
define engine_stamp
$(ENGINE_MARKS)/$(1).sha: $(if $(2),$(ENGINE_MARKS)/$(2).sha) $(3) engine-inputs
	@mkdir -p $(ENGINE_MARKS)
	@{ $(if $(2),cat $(ENGINE_MARKS)/$(2).sha;) for file in $(3); do echo $$$$file; cat $$$$file; done; $(if $(4),$$(call engine_section,$(4));) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: engine-inputs
engine-inputs:

ENGINE_FLOW_DIR := flow/clu_engine
$(eval $(call engine_stamp,synth,,$(ENGINE_RTL) $(ENGINE_SDC) constraints/clu_engine/budgets.sdc tools/synth.tcl,))
$(eval $(call engine_stamp,floorplan,,$(ENGINE_NETLIST) $(ENGINE_SDC) constraints/clu_engine/budgets.sdc \
    $(addprefix $(ENGINE_FLOW_DIR)/,outline.tcl scan_swap.tcl tracks.tcl fastroute.tcl macros.tcl tapcell.tcl pdn.tcl), \
    |NETLIST AND CONSTRAINTS|MACROS AND CORNERS|FLOORPLAN))
$(eval $(call engine_stamp,place,floorplan,$(ENGINE_FLOW_DIR)/pins.tcl $(ENGINE_FLOW_DIR)/check_placed.tcl \
    $(wildcard flow/scan/*.tcl flow/scan/exclusions.txt),PLACEMENT|SCAN CHAINS))
$(eval $(call engine_stamp,cts,place,$(ENGINE_FLOW_DIR)/post_cts.tcl flow/spares/place_spares.tcl,SPARE CELLS|CLOCK TREE))
$(eval $(call engine_stamp,grt,cts,$(ENGINE_FLOW_DIR)/antennas.tcl,GLOBAL ROUTE))
$(eval $(call engine_stamp,route,grt,flow/fill/decaps.tcl,DETAILED ROUTE))
$(eval $(call engine_stamp,final,route,,FINISH))

# $(call engine_clear,PREFIXES) drops the results of a step and of all
# steps after it, so that what is left is current.
engine_clear = cd $(ENGINE_STAGES) && rm -f $(addsuffix *,$(1))

# $(call engine_timing,STAGE,SDC,WIRES,TREE) times a stage at both corners.
engine_timing = STAGE_DB=$(ENGINE_STAGES)/$(1).odb STAGE_SDC=$(2) STAGE_WIRES=$(3) STAGE_TREE=$(4) \
    STAGE_REPORT=$(ENGINE_REPORTS)/$(1)_slack \
    $(call layout_script,$(ENGINE_FLOW_DIR)/stage_timing.tcl,$(ENGINE_REPORTS)/$(1)_slack.log); \
    cat $(ENGINE_REPORTS)/$(1)_slack.txt

# SYNTHESIS
synth-engine: $(ENGINE_NETLIST)

$(ENGINE_NETLIST): $(ENGINE_MARKS)/synth.sha
	$(call synthesize,clu_engine,$(ENGINE_SYNTH),$(ENGINE_RTL),$(ENGINE_SDC))

# FLOORPLAN
floorplan-engine: $(ENGINE_MARKS)/floorplan.done

$(ENGINE_MARKS)/floorplan.done: $(ENGINE_MARKS)/floorplan.sha
	rm -rf $(ENGINE_BUILD)/results $(ENGINE_BUILD)/logs $(ENGINE_BUILD)/reports $(ENGINE_BUILD)/objects
	$(ENGINE_FLOW) synth
	$(ENGINE_FLOW) do-floorplan
	$(MAKE) --no-print-directory engine-defs STAGES="$(FLOORPLAN_STAGES)"
	touch $@

# PLACEMENT
# Every stage leaves a database and a DEF; the checks after global and
# detailed placement fail the run on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply. Timing is
# repaired once after detailed placement, with the flow's own step, and the
# clock tree starts from that repaired placement (3_place.odb).
place-engine: $(ENGINE_MARKS)/place.done

$(ENGINE_MARKS)/place.done: $(ENGINE_MARKS)/place.sha $(ENGINE_MARKS)/floorplan.done
	$(call engine_clear,3_ 4_ 5_ 6_)
	$(ENGINE_FLOW) $(addprefix do-,$(GLOBAL_STAGES))
	$(MAKE) --no-print-directory engine-defs STAGES="$(GLOBAL_STAGES)"
	$(MAKE) --no-print-directory engine-check STAGE=3_3_place_gp LEGAL=0
	$(ENGINE_FLOW) $(addprefix do-,$(DETAIL_STAGES)) do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory engine-check STAGE=3_place LEGAL=1
	$(ENGINE_FLOW) do-$(ENGINE_PLACED)
	cp $(ENGINE_STAGES)/$(ENGINE_PLACED).odb $(ENGINE_STAGES)/3_place.odb
	$(MAKE) --no-print-directory engine-defs STAGES="$(DETAIL_STAGES) $(ENGINE_PLACED) 3_place"
	$(MAKE) --no-print-directory engine-check STAGE=$(ENGINE_PLACED) LEGAL=1
	$(call engine_timing,$(ENGINE_PLACED),$(ENGINE_SDC),placement,0)
	cat $(ENGINE_REPORTS)/engine_outline.txt
	touch $@

# CLOCK TREE
cts-engine: $(ENGINE_MARKS)/cts.done

$(ENGINE_MARKS)/cts.done: $(ENGINE_MARKS)/cts.sha $(ENGINE_MARKS)/place.done
	$(call engine_clear,4_ 5_ 6_)
	$(ENGINE_FLOW) do-4_1_cts do-4_cts
	$(MAKE) --no-print-directory engine-defs STAGES="4_1_cts"
	python3 scripts/spare_table.py $(ENGINE_STAGES)/4_1_cts.def --level clu_engine --config $(ENGINE_CONFIG) --lef $(SPARE_SRAM_LEF)
	$(call engine_timing,4_1_cts,$(ENGINE_STAGES)/4_cts.sdc,placement,1)
	touch $@

# ROUTING
# Global routing is judged by its overflow, detailed routing by the router's
# own violations and the antenna check.
grt-engine: $(ENGINE_MARKS)/grt.done

$(ENGINE_MARKS)/grt.done: $(ENGINE_MARKS)/grt.sha $(ENGINE_MARKS)/cts.done
	$(call engine_clear,5_ 6_)
	$(ENGINE_FLOW) do-5_1_grt
	$(MAKE) --no-print-directory engine-defs STAGES="5_1_grt"
	$(call engine_timing,5_1_grt,$(ENGINE_STAGES)/5_1_grt.sdc,global_routing,1)
	grep -h "GRT-0096\|Total.*overflow\|^Total " $(ENGINE_LOGS)/5_1_grt.log | tail -4
	touch $@

route-engine: $(ENGINE_MARKS)/route.done

$(ENGINE_MARKS)/route.done: $(ENGINE_MARKS)/route.sha $(ENGINE_MARKS)/grt.done
	$(call engine_clear,5_2 5_3 5_route 6_)
	$(ENGINE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory engine-defs STAGES="5_2_route 5_3_fillcell"
	grep -h "violations\|ANT-" $(ENGINE_LOGS)/5_2_route.log | tail -4
	touch $@

# FINISH
# The final step writes the database, DEF, netlist and SPEF; the GDS merges
# the SRAMs' own layout.
final-engine: $(ENGINE_MARKS)/final.done

$(ENGINE_MARKS)/final.done: $(ENGINE_MARKS)/final.sha $(ENGINE_MARKS)/route.done
	$(call engine_clear,6_)
	$(ENGINE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call engine_timing,6_final,$(ENGINE_STAGES)/6_final.sdc,$(ENGINE_STAGES)/6_final.spef,1)
	ls -l $(ENGINE_STAGES)/6_final.def $(ENGINE_STAGES)/6_final.gds $(ENGINE_STAGES)/6_final.v $(ENGINE_STAGES)/6_final.spef
	touch $@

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
# the fast view keeps its own clock to output. Once the engine's sign-off run
# has extracted the final layout, each view is written from that run's
# parasitics of its corner (level-views). Before that, as in make ci, they
# come from the flow: the routed database with its own nominal extraction,
# or the placed one with estimated wires. The flow's SDC leaves out the ports'
# driving cell, which would otherwise be counted into every arc of the view.
ENGINE_VIEW_SPEF := build/signoff/clu_engine/parasitics/slow_1p08V_125C.spef

abstract-engine:
	cd $(ENGINE_STAGES) && if [ -f 6_final.odb ]; then \
	    cp 6_final.odb 6_9_abstract.odb && cp 6_final.spef 6_9_abstract.spef && \
	    grep -v '^set_driving_cell' 6_final.sdc > 6_9_abstract.sdc && echo 6_9_abstract > abstract_source.txt; \
	else \
	    cp $(ENGINE_PLACED).odb 3_9_abstract.odb && \
	    grep -v '^set_driving_cell' 3_place.sdc > 3_9_abstract.sdc && echo 3_9_abstract > abstract_source.txt; \
	fi
	if [ -f $(ENGINE_STAGES)/6_final.def ] && [ $(ENGINE_VIEW_SPEF) -nt $(ENGINE_STAGES)/6_final.def ]; then \
	    $(ENGINE_FLOW) do-generate_abstract CORNERS=slow ABSTRACT_SOURCE=$$(cat $(ENGINE_STAGES)/abstract_source.txt) && \
	    $(MAKE) --no-print-directory level-views VIEW_LEVEL=clu_engine VIEW_RESULTS=$(ENGINE_STAGES) && \
	    echo "views from the sign-off run's parasitics, $(dir $(ENGINE_VIEW_SPEF))" | tee $(ENGINE_STAGES)/abstract_views.txt; \
	else \
	    for corner in fast typ slow; do \
	        $(ENGINE_FLOW) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=$$(cat $(ENGINE_STAGES)/abstract_source.txt) || exit 1; \
	    done; \
	    echo "views from $$(cat $(ENGINE_STAGES)/abstract_source.txt), the flow's own parasitics: no sign-off run of this layout" \
	        | tee $(ENGINE_STAGES)/abstract_views.txt; \
	fi
	ls -l $(ENGINE_STAGES)/clu_engine.lef $(ENGINE_STAGES)/clu_engine_slow.lib $(ENGINE_STAGES)/clu_engine_typ.lib $(ENGINE_STAGES)/clu_engine_fast.lib

# TIMING VIEWS FROM SIGN-OFF PARASITICS
# One layout session a corner on the netlist that sign-off timed, with the
# parasitics it extracted for that corner and the level's view constraints,
# which carry the derates. The view is then widened by fixed guards, which
# the comparison with flat timing (check-views) shows to be enough. The top's
# hold checks get more: a view lumps each input's wire into the pin's
# capacitance, which slows the chip's driver. The top's inputs once ran up to
# 1.7 mm from their pins to the first gate, and the slow view read scan_in[13]
# 0.061 ns kinder than flat unguarded; each input's buffer now stands at its
# pin (flow/clu_top/port_buffers.tcl), and the guard stays. The engine's
# hold guard was 0.02 ns until revision C's layout, whose slow view read
# rec_ready's hold 0.0206 ns kinder than flat unguarded (2.7062 against
# 2.7056 ns guarded, check-views in the release-form run of 521979d); 0.03 ns
# covers it with 0.009 ns to spare.
VIEW_OUTPUT_GUARD_NS := 0.05
VIEW_CHECK_GUARD_NS := 0.02
VIEW_HOLD_GUARD_NS_clu_engine := 0.03
VIEW_HOLD_GUARD_NS_clu_top := 0.05

# $(call level_view,NAME,RESULTS,CORNER)
define level_view
	VIEW_OUT=$(2)/$(1)_$(call handoff_view,$(3))_unguarded.lib VIEW_TOP=$(1) VIEW_SDC=constraints/$(1)/view.sdc \
	VIEW_NETLIST=$(or $(VIEW_SIGNOFF),build/signoff/$(1))/layout/final.v VIEW_SPEF=$(or $(VIEW_SIGNOFF),build/signoff/$(1))/parasitics/$(3).spef \
	VIEW_LIBS="$(HANDOFF_LIBS_$(3)) $(if $(filter clu_top,$(1)),$(TOP_ENGINE_VIEWS)/clu_engine_$(call handoff_view,$(3)).lib)" \
	    $(call layout_script,scripts/timing_view.tcl,$(2)/$(1)_$(call handoff_view,$(3))_view.log)
	python3 scripts/view_guard.py $(2)/$(1)_$(call handoff_view,$(3))_unguarded.lib \
	    --late-ns $(VIEW_OUTPUT_GUARD_NS) --early-ns $(VIEW_OUTPUT_GUARD_NS) --check-ns $(VIEW_CHECK_GUARD_NS) \
	    --hold-ns $(VIEW_HOLD_GUARD_NS_$(1)) \
	    --out $(2)/$(1)_$(call handoff_view,$(3)).lib

endef

.PHONY: level-views
level-views:
	$(foreach corner,$(HANDOFF_CORNERS),$(call level_view,$(VIEW_LEVEL),$(VIEW_RESULTS),$(corner)))

# PLACED PATHS
# Worst functional paths of the placed engine at the slow corner.
paths-engine:
	$(call placed_paths,$(ENGINE_STAGES)/$(ENGINE_PLACED).odb,constraints/clu_engine/func.sdc,$(ENGINE_REPORTS)/$(ENGINE_PLACED)_func_paths)
	sed -n 1,12p $(ENGINE_REPORTS)/$(ENGINE_PLACED)_func_paths.txt

# POWER ON THE CLOCK TREE
# The workload's power of the engine's tree database, with register toggle
# rates from an earlier sign-off run (POWER_ACTIVITY, its activity file).
POWER_ACTIVITY ?= build/signoff/clu_engine_in_top/activity/activity.tcl
power-stage-engine:
	STAGE_DB=$(ENGINE_STAGES)/4_1_cts.odb STAGE_SDC=constraints/clu_engine/func.sdc STAGE_ACTIVITY=$(POWER_ACTIVITY) \
	STAGE_REPORT=$(ENGINE_REPORTS)/4_1_cts_power \
	$(call layout_script,scripts/stage_power.tcl,$(ENGINE_REPORTS)/4_1_cts_power.log)
	python3 scripts/power_table.py --instances $(ENGINE_REPORTS)/4_1_cts_power.tsv --title "Engine clock tree" --groups-only

# EQUIVALENCE
# The routed netlist, or until routing the placed one, against the RTL, scan
# held off.
equivalence-engine:
	if [ -f $(ENGINE_STAGES)/6_final.odb ]; then stage=6_final; else stage=$(ENGINE_PLACED); fi; \
	printf 'read_db %s\nwrite_verilog %s\n' $(ENGINE_STAGES)/$$stage.odb $(ENGINE_BUILD)/layout.v > $(ENGINE_BUILD)/write_verilog.tcl; \
	echo "equivalence of $$stage"
	$(call layout_script,$(ENGINE_BUILD)/write_verilog.tcl,$(ENGINE_BUILD)/write_verilog.log)
	$(call prove_equal,clu_engine,$(ENGINE_RTL),$(ENGINE_NETLIST),$(ENGINE_SYNTH)/hints,$(ENGINE_BUILD)/layout.v,build/eq/clu_engine)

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

# LAYOUT PICTURE
# About 600 pixels high, from the final DEF.
ENGINE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_CELL).lef
picture-engine: $(ENGINE_MARKS)/final.done
	QT_QPA_PLATFORM=offscreen DEF=$(ENGINE_STAGES)/6_final.def LEFS="$(ENGINE_LEFS)" IMAGE=$(CURDIR)/doc/engine_layout.png WIDTH=266 \
	    timeout 600 openroad -no_init -exit $(ENGINE_FLOW_DIR)/picture.tcl > $(ENGINE_BUILD)/picture.log 2>&1 || { tail $(ENGINE_BUILD)/picture.log; exit 1; }
	test -s doc/engine_layout.png

# SIGN-OFF
signoff-engine: $(ENGINE_MARKS)/final.done
	signoff run signoff/clu_engine.toml --out build/signoff/clu_engine -j 8

# HAND-OFF VIEWS
# GDS, LEF, one Liberty view a corner, netlist, SDC by mode, the sign-off
# run's SPEF a corner, scan definitions and pin order, for each level, the
# top's scan test protocol, and the documents that chip integration reads.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift capture bist
HANDOFF_DOCS := doc/integration.rst doc/interface.rst doc/plan.rst
HANDOFF_PIN_LAYER := $(shell sed -n 's/^export CLU_PIN_LAYER *?*= *//p' flow/clu_top/config.mk)
# A revision's sign-off runs stand in build/signoff/LEVEL$(HANDOFF_SUFFIX), and
# its scan chains in $(SCAN_BUILD).
HANDOFF_SUFFIX ?=
HANDOFF_TOP_REPORT = build/signoff/clu_top$(HANDOFF_SUFFIX)/report.json

# Every file that the hand-off writes for one level
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .lef \
    $(foreach corner,slow typ fast,_$(corner).lib) $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)) \
    _scan.def _scan_chains.tsv _scan_excluded.tsv _scan_chains.txt _pins.tsv _spares.tsv)

# The spare groups of a level, from its final DEF, held to the count and
# distance that its settings state
SPARE_SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM_CELL).lef

# Each level's GDS is its filled one, which its sign-off run judged.
HANDOFF_GDS_clu_engine = $(FILL_ENGINE_GDS)
HANDOFF_GDS_clu_top = $(FILL_TOP_GDS)

# The netlist is the one that sign-off timed, which keeps the antenna diodes
# and their pin load.
# $(call handoff_level,NAME,RESULTS,LEF,SUPPLY_LAYER,SETTINGS)
define handoff_level
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp $(HANDOFF_GDS_$(1)) $(HANDOFF)/$(1)/$(1).gds
	cp build/signoff/$(1)$(HANDOFF_SUFFIX)/layout/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(3) $(HANDOFF)/$(1)/$(1).lef
	python3 scripts/check_pin_access.py $(HANDOFF)/$(1)/$(1).lef --macro $(1) --supply-layer $(4)
	for corner in slow typ fast; do cp $(2)/$(1)_$$corner.lib $(HANDOFF)/$(1)/ || exit 1; done
	for corner in $(HANDOFF_CORNERS); do \
	    cp build/signoff/$(1)$(HANDOFF_SUFFIX)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_SDC_OUT)/$(1)/$$mode/$$corner.sdc $(HANDOFF)/$(1)/$(1)_$${mode}_$$corner.sdc || exit 1; \
	done; done
	cp $(SCAN_BUILD)/$(1)/chains.txt $(HANDOFF)/$(1)/$(1)_scan_chains.txt
	python3 scripts/scan_def.py $(SCAN_BUILD)/$(1)/chains.txt $(SCAN_BUILD)/$(1)/cells.tsv --exclusions flow/scan/exclusions.txt \
	    --def $(2)/6_final.def --out $(HANDOFF)/$(1)/$(1)
	python3 scripts/pin_order.py $(2)/6_final.def $(HANDOFF)/$(1)/$(1)_pins.tsv
	python3 scripts/spare_table.py $(2)/6_final.def --level $(1) --config $(5) --lef $(SPARE_SRAM_LEF) --lef $(TOP_ENGINE_LEF) \
	    --out $(HANDOFF)/$(1)/$(1)_spares.tsv
endef

# HAND-OFF CONSTRAINTS
# Each mode's SDC with its port budgets resolved on the final layout, in a
# session a mode and corner that reads the layout, parasitics and Liberty as
# sign-off does. The budget procedure's register differs between corners, so
# each mode gets one SDC a corner.
HANDOFF_SDC_OUT := build/handoff_sdc
HANDOFF_HELPER := /opt/signoff/sdc.tcl
HANDOFF_THREADS := 6
HANDOFF_LEVELS := clu_engine clu_top
HANDOFF_LIBS_slow_1p08V_125C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
HANDOFF_LIBS_typ_1p20V_25C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast_1p32V_m40C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib
HANDOFF_SDC_FILES = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_OUT)/$(level)/$(mode)/$(corner).sdc)))

# $(call handoff_part,LEVEL/MODE/CORNER,N) and the corner's view (slow, typ, fast)
handoff_part = $(word $(2),$(subst /, ,$(1)))
handoff_view = $(firstword $(subst _, ,$(1)))
handoff_role = $(patsubst typ,typical,$(call handoff_view,$(1)))

handoff-sdc:
	rm -rf $(HANDOFF_SDC_OUT)
	$(MAKE) --no-print-directory -j $(HANDOFF_THREADS) $(HANDOFF_SDC_FILES)

$(HANDOFF_SDC_OUT)/%.sdc:
	mkdir -p $(@D)
	HANDOFF_MODE_SDC=constraints/$(call handoff_part,$*,1)/$(call handoff_part,$*,2).sdc HANDOFF_MODE=$(call handoff_part,$*,2) \
	HANDOFF_CORNER=$(call handoff_part,$*,3) HANDOFF_ROLE=$(call handoff_role,$(call handoff_part,$*,3)) \
	HANDOFF_LIBS="$(HANDOFF_LIBS_$(call handoff_part,$*,3)) $(if $(filter clu_top,$(call handoff_part,$*,1)),$(TOP_ENGINE_VIEWS)/clu_engine_$(call handoff_view,$(call handoff_part,$*,3)).lib)" \
	HANDOFF_DB=build/signoff/$(call handoff_part,$*,1)$(HANDOFF_SUFFIX)/layout/final.odb \
	HANDOFF_SPEF=build/signoff/$(call handoff_part,$*,1)$(HANDOFF_SUFFIX)/parasitics/$(call handoff_part,$*,3).spef \
	HANDOFF_HELPER=$(HANDOFF_HELPER) HANDOFF_SDC=$@ \
	    openroad -no_splash -no_init -threads 1 -exit scripts/handoff_sdc.tcl > $(@:.sdc=.log) 2>&1 \
	    || { tail -5 $(@:.sdc=.log); exit 1; }

.PHONY: handoff handoff-views handoff-selftest handoff-sdc check-handoff-timing
handoff: abstract-engine abstract-top scan-chains
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory handoff-views

# Sign-off names its inputs by their paths from the project's root
from_root = $(patsubst $(CURDIR)/%,%,$(1))

# The engine's LEF is the windowed copy that the top was laid out and signed
# off with. The top's own abstract also covers its pins on every layer, so it
# gets the same windows.
handoff-views:
	$(call handoff_level,clu_engine,$(ENGINE_STAGES),$(TOP_ENGINE_LEF),TopMetal1,$(ENGINE_CONFIG))
	python3 scripts/engine_pin_windows.py --macro clu_top $(TOP_RESULTS)/clu_top.lef $(TOP_BUILD)/clu_top_windows.lef
	$(call handoff_level,clu_top,$(TOP_RESULTS),$(TOP_BUILD)/clu_top_windows.lef,TopMetal2,flow/clu_top/config.mk)
	python3 scripts/check_pin_order.py $(HANDOFF)/clu_top/clu_top_pins.tsv --spec doc/interface.rst --layer $(HANDOFF_PIN_LAYER)
	python3 scripts/write_stil.py $(SCAN_BUILD)/clu_top/chains.txt --block clu_engine=$(SCAN_BUILD)/clu_engine/chains.txt \
	    --def $(TOP_RESULTS)/6_final.def --out $(HANDOFF)/clu_top/clu_top.stil
	python3 scripts/check_stil.py $(HANDOFF)/clu_top/clu_top.stil $(HANDOFF)/clu_top/clu_top \
	    --block 'u_engine*=$(HANDOFF)/clu_engine/clu_engine' --expect 16
	python3 scripts/check_signed_views.py $(HANDOFF_TOP_REPORT) \
	    $(HANDOFF)/clu_engine/clu_engine.lef=build/clu_top/engine/clu_engine.lef \
	    $(foreach corner,slow typ fast,$(HANDOFF)/clu_engine/clu_engine_$(corner).lib=$(call from_root,$(ENGINE_STAGES))/clu_engine_$(corner).lib) \
	    $(HANDOFF)/clu_top/clu_top.gds=$(FILL_TOP_GDS)
	python3 scripts/check_signed_views.py build/signoff/clu_engine$(HANDOFF_SUFFIX)/report.json \
	    $(HANDOFF)/clu_engine/clu_engine.gds=$(FILL_ENGINE_GDS)
	rm -rf $(HANDOFF)/doc && mkdir -p $(HANDOFF)/doc && cp $(HANDOFF_DOCS) $(HANDOFF)/doc/
	python3 scripts/check_views.py clu_engine $(call handoff_files,clu_engine)
	python3 scripts/check_views.py clu_top $(call handoff_files,clu_top) $(HANDOFF)/clu_top/clu_top.stil \
	    $(addprefix $(HANDOFF)/doc/,$(notdir $(HANDOFF_DOCS)))
	$(MAKE) --no-print-directory check-handoff-timing
	$(MAKE) --no-print-directory check-strobe

# HAND-OFF TIMING
# Each mode of each level at the slow and fast corners, in a plain timing
# session that reads the hand-off views alone. Worst setup and hold must equal
# those of the level's sign-off run. A session that stops leaves no result.
HANDOFF_CHECK_OUT ?= build/handoff_timing
HANDOFF_CHECK_VIEWS ?= $(HANDOFF)
HANDOFF_CHECK_REPORTS ?= build/signoff
HANDOFF_CHECK_LEVELS ?= $(HANDOFF_LEVELS)
HANDOFF_CHECK_MODES ?= $(HANDOFF_MODES)
HANDOFF_CHECK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_CHECK_SESSIONS = $(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach mode,$(HANDOFF_CHECK_MODES), \
    $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_OUT)/$(level)/$(mode)/$(corner).txt)))

$(HANDOFF_CHECK_OUT)/%.txt:
	mkdir -p $(@D)
	HANDOFF_RESULT=$@ HANDOFF_TOP=$(call handoff_part,$*,1) \
	HANDOFF_LIBS="$(HANDOFF_LIBS_$(call handoff_part,$*,3)) $(if $(filter clu_top,$(call handoff_part,$*,1)),$(HANDOFF_CHECK_VIEWS)/clu_engine/clu_engine_$(call handoff_view,$(call handoff_part,$*,3)).lib)" \
	HANDOFF_NETLIST=$(HANDOFF_CHECK_VIEWS)/$(call handoff_part,$*,1)/$(call handoff_part,$*,1).v \
	HANDOFF_SPEF=$(HANDOFF_CHECK_VIEWS)/$(call handoff_part,$*,1)/$(call handoff_part,$*,1)_$(call handoff_part,$*,3).spef \
	HANDOFF_SDC=$(HANDOFF_CHECK_VIEWS)/$(call handoff_part,$*,1)/$(subst /,_,$*).sdc \
	    timeout 1800 sta -no_init -exit -threads 1 scripts/checks/handoff_timing.tcl > $(@:.txt=.log) 2>&1 || true

check-handoff-timing:
	rm -rf $(HANDOFF_CHECK_OUT) && mkdir -p $(HANDOFF_CHECK_OUT)
	$(MAKE) --no-print-directory -k -j $(HANDOFF_THREADS) $(HANDOFF_CHECK_SESSIONS) || true
	status=0; \
	for level in $(HANDOFF_CHECK_LEVELS); do \
	    python3 scripts/checks/handoff_timing.py $$level --report $(HANDOFF_CHECK_REPORTS)/$${level}$(HANDOFF_SUFFIX)/report.json \
	        --views $(HANDOFF_CHECK_VIEWS)/$$level --results $(HANDOFF_CHECK_OUT)/$$level \
	        --modes $(HANDOFF_CHECK_MODES) --corners $(HANDOFF_CHECK_CORNERS) --table $(HANDOFF_CHECK_OUT)/$$level.tsv || status=1; \
	done; \
	test $$status -eq 0

# SCAN PROTOCOL STROBES
# Each waveform table of the protocol against the worst paths to the outputs
# that the hand-off timing sessions of its mode reported: the strobe must
# stand STROBE_MARGIN_NS after every output is held valid and before any can
# change, at the slow and fast corners. tck is held still by the protocol.
STROBE_MARGIN_NS := 0.2
STROBE_STIL ?= $(HANDOFF)/clu_top/clu_top.stil
STROBE_REPORTS ?= $(HANDOFF_CHECK_OUT)/clu_top
.PHONY: check-strobe
check-strobe:
	python3 scripts/check_strobe.py $(STROBE_STIL) --mode shift=$(STROBE_REPORTS)/shift --mode capture=$(STROBE_REPORTS)/capture \
	    --corners $(HANDOFF_CHECK_CORNERS) --held-clock tck --margin-ns $(STROBE_MARGIN_NS) --table $(HANDOFF_CHECK_OUT)/clu_top_strobes.tsv

# The self-test's short reports: the paths to the small top's outputs, cut
# from the top's hand-off timing sessions of a full build.
STROBE_CASE_PORTS := hit0_ready cluster_data[0] cluster_valid scan_out[0] scan_out[1] tap_tdo
.PHONY: strobe-cases
strobe-cases:
	for mode in shift capture; do for corner in $(HANDOFF_CHECK_CORNERS); do for kind in max min; do \
	    mkdir -p $(HANDOFF_CASES)/strobe/$$mode && \
	    python3 scripts/path_excerpt.py $(HANDOFF_CHECK_OUT)/clu_top/$$mode/$$corner.txt.outputs_$$kind.rpt \
	        --ports $(STROBE_CASE_PORTS) --out $(HANDOFF_CASES)/strobe/$$mode/$$corner.txt.outputs_$$kind.rpt || exit 1; \
	done; done; done

# Each hand-off check must fail on its bad input
HANDOFF_CASES := tests/cases/handoff
HANDOFF_SELFTEST := build/handoff_selftest
handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	$(call must_fail,hand-off views,$(HANDOFF_SELFTEST)/views.log,empty.lef: empty, \
	    python3 scripts/check_views.py clu_engine $(HANDOFF_CASES)/empty.lef $(HANDOFF_CASES)/covered.lef)
	$(call must_fail,hand-off views missing,$(HANDOFF_SELFTEST)/views_missing.log,none.gds: missing, \
	    python3 scripts/check_views.py clu_engine $(HANDOFF_CASES)/covered.lef $(HANDOFF_SELFTEST)/none.gds)
	$(call must_fail,pin access,$(HANDOFF_SELFTEST)/access.log,hit_ready on Metal2 to the north edge, \
	    python3 scripts/check_pin_access.py $(HANDOFF_CASES)/covered.lef --macro clu_engine)
	$(call must_fail,supply pin access,$(HANDOFF_SELFTEST)/supply.log,VSS on TopMetal1: 1 of 1 shapes under, \
	    python3 scripts/check_pin_access.py $(HANDOFF_CASES)/supply_covered.lef --macro clu_engine --supply-layer TopMetal1)
	$(call must_fail,pin order,$(HANDOFF_SELFTEST)/order.log,north pin 76 is hit2_data\[6\], \
	    python3 scripts/check_pin_order.py $(HANDOFF_CASES)/pins_swapped.tsv --spec doc/interface.rst --layer $(HANDOFF_PIN_LAYER))
	$(call must_fail,signed views,$(HANDOFF_SELFTEST)/signed.log,differs from the, \
	    python3 scripts/check_signed_views.py $(HANDOFF_CASES)/report.json $(HANDOFF_CASES)/covered.lef=build/clu_top/engine/clu_engine.lef)
	$(call must_fail,spare table,$(HANDOFF_SELFTEST)/spares.log,2 spare groups in the DEF$(comma) 3 stated, \
	    python3 scripts/spare_table.py $(HANDOFF_CASES)/spares_short.def --level clu_engine --config $(HANDOFF_CASES)/spares.mk \
	    --out $(HANDOFF_SELFTEST)/spares.tsv)
	$(call must_fail,spare distance,$(HANDOFF_SELFTEST)/spares_far.log,lies 195.8 um from the nearest spare group, \
	    python3 scripts/spare_table.py $(HANDOFF_CASES)/spares_far.def --level clu_engine --config $(HANDOFF_CASES)/spares.mk)
	$(call must_fail,scan definitions,$(HANDOFF_SELFTEST)/scan.log,lists 3 bits against its length 4, \
	    python3 scripts/scan_def.py $(HANDOFF_CASES)/short.chains $(HANDOFF_CASES)/short.cells.tsv \
	    --exclusions flow/scan/exclusions.txt --out $(HANDOFF_SELFTEST)/short)
	for level in stil_engine stil_top; do \
	    python3 scripts/scan_def.py $(HANDOFF_CASES)/$$level.chains $(HANDOFF_CASES)/$$level.cells.tsv \
	        --exclusions flow/scan/exclusions.txt --out $(HANDOFF_SELFTEST)/$$level || exit 1; \
	done
	python3 scripts/write_stil.py $(HANDOFF_CASES)/stil_top.chains --block small_engine=$(HANDOFF_CASES)/stil_engine.chains \
	    --def $(HANDOFF_CASES)/stil_top.def --out $(HANDOFF_SELFTEST)/stil_top.stil
	python3 scripts/check_stil.py $(HANDOFF_SELFTEST)/stil_top.stil $(HANDOFF_SELFTEST)/stil_top \
	    --block 'u_engine*=$(HANDOFF_SELFTEST)/stil_engine' --expect 2
	$(call must_fail,scan protocol,$(HANDOFF_SELFTEST)/stil.log,chain0: cell 5 is u_engine0/u_labeler, \
	    python3 scripts/check_stil.py $(HANDOFF_CASES)/cells_swapped.stil $(HANDOFF_SELFTEST)/stil_top \
	    --block 'u_engine*=$(HANDOFF_SELFTEST)/stil_engine' --expect 2)
	$(MAKE) --no-print-directory check-strobe STROBE_STIL=$(HANDOFF_SELFTEST)/stil_top.stil \
	    STROBE_REPORTS=$(HANDOFF_CASES)/strobe HANDOFF_CHECK_OUT=$(HANDOFF_SELFTEST)
	$(call must_fail,scan protocol strobe,$(HANDOFF_SELFTEST)/strobe.log,capture slow_1p08V_125C: strobe at 3.25 ns lies 0.0683 ns after scan_out\[0\], \
	    $(MAKE) --no-print-directory check-strobe STROBE_STIL=$(HANDOFF_CASES)/strobe_early.stil \
	    STROBE_REPORTS=$(HANDOFF_CASES)/strobe HANDOFF_CHECK_OUT=$(HANDOFF_SELFTEST)/strobe_early)
	$(MAKE) --no-print-directory handoff-timing-selftest

# The hand-off timing check on a small engine of its own, whose views stand
# in a folder as the hand-off lays them out: one SDC sources a missing file,
# one sources the budget procedure where it is installed, and one report's
# figure lies 0.1 ns from what its SDC gives.
HANDOFF_TIMING_CASES := $(HANDOFF_CASES)/timing
HANDOFF_TIMING_SELFTEST := $(HANDOFF_SELFTEST)/timing

# $(call handoff_timing_case,NAME,SLOW SDC,REPORT) lays out one case
handoff_timing_case = rm -rf $(HANDOFF_TIMING_SELFTEST)/$(1) && \
    mkdir -p $(HANDOFF_TIMING_SELFTEST)/$(1)/views/clu_engine $(HANDOFF_TIMING_SELFTEST)/$(1)/reports/clu_engine && \
    cp $(HANDOFF_TIMING_CASES)/clu_engine.v $(HANDOFF_TIMING_SELFTEST)/$(1)/views/clu_engine/ && \
    cp $(HANDOFF_TIMING_CASES)/$(3) $(HANDOFF_TIMING_SELFTEST)/$(1)/reports/clu_engine/report.json && \
    for corner in $(HANDOFF_CHECK_CORNERS); do \
        cp $(HANDOFF_TIMING_CASES)/clu_engine.spef $(HANDOFF_TIMING_SELFTEST)/$(1)/views/clu_engine/clu_engine_$$corner.spef; \
        cp $(HANDOFF_TIMING_CASES)/budgets.sdc $(HANDOFF_TIMING_SELFTEST)/$(1)/views/clu_engine/clu_engine_func_$$corner.sdc; \
    done && \
    cp $(HANDOFF_TIMING_CASES)/$(2) $(HANDOFF_TIMING_SELFTEST)/$(1)/views/clu_engine/clu_engine_func_slow_1p08V_125C.sdc
handoff_timing_run = $(MAKE) --no-print-directory check-handoff-timing HANDOFF_CHECK_OUT=$(HANDOFF_TIMING_SELFTEST)/$(1)/out \
    HANDOFF_CHECK_VIEWS=$(HANDOFF_TIMING_SELFTEST)/$(1)/views HANDOFF_CHECK_REPORTS=$(HANDOFF_TIMING_SELFTEST)/$(1)/reports \
    HANDOFF_CHECK_LEVELS=clu_engine HANDOFF_CHECK_MODES=func

.PHONY: handoff-timing-selftest
handoff-timing-selftest:
	mkdir -p $(HANDOFF_TIMING_SELFTEST)
	$(call handoff_timing_case,missing,sources_missing.sdc,report.json)
	$(call must_fail,hand-off timing on a missing source,$(HANDOFF_TIMING_SELFTEST)/missing.log, \
	    func slow_1p08V_125C: the timing session stopped.*no_signoff/sdc.tcl,$(call handoff_timing_run,missing))
	grep -q "^PASS  clu_engine func fast_1p32V_m40C hold" $(HANDOFF_TIMING_SELFTEST)/missing.log
	$(call handoff_timing_case,installed,sources_installed.sdc,report.json)
	$(call must_fail,hand-off timing on the installed procedure,$(HANDOFF_TIMING_SELFTEST)/installed.log, \
	    sources a file: source /opt/signoff/sdc.tcl,$(call handoff_timing_run,installed))
	$(call handoff_timing_case,apart,budgets.sdc,report_apart.json)
	$(call must_fail,hand-off timing against other figures,$(HANDOFF_TIMING_SELFTEST)/apart.log, \
	    clu_engine func slow_1p08V_125C setup: .*differs by -0.100000 ns,$(call handoff_timing_run,apart))
	test "$$(grep -c '^FAIL' $(HANDOFF_TIMING_SELFTEST)/apart.log)" -eq 1

clean-engine:
	rm -rf $(ENGINE_BUILD) $(ENGINE_SYNTH) build/eq/clu_engine
