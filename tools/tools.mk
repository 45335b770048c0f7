# TOOLS
SYNTHESIS   ?= gatesyn
LAYOUT_EXE  ?= /usr/local/bin/laypnr
SIMULATOR   ?= poppy
EQUIVALENCE ?= eqcheck

TOOL_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELL    := RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_CELLS   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAM    := $(SRAM_DIR)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib

# SYNTHESIS
# $(call synthesize,TOP,OUT,SOURCES,SDC) writes OUT/netlist.v, the stages
# that guide the equivalence check, and OUT/cell_counts.txt.
define synthesize
	rm -rf $(2) && mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SOURCES="$(3)" SYNTH_SDC=$(4) \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_ROOT=$(SRAM_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTHESIS) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(2)/synth.log
	cat $(2)/cell_counts.txt
endef

# LAYOUT SCRIPTS
# $(call layout_script,SCRIPT,LOG) runs an OpenROAD Tcl script in the layout
# tool from the project root.
define layout_script
	$(LAYOUT_EXE) -exit -no_init -threads $(TOOL_THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# EQUIVALENCE
# $(call prove_equal,TOP,SOURCES,SYNTH_NETLIST,HINTS,LAYOUT_NETLIST,WORK) proves
# a layout netlist equal to the RTL with scan held off, in two steps: the
# synthesized netlist against the RTL, guided by synthesis's hints, then the
# layout netlist against the synthesized one, register by register. With the
# clock gates of release 1.4 the direct proof ended without an answer after
# 731 s; each step takes seconds. The checker refuses paths through links and
# inputs in its own folder, so it runs in the real folder with its inputs one
# level down. Only exit 0 is a pass.
EQUIVALENCE_WALL_S ?= 600
EQUIVALENCE_THREADS ?= 3
define prove_equal
	rm -rf $(6) && mkdir -p $(6)/rtl/in $(6)/layout/in
	$(SYNTHESIS) ref --top $(1) --lib $(SLOW_CELLS) --lib $(SLOW_SRAM) --remove-port scan_out \
	    --threads $(TOOL_THREADS) -o $(6)/rtl/in/ref.v $(2) > $(6)/ref.log 2>&1 || { tail -20 $(6)/ref.log; exit 1; }
	python3 tools/remove_ports.py $(3) $(6)/rtl/in/netlist.v scan_out
	cp -r $(4) $(6)/rtl/in/hints
	cp $(6)/rtl/in/netlist.v $(6)/layout/in/golden.v
	cp $(6)/rtl/in/ref.v.boxes $(6)/layout/in/
	python3 tools/remove_ports.py $(5) $(6)/layout/in/netlist.v scan_out
	for step in rtl layout; do \
	    sed -e 's|@TOP@|$(1)|g' -e 's|@CELLS@|$(SLOW_CELLS)|' -e 's|@SRAM@|$(SLOW_SRAM)|' \
	        -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' -e 's|@WALL@|$(EQUIVALENCE_WALL_S)|' \
	        tools/equivalence_$$step.yaml > $(6)/$$step/job.yaml || exit 1; \
	    (cd $$(realpath $(6)/$$step) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1); status=$$?; \
	    echo "equivalence, $$step step:"; tail -2 $(6)/$$step/check.log; test $$status -eq 0 || exit 1; \
	done
endef

# PLACED PATHS
# $(call placed_paths,DB,SDC,OUT) writes OUT.tsv (misses by register, with
# logic, wire and skew shares) and OUT.txt (worst paths in full).
define placed_paths
	PATHS_DB=$(1) PATHS_SDC=$(2) PATHS_OUT=$(3) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_ROOT=$(SRAM_DIR) \
	$(LAYOUT_EXE) -exit -no_init -threads $(TOOL_THREADS) tools/placed_paths.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

# The equivalence target under the checker's own name.
.PHONY: eqcheck-engine
eqcheck-engine: equivalence-engine
