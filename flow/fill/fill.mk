FILL_BUILD := build/fill
FILL_ENGINE_RESULTS := build/clu_engine/results/ihp-sg13g2/clu_engine/base
FILL_TOP_RESULTS := build/clu_top/flow/results/ihp-sg13g2/clu_top/base
FILL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_FLAGS ?=

.PHONY: fill fill-engine fill-top signoff-filled fill-selftest

# METAL AND ACTIVE FILL
# $(call fill_level,NAME,RESULTS) runs the kit's fill on a level's final GDS.
# The kit's script fills only inside a seal ring, so it runs on a prepared
# copy, and the fill is then taken into the design's top cell.
define fill_level
	rm -rf $(FILL_BUILD)/$(1) && mkdir -p $(FILL_BUILD)/$(1)
	python3 flow/fill/fill.py prepare $(2)/6_final.gds $(FILL_BUILD)/$(1)/prepared.gds --def $(2)/6_final.def
	cd $(FILL_BUILD)/$(1) && PDK=ihp-sg13g2 KLAYOUT_PATH=$(FILL_KIT) \
	    klayout -n sg13g2 -zz -r $(FILL_KIT)/tech/scripts/filler.py -rd output_file=kit.gds $(FILL_FLAGS) prepared.gds \
	    > kit.log 2>&1 || { tail kit.log; exit 1; }
	python3 flow/fill/fill.py finish $(2)/6_final.gds $(FILL_BUILD)/$(1)/kit.gds $(FILL_BUILD)/$(1)/$(1)_filled.gds
	rm $(FILL_BUILD)/$(1)/prepared.gds $(FILL_BUILD)/$(1)/kit.gds
endef

# The top's Activ step alone takes over half an hour: run the two with -j 2.
fill: fill-engine fill-top

fill-engine:
	$(call fill_level,clu_engine,$(FILL_ENGINE_RESULTS))

fill-top:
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
	    python3 flow/fill/fill.py finish $(FILL_SELFTEST)/block.gds $(FILL_SELFTEST)/lost_wire.gds $(FILL_SELFTEST)/out.gds)
