# REVISION B
# Revision B is made in metal alone on revision A's routed databases. The
# frozen RTL and flow stay as they are; revision_b.patch holds the RTL, model
# and testbench changes, which are applied to a copy in the build folder.
REVB := revb
REVB_PATCH := eco/revision_b.patch
REVB_SOURCE := build/eco/$(REVB)
REVB_VERSION := 2
# The global route of the changed nets keeps to Metal3 and below; the
# detailed route may still climb one layer where Metal2 is full.
REVB_TOP_LAYER := Metal3

REVB_ENGINE_RESULTS := build/clu_engine/results/ihp-sg13g2/clu_engine/$(REVB)
REVB_ENGINE_REPORTS := build/clu_engine/reports/ihp-sg13g2/clu_engine/$(REVB)
REVB_ENGINE_LOGS := build/clu_engine/logs/ihp-sg13g2/clu_engine/$(REVB)
REVB_TOP_RESULTS := build/clu_top/flow/results/ihp-sg13g2/clu_top/$(REVB)
REVB_ENGINE_FLOW = $(ENGINE_FLOW) FLOW_VARIANT=$(REVB) \
    -o $(ENGINE_BUILD)/results/ihp-sg13g2/clu_engine/$(REVB)/1_2_yosys.v \
    -o $(ENGINE_BUILD)/results/ihp-sg13g2/clu_engine/$(REVB)/1_2_yosys.sdc
REVB_SIGNOFF_ENGINE := build/signoff/clu_engine_$(REVB)
REVB_SIGNOFF_TOP := build/signoff/clu_top_$(REVB)
REVB_CHECKS := build/checks_$(REVB)

.PHONY: revb-source revb-synth revb-engine revb-engine-lef revb-engine-views revb-top revb-top-views
.PHONY: revb-metal-change revb-function revb-signoff revb-checks

# PATCHED COPY
# The copy holds the RTL, testbench and model with the patch applied, the
# cases that the patched model writes, and design descriptions that point
# into the copy.
revb-source:
	rm -rf $(REVB_SOURCE) && mkdir -p $(REVB_SOURCE)
	cp -r rtl tb model designs design.json $(REVB_SOURCE)/
	patch -s -p1 -d $(REVB_SOURCE) < $(REVB_PATCH)
	python3 $(REVB_SOURCE)/model/make_cases.py --out $(REVB_SOURCE)/tests/cases > $(REVB_SOURCE)/cases.log
	python3 scripts/eco_design.py design.json $(REVB_SOURCE) --out $(REVB_SOURCE)/design.json
	python3 scripts/eco_design.py designs/clu_engine.json $(REVB_SOURCE) --out $(REVB_SOURCE)/designs/clu_engine.json
	diff -rq rtl $(REVB_SOURCE)/rtl || true

# The patched RTL is synthesized as the frozen one was, the top against
# revision A's engine views as before, so that sign-off's equivalence check
# has revision B's netlists to compare the change with.
REVB_PACKAGES = $(wildcard $(REVB_SOURCE)/rtl/*/*_pkg.sv)
REVB_ENGINE_RTL = $(REVB_PACKAGES) $(filter-out $(REVB_PACKAGES),$(wildcard $(REVB_SOURCE)/rtl/common/*.sv) $(wildcard $(REVB_SOURCE)/rtl/engine/*.sv))
REVB_TOP_RTL = $(REVB_PACKAGES) $(filter-out $(REVB_PACKAGES),$(wildcard $(REVB_SOURCE)/rtl/common/*.sv) \
    $(wildcard $(REVB_SOURCE)/rtl/engine/*.sv) $(wildcard $(REVB_SOURCE)/rtl/top/*.sv))

revb-synth:
	$(call synthesize,clu_engine,build/eco/synth_$(REVB)/clu_engine,$(REVB_ENGINE_RTL),$(ENGINE_SDC))
	$(call synthesize_top,build/eco/synth_$(REVB)/clu_top,$(REVB_TOP_RTL),$(CLU_TOP_SDC),$(CLU_ENGINE_SLOW_LIB),$(CLU_ENGINE_LEF))

# FUNCTION OF REVISION B
# Lock, design, bench, coverage and mutants of the patched copy.
revb-function: revb-source
	signoff run signoff/clu_top_$(REVB).toml --only lock,design,bench,coverage,mutants --out build/signoff/clu_top_$(REVB).function -j $(FUNCTION_CORES)
	signoff run signoff/clu_engine_$(REVB).toml --only lock,design,bench --out build/signoff/clu_engine_$(REVB).function -j $(FUNCTION_CORES)

# ENGINE CHANGE
# The change runs on revision A's final database into a flow variant of its
# own, whose report and GDS stages are the flow's. The base stays as it is.
revb-engine: $(ENGINE_MARKS)/final.done
	rm -rf $(REVB_ENGINE_RESULTS) $(REVB_ENGINE_REPORTS) $(REVB_ENGINE_LOGS)
	mkdir -p $(REVB_ENGINE_RESULTS) $(REVB_ENGINE_REPORTS) $(REVB_ENGINE_LOGS)
	ECO_BASE=$(ENGINE_STAGES) ECO_RESULTS=$(REVB_ENGINE_RESULTS) ECO_REPORTS=$(REVB_ENGINE_REPORTS) \
	MIN_ROUTING_LAYER=$(call engine_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call engine_setting,MAX_ROUTING_LAYER) ECO_TOP_LAYER=$(REVB_TOP_LAYER) \
	    $(call layout_script,$(ENGINE_FLOW_DIR)/eco_charge_min.tcl,$(REVB_ENGINE_LOGS)/6_0_eco.log)
	cat $(REVB_ENGINE_REPORTS)/eco_plan.txt
	grep -h "Number of violations\|ANT-0002" $(REVB_ENGINE_LOGS)/6_0_eco.log | tail -2
	cp $(ENGINE_STAGES)/6_1_fill.sdc $(ENGINE_STAGES)/6_final.sdc $(REVB_ENGINE_RESULTS)/
	$(REVB_ENGINE_FLOW) do-6_report do-gds
	ls -l $(REVB_ENGINE_RESULTS)/6_final.odb $(REVB_ENGINE_RESULTS)/6_final.def $(REVB_ENGINE_RESULTS)/6_final.v \
	    $(REVB_ENGINE_RESULTS)/6_final.spef $(REVB_ENGINE_RESULTS)/6_final.gds

# The change must leave the engine's abstract as it was, so that the top
# needs no new layout for it.
revb-engine-lef:
	cd $(REVB_ENGINE_RESULTS) && cp 6_final.odb 6_9_abstract.odb && cp 6_final.spef 6_9_abstract.spef && \
	    grep -v '^set_driving_cell' 6_final.sdc > 6_9_abstract.sdc
	$(REVB_ENGINE_FLOW) do-generate_abstract CORNERS=slow ABSTRACT_SOURCE=6_9_abstract
	cmp $(ENGINE_STAGES)/clu_engine.lef $(REVB_ENGINE_RESULTS)/clu_engine.lef
	echo "revision B's engine LEF equals revision A's"

# Timing views from the parasitics of revision B's own sign-off run
revb-engine-views: revb-engine-lef
	$(MAKE) --no-print-directory level-views VIEW_LEVEL=clu_engine VIEW_RESULTS=$(REVB_ENGINE_RESULTS) VIEW_SIGNOFF=$(REVB_SIGNOFF_ENGINE)
	ls -l $(REVB_ENGINE_RESULTS)/clu_engine_slow.lib $(REVB_ENGINE_RESULTS)/clu_engine_typ.lib $(REVB_ENGINE_RESULTS)/clu_engine_fast.lib

# TOP CHANGE
# The IDCODE version moves to 2 by the tie-cell swap on revision A's top,
# whose report and GDS stages then read revision B's engine views and GDS.
revb-top:
	$(MAKE) --no-print-directory eco-version ECO_VARIANT=$(REVB) ECO_VERSION=$(REVB_VERSION) \
	    TOP_ENGINE_VIEWS=$(CURDIR)/$(REVB_ENGINE_RESULTS)

revb-top-views:
	$(MAKE) --no-print-directory abstract-top FLOW_VARIANT=$(REVB) TOP_RESULTS=$(CURDIR)/$(REVB_TOP_RESULTS) \
	    TOP_ENGINE_VIEWS=$(CURDIR)/$(REVB_ENGINE_RESULTS) TOP_VIEW_SPEF=$(CURDIR)/$(REVB_SIGNOFF_TOP)/parasitics/slow_1p08V_125C.spef \
	    VIEW_SIGNOFF=$(REVB_SIGNOFF_TOP)

# METAL ALONE
# Each level's GDS of revision B against revision A's, the top's with the
# engines in it, and the DEF's components and ports.
revb-metal-change:
	mkdir -p $(REVB_CHECKS)
	status=0; \
	$(CHECK_METAL_CHANGE) $(ENGINE_STAGES)/6_final.gds $(REVB_ENGINE_RESULTS)/6_final.gds \
	    --def $(ENGINE_STAGES)/6_final.def $(REVB_ENGINE_RESULTS)/6_final.def > $(REVB_CHECKS)/metal_change_engine.txt 2>&1 || status=1; \
	cat $(REVB_CHECKS)/metal_change_engine.txt; \
	$(CHECK_METAL_CHANGE) $(TOP_RESULTS)/6_final.gds $(REVB_TOP_RESULTS)/6_final.gds \
	    --def $(TOP_RESULTS)/6_final.def $(REVB_TOP_RESULTS)/6_final.def > $(REVB_CHECKS)/metal_change_top.txt 2>&1 || status=1; \
	cat $(REVB_CHECKS)/metal_change_top.txt; \
	$(call check_verdict,revb-metal-change,$$status)

# SIGN-OFF OF REVISION B
# Each level's own configuration; the engine's views are written from its
# run's parasitics before the top changes, as for revision A.
revb-signoff-engine:
	$(call signoff_level,signoff/clu_engine_$(REVB).toml)

revb-signoff-top:
	$(call signoff_level,signoff/clu_top_$(REVB).toml)

# Every own check of revision A, on revision B's layouts, sign-off runs and
# patched copy, in a folder of its own. The floorplan checks read the placed
# layouts, which the change leaves as they were. The antenna decks run on the
# top's GDS beside them, since they take about 18 minutes on one core each.
REVB_CHECK_SETTINGS = CHECKS_BUILD=$(REVB_CHECKS) CHECK_TB=$(REVB_SOURCE)/tb CHECK_RTL="$(REVB_TOP_RTL)" \
    CHECK_ENGINE_RESULTS=$(REVB_ENGINE_RESULTS) CHECK_TOP_RESULTS=$(REVB_TOP_RESULTS) \
    ENGINE_REPORT=$(REVB_SIGNOFF_ENGINE)/report.json TOP_REPORT=$(REVB_SIGNOFF_TOP)/report.json \
    FLAT_ENGINE_NETLIST=$(REVB_SIGNOFF_ENGINE)/layout/final.v FLAT_TOP_NETLIST=$(REVB_SIGNOFF_TOP)/layout/final.v \
    FLAT_ENGINE_PARASITICS=$(REVB_SIGNOFF_ENGINE)/parasitics FLAT_TOP_PARASITICS=$(REVB_SIGNOFF_TOP)/parasitics \
    SCAN_BUILD=build/scan_$(REVB) SCAN_ENGINE_RESULTS=$(REVB_ENGINE_RESULTS) SCAN_TOP_RESULTS=$(REVB_TOP_RESULTS)

# The IDCODE read through the TAP of revision B's final netlists
REVB_IDCODE_SETTINGS = ECO_VARIANT=$(REVB) ECO_VERSION=$(REVB_VERSION) CHECK_TB=$(REVB_SOURCE)/tb \
    CHECK_ENGINE_NETLIST=$(REVB_ENGINE_RESULTS)/6_final.v ECO_IDCODE_OUT=$(REVB_CHECKS)/idcode

revb-checks:
	mkdir -p $(REVB_CHECKS) && rm -f $(REVB_CHECKS)/failed.txt
	$(MAKE) --no-print-directory check-antenna-strict ANTENNA_GDS=$(REVB_TOP_RESULTS)/6_final.gds ANTENNA_OUT=$(REVB_CHECKS)/antenna \
	    > $(REVB_CHECKS)/antenna.log 2>&1 & antenna_job=$$!; \
	$(MAKE) --no-print-directory signoff-checks $(REVB_CHECK_SETTINGS) || echo signoff-checks >> $(REVB_CHECKS)/failed.txt; \
	wait $$antenna_job || echo check-antenna-strict >> $(REVB_CHECKS)/failed.txt; \
	tail -22 $(REVB_CHECKS)/antenna.log
	$(MAKE) --no-print-directory revb-metal-change || echo revb-metal-change >> $(REVB_CHECKS)/failed.txt
	$(MAKE) --no-print-directory check-eco-idcode $(REVB_IDCODE_SETTINGS) || echo check-eco-idcode >> $(REVB_CHECKS)/failed.txt
	if [ -s $(REVB_CHECKS)/failed.txt ]; then echo "revb-checks: failed in $$(paste -sd' ' $(REVB_CHECKS)/failed.txt)"; exit 1; fi
	echo "revb-checks: every check passed on revision B"

# The whole change from revision A's signed-off databases: the patched copy
# and its netlists, the engine's change, sign-off and views, the top's change
# and sign-off, its views, and the own checks.
revb-signoff:
	$(MAKE) --no-print-directory revb-source
	$(MAKE) --no-print-directory revb-engine
	$(MAKE) --no-print-directory revb-engine-lef
	$(MAKE) --no-print-directory revb-synth
	$(MAKE) --no-print-directory revb-signoff-engine
	$(MAKE) --no-print-directory revb-engine-views
	$(MAKE) --no-print-directory revb-top
	$(MAKE) --no-print-directory revb-signoff-top
	$(MAKE) --no-print-directory revb-top-views
	$(MAKE) --no-print-directory revb-checks

# HAND-OFF OF REVISION B
# The views of both levels as for revision A, from revision B's layouts and
# sign-off runs, into a folder of their own, with the change's own records:
# the change script's report, the nets whose pins or wires differ from
# revision A's, and the spare table, which marks the cells in use.
REVB_HANDOFF := build/handoff/$(REVB)
REVB_HANDOFF_SETTINGS = HANDOFF=$(REVB_HANDOFF) HANDOFF_SDC_OUT=build/handoff_sdc_$(REVB) HANDOFF_CHECK_OUT=build/handoff_timing_$(REVB) \
    HANDOFF_SUFFIX=_$(REVB) ENGINE_STAGES=$(CURDIR)/$(REVB_ENGINE_RESULTS) TOP_RESULTS=$(CURDIR)/$(REVB_TOP_RESULTS) \
    TOP_ENGINE_VIEWS=$(CURDIR)/$(REVB_ENGINE_RESULTS) SCAN_BUILD=build/scan_$(REVB)

.PHONY: revb-handoff
revb-handoff:
	$(MAKE) --no-print-directory scan-chains SCAN_BUILD=build/scan_$(REVB) \
	    SCAN_ENGINE_RESULTS=$(REVB_ENGINE_RESULTS) SCAN_TOP_RESULTS=$(REVB_TOP_RESULTS)
	$(MAKE) --no-print-directory handoff-sdc $(REVB_HANDOFF_SETTINGS)
	$(MAKE) --no-print-directory handoff-views $(REVB_HANDOFF_SETTINGS)
	$(MAKE) --no-print-directory revb-metal-change
	mkdir -p $(REVB_HANDOFF)/eco
	cp $(REVB_ENGINE_REPORTS)/eco_plan.txt $(REVB_HANDOFF)/eco/clu_engine_change.txt
	grep -E "^(version bit|nets rerouted|cells unchanged)" $(TOP_BUILD)/flow/logs/ihp-sg13g2/clu_top/$(REVB)/6_0_eco_version.log \
	    > $(REVB_HANDOFF)/eco/clu_top_change.txt
	cp $(REVB_CHECKS)/metal_change_engine.txt $(REVB_HANDOFF)/eco/clu_engine_metal_change.txt
	cp $(REVB_CHECKS)/metal_change_top.txt $(REVB_HANDOFF)/eco/clu_top_metal_change.txt
	python3 scripts/net_wires.py $(ENGINE_STAGES)/6_final.def $(REVB_ENGINE_RESULTS)/6_final.def \
	    $$(sed -n 's/^nets rerouted: [0-9]* (\(.*\))$$/\1/p' $(REVB_ENGINE_REPORTS)/eco_plan.txt | sed 's/, / /g; s/\\//g') \
	    > $(REVB_HANDOFF)/eco/clu_engine_nets.tsv
	python3 scripts/net_wires.py $(TOP_RESULTS)/6_final.def $(REVB_TOP_RESULTS)/6_final.def \
	    $$(sed -n 's/^nets rerouted: [0-9]* (\(.*\))$$/\1/p' $(REVB_HANDOFF)/eco/clu_top_change.txt | sed 's/, / /g; s/\\//g') \
	    > $(REVB_HANDOFF)/eco/clu_top_nets.tsv
	tail -q -n 1 $(REVB_HANDOFF)/eco/clu_engine_nets.tsv $(REVB_HANDOFF)/eco/clu_top_nets.tsv
	awk -F'\t' '$$7 == "used"' $(REVB_HANDOFF)/clu_engine/clu_engine_spares.tsv $(REVB_HANDOFF)/clu_top/clu_top_spares.tsv

# PATHS OF THE CHANGE
# The worst setup and hold slack through the engine's changed pins, on the
# hand-off views of each revision, in func at the slow and fast corners. The
# pins are the loads that the change script moved; in revision A they read
# the registers directly.
REVB_PATHS_OUT := $(REVB_CHECKS)/paths
REVB_PATHS_PINS = $(shell sed -n 's/^spare [^ ]*: [^ ]* into //p' $(REVB_ENGINE_REPORTS)/eco_plan.txt)

# $(call revb_path_session,NAME,VIEWS,CORNER) times one revision at one corner
define revb_path_session
	PATHS_LIBS="$(HANDOFF_LIBS_$(3))" PATHS_NETLIST=$(2)/clu_engine/clu_engine.v PATHS_TOP=clu_engine \
	PATHS_SDC=$(2)/clu_engine/clu_engine_func_$(3).sdc PATHS_SPEF=$(2)/clu_engine/clu_engine_$(3).spef \
	PATHS_PINS='$(REVB_PATHS_PINS)' PATHS_RESULT=$(REVB_PATHS_OUT)/$(1)_$(3).tsv \
	    sta -no_init -exit -threads 1 scripts/checks/eco_paths.tcl > $(REVB_PATHS_OUT)/$(1)_$(3).log 2>&1 \
	    || { tail -5 $(REVB_PATHS_OUT)/$(1)_$(3).log; exit 1; }
	echo "$(1) $(3)" && cat $(REVB_PATHS_OUT)/$(1)_$(3).tsv

endef

.PHONY: revb-paths
revb-paths:
	rm -rf $(REVB_PATHS_OUT) && mkdir -p $(REVB_PATHS_OUT)
	test -n "$(REVB_PATHS_PINS)"
	$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(call revb_path_session,base,$(HANDOFF),$(corner)))
	$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(call revb_path_session,$(REVB),$(REVB_HANDOFF),$(corner)))
