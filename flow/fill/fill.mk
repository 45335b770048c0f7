FILL_BUILD := build/fill
FILL_ENGINE_RESULTS := build/clu_engine/results/ihp-sg13g2/clu_engine/base
FILL_TOP_RESULTS := build/clu_top/flow/results/ihp-sg13g2/clu_top/base
FILL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: fill fill-engine fill-top signoff-filled fill-selftest

# METAL AND ACTIVE FILL
# $(call fill_level,NAME,RESULTS) runs the kit's fill on a level's final GDS.
# The kit's script fills only inside a seal ring, so it runs on a prepared
# copy, and the fill is then taken into the design's top cell. Active, poly
# and top metal fill run as the kit sets them. Metal1 to Metal5 fill runs
# from a run-time copy of the kit's script with every distance between fill
# shapes at 0.42 um, the least that the kit's own dialog accepts (MnFil.b):
# at its batch defaults of 1.5 and 2 um the engine kept 21 to 24% on Metal2
# to Metal5, under the 25% that every 800 um window needs (MnFil.h). The two
# runs fill different layers from the same copy, so they run side by side.
FILL_KIT_COPY := $(FILL_BUILD)/kit/ihp-sg13g2/libs.tech/klayout/tech/macros
FILL_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(FILL_KIT) klayout -n sg13g2 -zz -r $(FILL_KIT)/tech/scripts/filler.py

$(FILL_KIT_COPY)/sg13g2_filler_Metal.lym: $(FILL_KIT)/tech/macros/sg13g2_filler_Metal.lym
	mkdir -p $(dir $@)
	sed "s/'distance_m\([1-5]\)' => [0-9.]*/'distance_m\1' => 0.42/" $< > $@
	test "$$(grep -c "'distance_m[1-5]' => 0.42" $@)" -eq 5 || { echo "fill: distances not found in $<"; exit 1; }

define fill_level
	rm -rf $(FILL_BUILD)/$(1) && mkdir -p $(FILL_BUILD)/$(1)
	python3 flow/fill/fill.py prepare $(2)/6_final.gds $(FILL_BUILD)/$(1)/prepared.gds --def $(2)/6_final.def
	cd $(FILL_BUILD)/$(1) && \
	    { $(FILL_RUN) -rd output_file=kit_active.gds -rd no_metal prepared.gds > kit_active.log 2>&1 & active=$$!; } && \
	    PDK_ROOT=$(abspath $(FILL_BUILD)/kit) $(FILL_RUN) -rd output_file=kit_metal.gds -rd no_activ -rd no_topmetal \
	        prepared.gds > kit_metal.log 2>&1; metal=$$?; wait $$active; active=$$?; \
	    test $$metal -eq 0 -a $$active -eq 0 || { tail kit_active.log kit_metal.log; exit 1; }
	python3 flow/fill/fill.py finish $(2)/6_final.gds $(FILL_BUILD)/$(1)/$(1)_filled.gds \
	    $(FILL_BUILD)/$(1)/kit_active.gds $(FILL_BUILD)/$(1)/kit_metal.gds
	rm $(FILL_BUILD)/$(1)/prepared.gds $(FILL_BUILD)/$(1)/kit_active.gds $(FILL_BUILD)/$(1)/kit_metal.gds
endef

# The top's active fill alone takes over half an hour: run the two levels
# with -j 2.
fill: fill-engine fill-top

fill-engine: $(FILL_KIT_COPY)/sg13g2_filler_Metal.lym
	$(call fill_level,clu_engine,$(FILL_ENGINE_RESULTS))

fill-top: $(FILL_KIT_COPY)/sg13g2_filler_Metal.lym
	$(call fill_level,clu_top,$(FILL_TOP_RESULTS))

# DENSITY AND LVS ON THE FILLED LAYOUTS
# Each level's DRC with the kit's density rules, and LVS, on its filled GDS.
# The two runs are independent and each runs the deck on one core.
signoff-filled:
	signoff run signoff/clu_engine_filled.toml --only drc,lvs --out build/signoff/clu_engine_filled -j 2 & engine=$$!; \
	signoff run signoff/clu_top_filled.toml --only drc,lvs --out build/signoff/clu_top_filled -j 2; top=$$?; \
	wait $$engine; engine=$$?; \
	test $$engine -eq 0 -a $$top -eq 0

# The fill step must fail on a block that already holds fill, and on a fill
# output that lost one of the block's shapes
FILL_SELFTEST := build/fill_selftest
fill-selftest:
	rm -rf $(FILL_SELFTEST) && python3 tests/cases/fill/bad_layouts.py $(FILL_SELFTEST)
	$(call must_fail,fill on a filled block,$(FILL_SELFTEST)/prefilled.log,already has fill on 1/22, \
	    python3 flow/fill/fill.py prepare $(FILL_SELFTEST)/prefilled.gds $(FILL_SELFTEST)/out.gds --def $(FILL_SELFTEST)/block.def)
	$(call must_fail,fill that lost a shape,$(FILL_SELFTEST)/lost.log,instances or shapes differ, \
	    python3 flow/fill/fill.py finish $(FILL_SELFTEST)/block.gds $(FILL_SELFTEST)/out.gds $(FILL_SELFTEST)/lost_wire.gds)
