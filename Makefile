.DEFAULT_GOAL := ci
SHELL := /bin/bash

include tools/tools.mk
include model/cases.mk
-include flow/clu_top/top.mk
-include flow/scan/scan.mk
-include scripts/checks/checks.mk
-include scripts/checks/kit_sram.mk
-include scripts/checks/bench_faults.mk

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
$(eval $(call engine_stamp,route,grt,,DETAILED ROUTE))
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
# the fast view keeps its own clock to output. They come from the routed
# database with its extracted parasitics, or, until the engine is routed, from
# the placed one with estimated wires. The views' SDC leaves out the ports'
# driving cell, which would otherwise be counted into every arc of the view.
abstract-engine:
	cd $(ENGINE_STAGES) && if [ -f 6_final.odb ]; then \
	    cp 6_final.odb 6_9_abstract.odb && cp 6_final.spef 6_9_abstract.spef && \
	    grep -v '^set_driving_cell' 6_final.sdc > 6_9_abstract.sdc && echo 6_9_abstract > abstract_source.txt; \
	else \
	    cp $(ENGINE_PLACED).odb 3_9_abstract.odb && \
	    grep -v '^set_driving_cell' 3_place.sdc > 3_9_abstract.sdc && echo 3_9_abstract > abstract_source.txt; \
	fi
	for corner in fast typ slow; do \
	    $(ENGINE_FLOW) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=$$(cat $(ENGINE_STAGES)/abstract_source.txt) || exit 1; \
	done
	@echo "views from $$(cat $(ENGINE_STAGES)/abstract_source.txt)"
	ls -l $(ENGINE_STAGES)/clu_engine.lef $(ENGINE_STAGES)/clu_engine_slow.lib $(ENGINE_STAGES)/clu_engine_typ.lib $(ENGINE_STAGES)/clu_engine_fast.lib

# PLACED PATHS
# Worst functional paths of the placed engine at the slow corner.
paths-engine:
	$(call placed_paths,$(ENGINE_STAGES)/$(ENGINE_PLACED).odb,constraints/clu_engine/func.sdc,$(ENGINE_REPORTS)/$(ENGINE_PLACED)_func_paths)
	sed -n 1,12p $(ENGINE_REPORTS)/$(ENGINE_PLACED)_func_paths.txt

# EQUIVALENCE
# The routed netlist, or until routing the placed one, against the RTL, scan
# held off.
equivalence-engine:
	if [ -f $(ENGINE_STAGES)/6_final.odb ]; then stage=6_final; else stage=$(ENGINE_PLACED); fi; \
	printf 'read_db %s\nwrite_verilog %s\n' $(ENGINE_STAGES)/$$stage.odb $(ENGINE_BUILD)/layout.v > $(ENGINE_BUILD)/write_verilog.tcl; \
	echo "equivalence of $$stage"
	$(call layout_script,$(ENGINE_BUILD)/write_verilog.tcl,$(ENGINE_BUILD)/write_verilog.log)
	$(call prove_equal,clu_engine,$(ENGINE_RTL),$(ENGINE_BUILD)/layout.v,$(ENGINE_SYNTH)/stages,build/eq/clu_engine)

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
# run's SPEF a corner, scan definitions and pin order, for each level, and
# the documents that chip integration reads.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift capture bist
HANDOFF_DOCS := doc/integration.rst doc/interface.rst doc/plan.rst
HANDOFF_PIN_LAYER := $(shell sed -n 's/^export CLU_PIN_LAYER *?*= *//p' flow/clu_top/config.mk)
HANDOFF_TOP_REPORT := build/signoff/clu_top/report.json

# Every file that the hand-off writes for one level
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .lef \
    $(foreach corner,slow typ fast,_$(corner).lib) $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _scan.def _scan_chains.tsv _scan_excluded.tsv _scan_chains.txt _pins.tsv \
    _spares.tsv)

# The spare groups of a level, from its final DEF, held to the count and
# distance that its settings state
SPARE_SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM_CELL).lef

# $(call handoff_level,NAME,RESULTS,LEF,SETTINGS)
# The mode SDCs source their level's budgets by a path inside the repository,
# so the hand-off copy takes that file in at the source line.
define handoff_level
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(3) $(HANDOFF)/$(1)/$(1).lef
	python3 scripts/check_pin_access.py $(HANDOFF)/$(1)/$(1).lef --macro $(1)
	for corner in slow typ fast; do cp $(2)/$(1)_$$corner.lib $(HANDOFF)/$(1)/ || exit 1; done
	for corner in $(HANDOFF_CORNERS); do \
	    cp build/signoff/$(1)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	    awk '$$1 == "source" && $$2 ~ /^constraints\// { while ((getline line < $$2) > 0) print line; next } { print }' \
	        constraints/$(1)/$$mode.sdc > $(HANDOFF)/$(1)/$(1)_$$mode.sdc || exit 1; \
	done
	cp build/scan/$(1)/chains.txt $(HANDOFF)/$(1)/$(1)_scan_chains.txt
	python3 scripts/scan_def.py build/scan/$(1)/chains.txt build/scan/$(1)/cells.tsv --exclusions flow/scan/exclusions.txt \
	    --def $(2)/6_final.def --out $(HANDOFF)/$(1)/$(1)
	python3 scripts/pin_order.py $(2)/6_final.def $(HANDOFF)/$(1)/$(1)_pins.tsv
	python3 scripts/spare_table.py $(2)/6_final.def --level $(1) --config $(4) --lef $(SPARE_SRAM_LEF) --lef $(TOP_ENGINE_LEF) \
	    --out $(HANDOFF)/$(1)/$(1)_spares.tsv
endef

.PHONY: handoff handoff-views handoff-selftest
handoff: abstract-engine abstract-top scan-chains
	$(MAKE) --no-print-directory handoff-views

# The engine's LEF is the windowed copy that the top was laid out and signed
# off with. The top's own abstract also covers its pins on every layer, so it
# gets the same windows.
handoff-views:
	$(call handoff_level,clu_engine,$(ENGINE_STAGES),$(TOP_ENGINE_LEF),$(ENGINE_CONFIG))
	python3 scripts/engine_pin_windows.py --macro clu_top $(TOP_RESULTS)/clu_top.lef $(TOP_BUILD)/clu_top_windows.lef
	$(call handoff_level,clu_top,$(TOP_RESULTS),$(TOP_BUILD)/clu_top_windows.lef,flow/clu_top/config.mk)
	python3 scripts/check_pin_order.py $(HANDOFF)/clu_top/clu_top_pins.tsv --spec doc/interface.rst --layer $(HANDOFF_PIN_LAYER)
	python3 scripts/check_signed_views.py $(HANDOFF_TOP_REPORT) \
	    $(HANDOFF)/clu_engine/clu_engine.lef=build/clu_top/engine/clu_engine.lef \
	    $(HANDOFF)/clu_engine/clu_engine.gds=build/clu_engine/results/ihp-sg13g2/clu_engine/base/6_final.gds \
	    $(foreach corner,slow typ fast,$(HANDOFF)/clu_engine/clu_engine_$(corner).lib=build/clu_engine/results/ihp-sg13g2/clu_engine/base/clu_engine_$(corner).lib) \
	    $(HANDOFF)/clu_top/clu_top.gds=build/clu_top/flow/results/ihp-sg13g2/clu_top/base/6_final.gds
	rm -rf $(HANDOFF)/doc && mkdir -p $(HANDOFF)/doc && cp $(HANDOFF_DOCS) $(HANDOFF)/doc/
	python3 scripts/check_views.py clu_engine $(call handoff_files,clu_engine)
	python3 scripts/check_views.py clu_top $(call handoff_files,clu_top) $(addprefix $(HANDOFF)/doc/,$(notdir $(HANDOFF_DOCS)))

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
	$(call must_fail,pin order,$(HANDOFF_SELFTEST)/order.log,north pin 76 is hit2_data\[6\], \
	    python3 scripts/check_pin_order.py $(HANDOFF_CASES)/pins_swapped.tsv --spec doc/interface.rst --layer $(HANDOFF_PIN_LAYER))
	$(call must_fail,signed views,$(HANDOFF_SELFTEST)/signed.log,differs from the, \
	    python3 scripts/check_signed_views.py $(HANDOFF_CASES)/report.json $(HANDOFF_CASES)/covered.lef=build/clu_top/engine/clu_engine.lef)
	$(call must_fail,spare table,$(HANDOFF_SELFTEST)/spares.log,2 spare groups in the DEF$(comma) 3 stated, \
	    python3 scripts/spare_table.py $(HANDOFF_CASES)/spares_short.def --level clu_engine --config $(HANDOFF_CASES)/spares.mk \
	    --out $(HANDOFF_SELFTEST)/spares.tsv)
	$(call must_fail,spare distance,$(HANDOFF_SELFTEST)/spares_far.log,lies 200.0 um from the nearest spare group, \
	    python3 scripts/spare_table.py $(HANDOFF_CASES)/spares_far.def --level clu_engine --config $(HANDOFF_CASES)/spares.mk)
	$(call must_fail,scan definitions,$(HANDOFF_SELFTEST)/scan.log,lists 3 bits against its length 4, \
	    python3 scripts/scan_def.py $(HANDOFF_CASES)/short.chains $(HANDOFF_CASES)/short.cells.tsv \
	    --exclusions flow/scan/exclusions.txt --out $(HANDOFF_SELFTEST)/short)

clean-engine:
	rm -rf $(ENGINE_BUILD) $(ENGINE_SYNTH) build/eq/clu_engine
