FILL_BUILD := build/fill
FILL_ENGINE_RESULTS := build/clu_engine/results/ihp-sg13g2/clu_engine/base
FILL_TOP_RESULTS := build/clu_top/flow/results/ihp-sg13g2/clu_top/base
FILL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: fill fill-engine fill-top fill-selftest

# METAL AND ACTIVE FILL
# Each level's fill goes flat into its final GDS, which is then the level's
# hand-off GDS. Metal1 to Metal5 fill comes from the own script, shaped to
# each layer's gaps. Activ, GatPoly, TopMetal1 and TopMetal2 fill comes from
# the kit's script, which fills only inside a seal ring, so it runs on a
# prepared copy (fill.py prepare) and the fill is then taken into the
# design's top cell (fill.py finish). The two runs fill different layers and
# go side by side.
FILL_THREADS ?= 5
FILL_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(FILL_KIT) klayout -n sg13g2 -zz -r $(FILL_KIT)/tech/scripts/filler.py

# Metal fill keeps FILL_KEEPOUT_UM from every wire of the clock nets, on the
# wire's layer and the routing layers above and below, since fill beside and
# over the clock tree slows its branches unevenly. The top also keeps it from
# the reset's path from its synchronizer to the engines, whose recovery
# check at engine 3's flops lost 0.2 ns to the fill in release 1.4's first
# build, and from the scan ports' paths through their buffers, which cross
# from the south edge to the north strip. The fill took 0.18 ns from
# scan_in[9]'s path in release 1.6's first layout.
FILL_KEEPOUT_NETS_clu_engine ?= flow/fill/keepout_nets.txt
FILL_KEEPOUT_NETS_clu_top ?= flow/fill/keepout_nets_top.txt
FILL_KEEPOUT_UM ?= 2.0

# $(call fill_level,NAME,RESULTS,PREPARE OPTIONS,METAL OPTIONS,FINISH OPTIONS)
define fill_level
	rm -rf $(FILL_BUILD)/$(1) && mkdir -p $(FILL_BUILD)/$(1)
	KEEPOUT_LAYOUT=$(2)/6_final.odb KEEPOUT_DISTANCE=$(FILL_KEEPOUT_UM) KEEPOUT_LAYERS_AROUND=1 \
	KEEPOUT_NETS=$(FILL_KEEPOUT_NETS_$(1)) KEEPOUT_OUT=$(FILL_BUILD)/$(1)/keepout.txt \
	    $(call layout_script,scripts/fill_keepout.tcl,$(FILL_BUILD)/$(1)/keepout.log)
	grep -c . $(FILL_BUILD)/$(1)/keepout.txt
	python3 flow/fill/fill.py prepare $(2)/6_final.gds $(FILL_BUILD)/$(1)/prepared.gds --def $(2)/6_final.def $(3)
	cd $(FILL_BUILD)/$(1) && \
	    { $(FILL_RUN) -rd output_file=kit_active.gds -rd no_metal prepared.gds > kit_active.log 2>&1 & active=$$!; } && \
	    python3 $(CURDIR)/flow/fill/metal_fill.py $(abspath $(2))/6_final.gds metal.gds --def $(abspath $(2))/6_final.def \
	        --threads $(FILL_THREADS) --keepout keepout.txt $(4) > metal.log 2>&1; metal=$$?; wait $$active; active=$$?; \
	    cat metal.log; test $$metal -eq 0 -a $$active -eq 0 || { tail kit_active.log metal.log; exit 1; }
	python3 flow/fill/fill.py finish $(2)/6_final.gds $(FILL_BUILD)/$(1)/$(1)_filled.gds \
	    $(FILL_BUILD)/$(1)/kit_active.gds --own $(FILL_BUILD)/$(1)/metal.gds $(5)
	rm $(FILL_BUILD)/$(1)/prepared.gds $(FILL_BUILD)/$(1)/kit_active.gds $(FILL_BUILD)/$(1)/metal.gds
endef

# The engine keeps its device and metal fill 2 um inside its outline, which
# the top's fill keeps 3 um outside, so that the kit's distances between fill
# and a cell's wells, poly and contacts hold across the edge. Its TopMetal1
# fill keeps 4 um inside, clear of the top's TopMetal1 straps along the
# channels (TM1Fil.c asks for 3 um). TopMetal2 belongs to the top's supply
# mesh, which crosses every engine, so the engine's own TopMetal2 fill, which
# its density alone needs, is taken out of the copy that the top merges.
FILL_ENGINE_GDS := $(FILL_BUILD)/clu_engine/clu_engine_filled.gds
FILL_ENGINE_IN_TOP := $(FILL_BUILD)/clu_engine/clu_engine_in_top.gds
FILL_TOP_GDS := $(FILL_BUILD)/clu_top/clu_top_filled.gds

fill: fill-engine fill-top

fill-engine:
	$(call fill_level,clu_engine,$(FILL_ENGINE_RESULTS),--margin 2.0 --edge-nofill TopMetal1:4.0,--margin 2.0,)
	python3 flow/fill/fill.py strip $(FILL_ENGINE_GDS) $(FILL_ENGINE_IN_TOP) --layer 134/22

fill-top:
	$(call fill_level,clu_top,$(FILL_TOP_RESULTS),--blackbox clu_engine:3.0,--blackbox clu_engine:3.0,--blackbox clu_engine)

# The fill step must fail on a block that already holds fill, on a fill
# output that lost one of the block's shapes, and on an own fill output that
# holds a shape off the fill datatype
FILL_SELFTEST := build/fill_selftest
fill-selftest:
	rm -rf $(FILL_SELFTEST) && python3 tests/cases/fill/bad_layouts.py $(FILL_SELFTEST)
	$(call must_fail,fill on a filled block,$(FILL_SELFTEST)/prefilled.log,already has fill on 1/22, \
	    python3 flow/fill/fill.py prepare $(FILL_SELFTEST)/prefilled.gds $(FILL_SELFTEST)/out.gds --def $(FILL_SELFTEST)/block.def)
	$(call must_fail,fill that lost a shape,$(FILL_SELFTEST)/lost.log,instances or shapes differ, \
	    python3 flow/fill/fill.py finish $(FILL_SELFTEST)/block.gds $(FILL_SELFTEST)/out.gds $(FILL_SELFTEST)/lost_wire.gds)
	$(call must_fail,metal fill on a filled block,$(FILL_SELFTEST)/metal_prefilled.log,already has fill on 1/22, \
	    python3 flow/fill/metal_fill.py $(FILL_SELFTEST)/prefilled.gds $(FILL_SELFTEST)/metal.gds --def $(FILL_SELFTEST)/block.def)
	$(call must_fail,own fill with a drawn shape,$(FILL_SELFTEST)/own.log,shapes on 10/0$(comma) expected fill alone, \
	    python3 flow/fill/fill.py finish $(FILL_SELFTEST)/block.gds $(FILL_SELFTEST)/out.gds --own $(FILL_SELFTEST)/own_drawn.gds)
	$(call must_fail,metal fill over its limit,$(FILL_SELFTEST)/metal_limit.log,with the smallest window$(comma) over the 30.0% allowed, \
	    python3 flow/fill/metal_fill.py $(FILL_SELFTEST)/block.gds $(FILL_SELFTEST)/metal.gds --def $(FILL_SELFTEST)/block.def --margin 1.0 --limit 30 --threads 2)
	python3 flow/fill/metal_fill.py $(FILL_SELFTEST)/block.gds $(FILL_SELFTEST)/metal.gds --def $(FILL_SELFTEST)/block.def --margin 1.0 --threads 2
	python3 flow/fill/fill.py finish $(FILL_SELFTEST)/block.gds $(FILL_SELFTEST)/filled.gds --own $(FILL_SELFTEST)/metal.gds
