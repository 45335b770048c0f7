include tools/scan_sim.mk

SCAN_BUILD := build/scan
SCAN_ENGINE_RESULTS := build/clu_engine/results/ihp-sg13g2/clu_engine/base
SCAN_TOP_RESULTS := build/clu_top/flow/results/ihp-sg13g2/clu_top/base
SCAN_EXCLUSIONS := flow/scan/exclusions.txt
SCAN_CASES := tests/cases/scan_chains

# The final database of a level, or its placed one until it is routed
SCAN_STAGES := 6_final 3_6_place_repair_timing 3_place
scan_database = $(firstword $(wildcard $(addprefix $(1)/,$(addsuffix .odb,$(SCAN_STAGES)))))

.PHONY: scan-chains scan-chains-engine scan-chains-top scan-check-selftest scan-sim scan-sim-selftest scan-signoff

scan-signoff: scan-chains scan-sim

# CHAIN DEFINITIONS
# Each level's chains are traced from its stitched database into the hand-off
# definition (chains.txt), beside its sequential cells and its netlist, and
# then checked for balance and coverage.
scan-chains: scan-chains-engine scan-chains-top

scan-chains-engine:
	rm -rf $(SCAN_BUILD)/clu_engine && mkdir -p $(SCAN_BUILD)/clu_engine
	test -n "$(call scan_database,$(SCAN_ENGINE_RESULTS))" || { echo "scan: no engine database in $(SCAN_ENGINE_RESULTS)"; exit 1; }
	echo $(call scan_database,$(SCAN_ENGINE_RESULTS)) > $(SCAN_BUILD)/clu_engine/source.txt
	SCAN_DB=$(call scan_database,$(SCAN_ENGINE_RESULTS)) SCAN_CHAINS=$(SCAN_BUILD)/clu_engine/chains.txt \
	SCAN_FLOPS=$(SCAN_BUILD)/clu_engine/cells.tsv SCAN_NETLIST=$(SCAN_BUILD)/clu_engine/netlist.v \
	    $(call layout_script,flow/scan/write_chains.tcl,$(SCAN_BUILD)/clu_engine/write_chains.log)
	python3 scripts/check_chains.py $(SCAN_BUILD)/clu_engine/chains.txt $(SCAN_BUILD)/clu_engine/cells.tsv \
	    --exclusions $(SCAN_EXCLUSIONS) --expect 4

scan-chains-top: scan-chains-engine
	rm -rf $(SCAN_BUILD)/clu_top && mkdir -p $(SCAN_BUILD)/clu_top
	test -n "$(call scan_database,$(SCAN_TOP_RESULTS))" || { echo "scan: no top database in $(SCAN_TOP_RESULTS)"; exit 1; }
	echo $(call scan_database,$(SCAN_TOP_RESULTS)) > $(SCAN_BUILD)/clu_top/source.txt
	SCAN_DB=$(call scan_database,$(SCAN_TOP_RESULTS)) SCAN_CHAINS=$(SCAN_BUILD)/clu_top/chains.txt \
	SCAN_FLOPS=$(SCAN_BUILD)/clu_top/cells.tsv SCAN_NETLIST=$(SCAN_BUILD)/clu_top/netlist.v \
	SCAN_BLOCK_CHAINS=clu_engine=$(SCAN_BUILD)/clu_engine/chains.txt \
	    $(call layout_script,flow/scan/write_chains.tcl,$(SCAN_BUILD)/clu_top/write_chains.log)
	python3 scripts/check_chains.py $(SCAN_BUILD)/clu_top/chains.txt $(SCAN_BUILD)/clu_top/cells.tsv \
	    --exclusions $(SCAN_EXCLUSIONS) --expect 16 --block clu_engine=$(SCAN_BUILD)/clu_engine/chains.txt

# The check must pass the good case and fail each bad one on its own fault.
scan-check-selftest:
	python3 scripts/check_chains.py $(SCAN_CASES)/top.chains $(SCAN_CASES)/top.cells.tsv \
	    --exclusions $(SCAN_CASES)/exclusions.txt --expect 2 --block small_engine=$(SCAN_CASES)/engine.chains
	set -e; for case in "unbalanced:engine_long:longest chain" "missing_flop:engine:is in 0 chains" \
	    "tck_flop:engine:(clock tck) must stay out" "first_stage:engine:(clock clk) must stay out" \
	    "no_lockup:engine:lacks a lockup latch" "twice:engine:is in 2 chains" \
	    "syntax:engine:unexpected line" "absent:engine:No such file"; do \
	    IFS=: read -r name engine message <<< "$$case"; \
	    if python3 scripts/check_chains.py $(SCAN_CASES)/$$name.chains $(SCAN_CASES)/top.cells.tsv \
	        --exclusions $(SCAN_CASES)/exclusions.txt --expect 2 \
	        --block small_engine=$(SCAN_CASES)/$$engine.chains > $(SCAN_BUILD)/selftest_$$name.log; then \
	        echo "scan check passed on $$name"; exit 1; fi; \
	    grep -F "$$message" $(SCAN_BUILD)/selftest_$$name.log; \
	done
	if python3 scripts/check_chains.py $(SCAN_CASES)/top.chains $(SCAN_CASES)/unclocked.cells.tsv \
	    --exclusions $(SCAN_CASES)/exclusions.txt --expect 2 --block small_engine=$(SCAN_CASES)/engine.chains \
	    > $(SCAN_BUILD)/selftest_unclocked.log; then echo "scan check passed on unclocked.cells.tsv"; exit 1; fi
	grep -F "leads to no port" $(SCAN_BUILD)/selftest_unclocked.log

# SHIFT SIMULATION
# The netlists written from the stitched databases, with the kit's cell and
# SRAM models. The copy of the cell models gives each flop and latch output
# 0.1 ns, so that the shift does not rest on the order in which a simulator
# takes the events of one clock edge: with zero delay, a flop behind more
# clock buffers than its neighbour can take the neighbour's new value.
SCAN_SIM := $(SCAN_BUILD)/sim
SCAN_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

define scan_file_list
	printf '%s\n' $(SCAN_SIM)/cells.v $(SCAN_CELLS)/sg13g2_udp.v \
	    $(SCAN_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SCAN_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	    $(1) tb/scan/scan_shift_tb.sv > $(2)
endef

$(SCAN_SIM)/cells.v: $(SCAN_CELLS)/sg13g2_stdcell.v
	mkdir -p $(SCAN_SIM)
	sed -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
	    -e 's/buf (Q_N, int_fwire_IQN);/buf #0.1 (Q_N, int_fwire_IQN);/' $< > $@
	test "$$(grep -c 'buf #0.1' $@)" -gt 10

scan-sim: scan-chains $(SCAN_SIM)/cells.v
	awk '/^chain /{print $$6}' $(SCAN_BUILD)/clu_engine/chains.txt > $(SCAN_SIM)/engine_lengths.txt
	awk '/^chain /{print $$6}' $(SCAN_BUILD)/clu_top/chains.txt > $(SCAN_SIM)/top_lengths.txt
	$(call scan_file_list,$(SCAN_BUILD)/clu_engine/netlist.v,$(SCAN_SIM)/engine.f)
	$(call scan_file_list,$(SCAN_BUILD)/clu_engine/netlist.v $(SCAN_BUILD)/clu_top/netlist.v,$(SCAN_SIM)/top.f)
	$(call scan_simulate,$(SCAN_SIM)/engine.f,engine,$(SCAN_SIM)/engine_lengths.txt,$(SCAN_SIM)/engine.log) \
	    || { tail -20 $(SCAN_SIM)/engine.log; exit 1; }
	grep "^scan shift: chain\|passed" $(SCAN_SIM)/engine.log
	$(call scan_simulate,$(SCAN_SIM)/top.f,top,$(SCAN_SIM)/top_lengths.txt,$(SCAN_SIM)/top.log) \
	    || { tail -20 $(SCAN_SIM)/top.log; exit 1; }
	grep "^scan shift: chain\|passed" $(SCAN_SIM)/top.log

# The bench must fail where one scan input is cut off its chain in a copy of
# the top's netlist, and where a chain's length is one flop off.
scan-sim-selftest: $(SCAN_SIM)/cells.v
	test -f $(SCAN_BUILD)/clu_top/netlist.v -a -f $(SCAN_SIM)/top_lengths.txt || { echo "scan: run scan-sim first"; exit 1; }
	sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(SCAN_BUILD)/clu_top/netlist.v > $(SCAN_SIM)/top_cut.v
	! cmp -s $(SCAN_BUILD)/clu_top/netlist.v $(SCAN_SIM)/top_cut.v
	$(call scan_file_list,$(SCAN_BUILD)/clu_engine/netlist.v $(SCAN_SIM)/top_cut.v,$(SCAN_SIM)/top_cut.f)
	if $(call scan_simulate,$(SCAN_SIM)/top_cut.f,top,$(SCAN_SIM)/top_lengths.txt,$(SCAN_SIM)/top_cut.log); then \
	    echo "scan shift passed on a cut chain"; exit 1; fi
	grep "^scan shift: chain\|passed" $(SCAN_SIM)/top_cut.log
	grep -q "^15 passed, 1 failed" $(SCAN_SIM)/top_cut.log
	awk 'NR == 1 {$$1 += 1} {print}' $(SCAN_SIM)/top_lengths.txt > $(SCAN_SIM)/top_lengths_off.txt
	if $(call scan_simulate,$(SCAN_SIM)/top.f,top,$(SCAN_SIM)/top_lengths_off.txt,$(SCAN_SIM)/top_off.log); then \
	    echo "scan shift passed with a wrong length"; exit 1; fi
	grep "^scan shift: chain  0\|passed" $(SCAN_SIM)/top_off.log
	grep -q "^15 passed, 1 failed" $(SCAN_SIM)/top_off.log
