# FLAT TIMING WITH FILL
# Sign-off extracts each level from its database, which holds no fill. Here
# the metal fill of each level's filled GDS joins the layout that sign-off
# read, as one grounded special net, and is extracted with sign-off's
# extractor, rules and corner scaling. The whole design is then timed flat in
# the sessions of check-flat-timing, once with sign-off's parasitics and once
# with these. Fill taken as grounded bounds fill that floats.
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

.PHONY: check-fill-timing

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
	$(MAKE) --no-print-directory flat-sessions FLAT_OUT=$(FILL_TIMING_OUT)/filled \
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
