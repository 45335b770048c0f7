# KIT SRAM MODEL
# The bench, the netlist BIST runs and a direct comparison, each with the
# kit's own model of the SRAM in place of the project's. The kit's files are
# read where they lie.
KIT_SRAM_OUT ?= build/kit_sram
KIT_SRAM_VERILOG := $(SRAM_DIR)/verilog
KIT_SRAM_MODEL := tb/models/sram_fault_pkg.sv tb/models/kit_sram_bind.sv \
    $(KIT_SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(KIT_SRAM_VERILOG)/$(SRAM_CELL).v
OWN_SRAM_MODEL := tb/models/sram_fault_pkg.sv tb/models/$(SRAM_CELL).sv
KIT_SRAM_TIMEOUT := 600
KIT_BENCH_RUNS ?= workload tap
KIT_PERIOD_NS := 7.142

.PHONY: kit-sram-runs kit-sram-bench kit-sram-bist kit-sram-compare kit-sram-compare-selftest

kit-sram-runs:
	status=0; \
	$(MAKE) --no-print-directory kit-sram-compare-selftest || status=1; \
	$(MAKE) --no-print-directory kit-sram-compare || status=1; \
	$(MAKE) --no-print-directory kit-sram-bench || status=1; \
	$(MAKE) --no-print-directory kit-sram-bist || status=1; \
	$(call check_verdict,kit-sram-runs,$$status)

# BENCH
# A run passes when it ends with BENCH PASS and reports no error.
KIT_BENCH_FILES := $(CHECK_TIE_MODEL) $(filter rtl/%,$(shell cat tb/clu_tb.f)) $(KIT_SRAM_MODEL) tb/clu_tb.sv

kit-sram-bench: $(CHECK_TIE_MODEL)
	$(call bench_build,clu_tb,$(KIT_BENCH_FILES),$(KIT_SRAM_OUT)/bench)
	status=0; \
	for run in $(KIT_BENCH_RUNS); do \
	    log=$(KIT_SRAM_OUT)/bench/$$run.log; \
	    timeout $(KIT_SRAM_TIMEOUT) $(KIT_SRAM_OUT)/bench/obj/sim +verilator+seed+1 +test=$$run +period_ns=$(KIT_PERIOD_NS) > $$log 2>&1; \
	    code=$$?; \
	    grep "^FIGURE\|^run \|^ERROR\|%Error" $$log | grep -v "^run .* seed" | head -20; \
	    if [ $$code -eq 0 ] && grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL\|^ERROR\|%Error" $$log; then \
	        echo "PASS kit bench $$run"; else echo "FAIL kit bench $$run (status $$code), see $$log"; status=1; fi; \
	done; \
	$(call check_verdict,kit-sram-bench,$$status)

# NETLIST BIST
# The netlist BIST check as it stands, on the kit's model with the stuck
# bits that the bind file adds.
kit-sram-bist:
	$(MAKE) --no-print-directory check-bist BIST_OUT=$(KIT_SRAM_OUT)/bist CHECK_SRAM_MODEL="$(KIT_SRAM_MODEL)"

# DIRECT COMPARISON
# One random access stream into each model, whose read data must agree in
# every cycle. The self-test inverts the project's model's bit mask and
# must see the traces part, and the checks that the bind file adds to the
# kit's model must fail on a low DLY pin and on the wrapper with a late
# BIST_EN guard.
KIT_COMPARE_SEED ?= 1
KIT_COMPARE_CYCLES ?= 20000
KIT_COMPARE_CASE := tests/cases/sram_model/mask_inverted.sed

# $(call compare_models,OUT,FIRST MODEL,SECOND MODEL) runs the stream into
# both models in four states
define compare_models
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(2) tb/sram/sram_compare_tb.sv > $(1)/first.f
	printf '%s\n' $(3) tb/sram/sram_compare_tb.sv > $(1)/second.f
	for model in first second; do \
	    $(call check_simulate,$(1)/$$model.f,sram_compare_tb,$(1)/$$model.log,+seed=$(KIT_COMPARE_SEED) +cycles=$(KIT_COMPARE_CYCLES)) \
	        || { echo "FAIL sram compare: the $$model model's run stopped (status $$?), see $(1)/$$model.log"; exit 1; }; \
	    grep "^[0-9]* [0-9a-fA-FxXzZ]* [0-9a-fA-FxXzZ]*$$" $(1)/$$model.log > $(1)/$$model.trace; \
	    test "$$(wc -l < $(1)/$$model.trace)" -eq $(KIT_COMPARE_CYCLES) || { echo "FAIL sram compare: short trace in $(1)/$$model.log"; exit 1; }; \
	done
	grep "^stream:" $(1)/second.log
	if cmp -s $(1)/first.trace $(1)/second.trace; then \
	    echo "PASS sram compare: read data agrees in all $(KIT_COMPARE_CYCLES) cycles"; \
	else \
	    paste -d' ' $(1)/first.trace $(1)/second.trace | awk '$$2 != $$5 || $$3 != $$6 { count++; \
	        if (count == 1) first = sprintf("cycle %d, port A %s against %s, port B %s against %s", $$1, $$2, $$5, $$3, $$6) } \
	        END { printf "FAIL sram compare: read data differs in %d cycles, first at %s\n", count, first }'; \
	    exit 1; \
	fi
endef

kit-sram-compare:
	$(call compare_models,$(KIT_SRAM_OUT)/compare,$(OWN_SRAM_MODEL),$(KIT_SRAM_MODEL))

kit-sram-compare-selftest:
	rm -rf $(KIT_SRAM_OUT)/selftest && mkdir -p $(KIT_SRAM_OUT)/selftest
	sed -f $(KIT_COMPARE_CASE) tb/models/$(SRAM_CELL).sv > $(KIT_SRAM_OUT)/selftest/$(SRAM_CELL).sv
	test "$$(diff tb/models/$(SRAM_CELL).sv $(KIT_SRAM_OUT)/selftest/$(SRAM_CELL).sv | grep -c '^>')" -eq 2 \
	    || { echo "kit-sram-compare-selftest: the case no longer changes the two mask lines"; exit 1; }
	$(call must_fail,sram compare with the mask inverted,$(KIT_SRAM_OUT)/selftest/compare.log,^FAIL sram compare: read data differs, \
	    $(MAKE) --no-print-directory kit-sram-compare KIT_SRAM_OUT=$(KIT_SRAM_OUT)/selftest \
	    OWN_SRAM_MODEL="tb/models/sram_fault_pkg.sv $(KIT_SRAM_OUT)/selftest/$(SRAM_CELL).sv")
	$(call must_fail,kit model with B_DLY low,$(KIT_SRAM_OUT)/selftest/dly.log,B_DLY is 0$(comma) and the macro needs it tied to 1, \
	    $(call check_simulate,$(KIT_SRAM_OUT)/selftest/compare/second.f,sram_compare_tb,$(KIT_SRAM_OUT)/selftest/dly.log,+cycles=2000 +dly_low))
	$(call must_fail,kit model access rule,$(KIT_SRAM_OUT)/selftest/access.log,next to a BIST_EN change, \
	    $(MAKE) --no-print-directory check-bist BIST_OUT=$(KIT_SRAM_OUT)/selftest/bist_access BIST_DESIGN="$(SELFTEST_RTL_WRAPPER)" \
	    BIST_STUCK_MACROS= CHECK_SRAM_MODEL="$(KIT_SRAM_MODEL)")
