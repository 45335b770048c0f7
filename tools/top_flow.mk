# Tools behind the top's flow: synthesis and place and route
TOP_SYNTH_EXE ?= gatesyn
TOP_PNR_EXE ?= /usr/local/bin/laypnr

# Top netlist with clu_engine kept as a black box, timed by the engine's Liberty
define top_synthesize
	cd $(dir $@) && NUM_CORES=$(TOP_THREADS) $(TOP_SYNTH_EXE) $(PROJECT_DIR)/tools/top_synth.tcl \
	    $@ $(CLU_TOP_SDC) $(CLU_ENGINE_SLOW_LIB) $(CLU_ENGINE_LEF) $(TOP_RTL) > $(dir $@)synth.log 2>&1 \
	    || (tail -20 $(dir $@)synth.log; exit 1)
endef
