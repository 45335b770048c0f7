# STRICT ANTENNA CHECK
# The kit's antenna deck, edited so that a diode protects a gate only on the
# layers at which the net already reaches it. It runs on the top's GDS and on
# a copy with a planted unprotected gate, side by side. The check passes when
# the design has no marker and the copy is caught at the planted gate alone.
ANTENNA_GDS ?= build/fill/clu_top/clu_top_filled.gds
ANTENNA_OUT ?= build/antenna_strict
ANTENNA_TIMEOUT ?= 3600
ANTENNA_DECK = $(ANTENNA_OUT)/strict_antenna.drc
ANTENNA_PLANTED = $(ANTENNA_OUT)/planted/planted.gds

# The stricter form credits a diode only at the layers that reach it, but it
# then holds a protected net to no ratio, where the kit's form holds it to the
# limits with a diode (Ant.e, Ant.f). The kit's own form therefore runs on
# the design as well.
ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

# $(call antenna_run,NAME,GDS,DECK) runs a deck on GDS
# The deck takes a relative report path from the GDS's folder, so every path
# is made absolute. KLayout exits 0 after an error in the deck's last step
# (the report's save), so an ERROR line in the log also fails the run.
antenna_run = start=$$(date +%s); \
    timeout $(ANTENNA_TIMEOUT) klayout -b -r $(abspath $(3)) -rd input=$(abspath $(2)) \
    -rd report=$(abspath $(ANTENNA_OUT)/$(1)/antenna.lyrdb) \
    -rd threads=1 > $(ANTENNA_OUT)/$(1)/antenna.log 2>&1; \
    code=$$?; if [ $$code -eq 0 ] && grep -q "^ERROR" $(ANTENNA_OUT)/$(1)/antenna.log; then code=1; fi; \
    echo "antenna $(1): deck exit $$code after $$(( $$(date +%s) - start )) s"; exit $$code

.PHONY: check-antenna-strict
check-antenna-strict:
	rm -rf $(ANTENNA_OUT)/design $(ANTENNA_OUT)/planted $(ANTENNA_OUT)/kit
	mkdir -p $(ANTENNA_OUT)/design $(ANTENNA_OUT)/planted $(ANTENNA_OUT)/kit
	status=0; \
	python3 scripts/strict_antenna.py $(ANTENNA_DECK) || status=1; \
	box=$$($(PYTHON_EXE) tests/cases/antenna/plant_antenna.py $(ANTENNA_GDS) $(ANTENNA_PLANTED) | sed -n 's/^planted //p'); \
	if [ -z "$$box" ]; then echo "FAIL antenna: no planted copy of $(ANTENNA_GDS)"; status=1; fi; \
	if [ $$status -eq 0 ]; then \
	    ( $(call antenna_run,design,$(ANTENNA_GDS),$(ANTENNA_DECK)) ) & design_job=$$!; \
	    ( $(call antenna_run,planted,$(ANTENNA_PLANTED),$(ANTENNA_DECK)) ) & planted_job=$$!; \
	    ( $(call antenna_run,kit,$(ANTENNA_GDS),$(ANTENNA_KIT_DECK)) ) & kit_job=$$!; \
	    wait $$design_job || { echo "FAIL antenna: deck stopped on $(ANTENNA_GDS), see $(ANTENNA_OUT)/design/antenna.log"; status=1; }; \
	    wait $$planted_job || { echo "FAIL antenna: deck stopped on the planted copy, see $(ANTENNA_OUT)/planted/antenna.log"; status=1; }; \
	    wait $$kit_job || { echo "FAIL antenna: the kit's deck stopped on $(ANTENNA_GDS), see $(ANTENNA_OUT)/kit/antenna.log"; status=1; }; \
	fi; \
	echo "antenna markers in $(ANTENNA_GDS)"; \
	$(PYTHON_EXE) scripts/antenna_markers.py $(ANTENNA_OUT)/design/antenna.lyrdb || status=1; \
	echo "antenna markers of the kit's deck in $(ANTENNA_GDS)"; \
	$(PYTHON_EXE) scripts/antenna_markers.py $(ANTENNA_OUT)/kit/antenna.lyrdb || status=1; \
	echo "antenna markers in the planted copy, expected inside $$box"; \
	$(PYTHON_EXE) scripts/antenna_markers.py $(ANTENNA_OUT)/planted/antenna.lyrdb --expect-inside "$$box" || status=1; \
	$(call check_verdict,check-antenna-strict,$$status)
