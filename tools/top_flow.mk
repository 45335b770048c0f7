# Tools behind the top's flow
ifndef LAYOUT_EXE
include $(TOP_ROOT)/tools/tools.mk
endif

# $(call synthesize_top,OUT,SOURCES,SDC,ENGINE_LIB,ENGINE_LEF) writes OUT/netlist.v
# with clu_engine left as an instance of its abstract
define synthesize_top
	rm -rf $(1) && mkdir -p $(1)
	cd $(TOP_ROOT) && SYNTH_OUT=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) ENGINE_LIB=$(4) ENGINE_LEF=$(5) \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_ROOT=$(SRAM_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTHESIS) tools/top_synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(1)/synth.log
endef

# CLOCK TREE
# The tree builder spends skew on timing unless a limit bounds it; with the
# flags it replaces, the limit stands here.
TOP_TREE_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.3
TOP_TOOL_SETTINGS = CTS_ARGS="$(TOP_TREE_ARGS)"
