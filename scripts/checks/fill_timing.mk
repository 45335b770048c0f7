# FLAT TIMING WITH FILL
# Sign-off extracts each level from its database, which holds no fill. Here
# the metal fill of each level's filled GDS joins the layout that sign-off
# read, as one grounded special net, and is extracted with sign-off's
# extractor, rules and corner scaling. The whole design is then timed flat in
# the sessions of check-flat-timing, once with sign-off's parasitics and once
# with these. Fill taken as grounded bounds fill that floats. The filled
# sessions time the late paths with the fill and the early ones without it,
# so that the fill on a capture clock is not counted in setup's favour, nor
# on a launch clock or data path in hold's.
FILL_TIMING_OUT ?= $(CHECKS_BUILD)/fill_timing
FILL_TIMING_LEVELS := clu_engine clu_top
FILL_GDS_clu_engine ?= $(FILL_BUILD)/clu_engine/clu_engine_filled.gds
FILL_GDS_clu_top ?= $(FILL_BUILD)/clu_top/clu_top_filled.gds
FILL_LAYOUT_clu_engine ?= build/signoff/clu_engine/layout/final.odb
FILL_LAYOUT_clu_top ?= build/signoff/clu_top/layout/final.odb
FILL_SIGNOFF_clu_engine ?= build/signoff/clu_engine/parasitics
FILL_SIGNOFF_clu_top ?= build/signoff/clu_top/parasitics
# Each engine copy lies under the top's own fill as well as its own, and all
# copies share one SPEF, so the engine is extracted with its own fill and the
# top's fill over every copy, which bounds each.
FILL_HOST_clu_engine := clu_top
FILL_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_TIMING_TIMEOUT ?= 3600
# Without fill, the extraction reads the same layout with the same tool and
# settings as sign-off's, so every net must agree to the SPEF's rounding.
FILL_PARITY_PCT := 0.01
# Corner scaling for a layout that sign-off has not extracted, as CORNER=FACTOR
FILL_CORNER_SCALES ?=

.PHONY: check-fill-timing fill-timing-selftest

# $(call fill_extract,LEVEL,SHAPES,SPEF) extracts one level; a session that
# stops leaves no SPEF
fill_extract = FILL_LAYOUT=$(FILL_LAYOUT_$(1)) FILL_LEFS="$(FILL_LEFS_$(1))" FILL_SHAPES=$(2) FILL_RULES=$(FILL_RULES) \
    FILL_SPEF=$(3) FILL_WIRES=$(3:.spef=_wires.tsv) timeout $(FILL_TIMING_TIMEOUT) \
    openroad -no_splash -no_init -threads 1 -exit scripts/checks/fill_parasitics.tcl > $(3:.spef=.log) 2>&1 \
    || { echo "FAIL fill timing: extraction to $(3) stopped, see $(3:.spef=.log)"; grep -m 3 "^Error" $(3:.spef=.log); exit 1; }

$(FILL_TIMING_OUT)/%/unfilled.spef:
	mkdir -p $(@D)
	$(call fill_extract,$*,,$@)

$(FILL_TIMING_OUT)/%/filled.spef:
	mkdir -p $(@D)
	python3 scripts/checks/fill_timing.py shapes $(FILL_GDS_$*) --top $* --out $(@D)/fill.txt \
	    $(if $(FILL_HOST_$*),--host $(FILL_GDS_$(FILL_HOST_$*)) --host-top $(FILL_HOST_$*))
	$(call fill_extract,$*,$(@D)/fill.txt,$@)

FILL_TIMING_SPEFS = $(foreach level,$(FILL_TIMING_LEVELS),$(FILL_TIMING_OUT)/$(level)/unfilled.spef \
    $(FILL_TIMING_OUT)/$(level)/filled.spef)

# $(call fill_corners,LEVEL,KIND,OUT) writes the slow and fast SPEFs of one
# extraction
fill_corners = python3 scripts/checks/fill_timing.py corners $(FILL_TIMING_OUT)/$(1)/$(2).spef --corners $(FLAT_SLOW) $(FLAT_FAST) \
    $(if $(FILL_CORNER_SCALES),--scale $(FILL_CORNER_SCALES),--like $(FILL_SIGNOFF_$(1))) --out $(3)

# Every step runs whatever the one before gave, and a failed step fails the
# check. A missing GDS, SPEF or report stops its step.
check-fill-timing:
	rm -rf $(FILL_TIMING_OUT) && mkdir -p $(FILL_TIMING_OUT)
	$(MAKE) --no-print-directory -k -j $(CHECKS_THREADS) $(FILL_TIMING_SPEFS) || touch $(FILL_TIMING_OUT)/failed
	$(foreach level,$(FILL_TIMING_LEVELS), \
	    $(call fill_corners,$(level),unfilled,$(FILL_TIMING_OUT)/$(level)/unfilled) || touch $(FILL_TIMING_OUT)/failed; \
	    $(call fill_corners,$(level),filled,$(FILL_TIMING_OUT)/$(level)/filled) || touch $(FILL_TIMING_OUT)/failed; \
	    python3 scripts/checks/fill_timing.py parity $(level) --own $(FILL_TIMING_OUT)/$(level)/unfilled \
	        --signoff $(FILL_SIGNOFF_$(level)) --corners $(FLAT_SLOW) $(FLAT_FAST) --tolerance-pct $(FILL_PARITY_PCT) \
	        || touch $(FILL_TIMING_OUT)/failed; \
	    python3 scripts/checks/fill_timing.py delta $(level) --unfilled $(FILL_TIMING_OUT)/$(level)/unfilled.spef \
	        --filled $(FILL_TIMING_OUT)/$(level)/filled.spef --wires $(FILL_TIMING_OUT)/$(level)/unfilled_wires.tsv \
	        --table $(FILL_TIMING_OUT)/$(level)/capacitance.tsv || touch $(FILL_TIMING_OUT)/failed;) true
	$(MAKE) --no-print-directory flat-sessions FLAT_OUT=$(FILL_TIMING_OUT)/unfilled \
	    FLAT_TOP_PARASITICS=$(FILL_SIGNOFF_clu_top) FLAT_ENGINE_PARASITICS=$(FILL_SIGNOFF_clu_engine)
	$(MAKE) --no-print-directory flat-sessions FLAT_OUT=$(FILL_TIMING_OUT)/filled FLAT_EARLY_OUT=$(FILL_TIMING_OUT)/unfilled \
	    FLAT_TOP_PARASITICS=$(FILL_TIMING_OUT)/clu_top/filled FLAT_ENGINE_PARASITICS=$(FILL_TIMING_OUT)/clu_engine/filled
	status=0; \
	echo "fill timing: flat slack with fill"; \
	python3 scripts/checks/flat_verdict.py timing $(FILL_TIMING_OUT)/filled --modes $(FLAT_MODES) \
	    --slow $(FLAT_SLOW) --fast $(FLAT_FAST) || status=1; \
	python3 scripts/checks/fill_timing.py table --unfilled $(FILL_TIMING_OUT)/unfilled --filled $(FILL_TIMING_OUT)/filled \
	    --modes $(FLAT_MODES) --slow $(FLAT_SLOW) --fast $(FLAT_FAST) --out $(FILL_TIMING_OUT)/fill_timing.txt \
	    --nets $(FILL_TIMING_OUT)/nets || status=1; \
	if [ -e $(FILL_TIMING_OUT)/failed ]; then echo "FAIL fill timing: a step above failed"; status=1; fi; \
	$(call check_verdict,check-fill-timing,$$status)

# BAD INPUTS
# A two-level design of its own, laid out at run time, whose top flop drives
# the engine's flop over about 700 um of Metal3. The planted fill hugs that
# wire on its own layer and on the layers above and below, at the fill's
# spacing from every wire, and must cost more than the path's slack. With one
# small square far from every wire instead, the check must pass. Sign-off's
# parasitics of the case are the case's own extraction without fill.
FILL_CASES := tests/cases/fill_timing
FILL_SELFTEST := build/fill_timing_selftest
FILL_CASE := $(FILL_SELFTEST)/case
FILL_CASE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
FILL_CASE_SCALES := $(FLAT_SLOW)=1.12 $(FLAT_FAST)=0.88
FILL_CASE_PLANTED_UM := 3.0
FILL_CASE_SPACING_UM := 0.42
FILL_CASE_SETTINGS = FLAT_MODES=func FLAT_SDC_DIR=$(FILL_CASES) FLAT_INSTANCES=u_engine0 \
    FLAT_TOP_NETLIST=$(FILL_CASES)/clu_top.v FLAT_ENGINE_NETLIST=$(FILL_CASES)/clu_engine.v \
    FILL_LAYOUT_clu_engine=$(FILL_CASE)/clu_engine.def FILL_LAYOUT_clu_top=$(FILL_CASE)/clu_top.def \
    FILL_LEFS_clu_engine="$(FILL_CASE_LEFS)" FILL_LEFS_clu_top="$(FILL_CASE_LEFS) $(FILL_CASE)/clu_engine.lef" \
    FILL_SIGNOFF_clu_engine=$(FILL_CASE)/signoff/clu_engine FILL_SIGNOFF_clu_top=$(FILL_CASE)/signoff/clu_top
fill_case_run = $(MAKE) --no-print-directory check-fill-timing $(FILL_CASE_SETTINGS) FILL_TIMING_OUT=$(FILL_SELFTEST)/$(1) \
    FILL_GDS_clu_engine=$(FILL_CASE)/clu_engine_$(2).gds FILL_GDS_clu_top=$(FILL_CASE)/clu_top_$(2).gds $(3)

# $(call fill_case_wires,LEVEL,NETS,GROWN,OUT) writes the grown wires of a
# level's nets
fill_case_wires = echo '$(2)' > $(4).nets && \
    KEEPOUT_LAYOUT=$(FILL_CASE)/$(1).def KEEPOUT_LEFS="$(FILL_CASE_LEFS) $(if $(filter clu_top,$(1)),$(FILL_CASE)/clu_engine.lef)" \
    KEEPOUT_NETS=$(4).nets KEEPOUT_DISTANCE=$(3) KEEPOUT_OUT=$(4) \
    $(LAYOUT_EXE) -exit -no_init -threads 1 scripts/fill_keepout.tcl > $(4).log 2>&1 || { tail -5 $(4).log; exit 1; }

fill-timing-selftest:
	rm -rf $(FILL_SELFTEST) && mkdir -p $(FILL_CASE)
	for level in clu_engine clu_top; do \
	    CASE_LEVEL=$$level CASE_PLATFORM=$(PLATFORM_DIR) CASE_OUT=$(FILL_CASE) \
	        $(LAYOUT_EXE) -exit -no_init -threads 1 $(FILL_CASES)/build_case.tcl > $(FILL_CASE)/$$level.log 2>&1 \
	        || { tail -5 $(FILL_CASE)/$$level.log; exit 1; }; \
	done
	$(call fill_case_wires,clu_engine,d,$(FILL_CASE_PLANTED_UM),$(FILL_CASE)/clu_engine_path.txt)
	$(call fill_case_wires,clu_top,launch_q,$(FILL_CASE_PLANTED_UM),$(FILL_CASE)/clu_top_path.txt)
	$(call fill_case_wires,clu_engine,*,$(FILL_CASE_SPACING_UM),$(FILL_CASE)/clu_engine_wires.txt)
	$(call fill_case_wires,clu_top,*,$(FILL_CASE_SPACING_UM),$(FILL_CASE)/clu_top_wires.txt)
	for level in clu_engine clu_top; do \
	    for kind in planted far; do \
	        python3 $(FILL_CASES)/plant.py --top $$level --path $(FILL_CASE)/$${level}_path.txt --wires $(FILL_CASE)/$${level}_wires.txt \
	            --def $(FILL_CASE)/$$level.def $$(test $$level = clu_engine || echo --block-def $(FILL_CASE)/clu_engine.def) \
	            $$(test $$kind = planted || echo --far) --out $(FILL_CASE)/$${level}_$$kind.gds || exit 1; \
	    done; \
	done
	$(MAKE) --no-print-directory -j 2 $(FILL_CASE_SETTINGS) FILL_TIMING_OUT=$(FILL_CASE)/signoff \
	    $(FILL_CASE)/signoff/clu_engine/unfilled.spef $(FILL_CASE)/signoff/clu_top/unfilled.spef
	$(MAKE) --no-print-directory $(FILL_CASE_SETTINGS) FILL_TIMING_OUT=$(FILL_CASE)/signoff \
	    FILL_CORNER_SCALES="$(FILL_CASE_SCALES)" fill-case-corners
	$(call fill_case_run,far,far) > $(FILL_SELFTEST)/far.log 2>&1 \
	    || { cat $(FILL_SELFTEST)/far.log; echo "checks-selftest: fill timing failed with fill far from every wire"; exit 1; }
	echo "checks-selftest: fill timing passes with fill far from every wire: $$(grep -m 1 '^ *func.*setup' $(FILL_SELFTEST)/far/fill_timing.txt)"
	$(call must_fail,fill timing,$(FILL_SELFTEST)/planted.log,FAIL  setup func $(FLAT_SLOW), \
	    $(call fill_case_run,planted,planted))
	grep -m 1 "^func *$(FLAT_SLOW) *setup" $(FILL_SELFTEST)/planted/fill_timing.txt
	$(call must_fail,fill timing without a filled GDS,$(FILL_SELFTEST)/no_gds.log,clu_top_none.gds is missing, \
	    $(call fill_case_run,no_gds,planted,FILL_GDS_clu_top=$(FILL_CASE)/clu_top_none.gds))
	$(call must_fail,fill timing without sign-off parasitics,$(FILL_SELFTEST)/no_spef.log,none/$(FLAT_SLOW).spef is missing, \
	    $(call fill_case_run,no_spef,far,FILL_SIGNOFF_clu_engine=$(FILL_CASE)/none))
	$(call must_fail,fill timing without a timing report,$(FILL_SELFTEST)/no_report.log,func_$(FLAT_SLOW).txt is missing, \
	    $(call fill_case_run,no_report,far,FLAT_SDC_DIR=$(FILL_CASE)))

.PHONY: fill-case-corners
fill-case-corners:
	$(foreach level,clu_engine clu_top,$(call fill_corners,$(level),unfilled,$(FILL_TIMING_OUT)/$(level)) &&) true
