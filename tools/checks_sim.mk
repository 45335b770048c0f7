# SIMULATION IN THE SIGN-OFF CHECKS
# $(call check_simulate,FILES,TOP,LOG,ARGUMENTS) compiles the file list FILES
# and runs the bench TOP in four states from an unknown start, with the
# simulator's plusargs or files in ARGUMENTS. It returns the simulator's
# status, which is 1 on $error or a failed assertion, or the time-out's 124.
CHECK_SIM_THREADS ?= 1
CHECK_SIM_TIMEOUT ?= 900

check_simulate = timeout $(CHECK_SIM_TIMEOUT) $(SIMULATOR) sim -f $(1) --top $(2) \
    --threads $(CHECK_SIM_THREADS) $(4) > $(3) 2>&1

# The same on netlists with the kit's cell models, whose timing paths and
# checks are left out.
check_simulate_netlist = timeout $(CHECK_SIM_TIMEOUT) $(SIMULATOR) sim -f $(1) --top $(2) -nospecify \
    --threads $(CHECK_SIM_THREADS) $(4) > $(3) 2>&1

# BENCH IN TWO STATES
# $(call bench_build,TOP,FILES,OUT) builds the bench TOP in Verilator, as
# sign-off builds it, into OUT/obj/sim. The runs on the kit's SRAM model use
# it, so that they match sign-off's bench runs.
BENCH_BUILD_THREADS ?= 3

bench_build = rm -rf $(3) && mkdir -p $(3) && \
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique --top-module $(1) --Mdir $(3)/obj -o sim -j $(BENCH_BUILD_THREADS) \
    -CFLAGS -O1 $(2) > $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; exit 1; }

# BENCH IN THE SIMULATOR
# Every run that design.json lists, in four states, one after the other from
# the project's root. Verilator's own plusargs are left out.
BENCH_SIM_OUT ?= build/bench_sim
BENCH_SIM_THREADS ?= 2
BENCH_SIM_PERIOD_NS := 7.142

# The tie-cell model is named in scripts/checks/checks.mk, which the Makefile
# reads after this file, so the prerequisite is expanded a second time.
.PHONY: bench-sim
.SECONDEXPANSION:
bench-sim: $$(CHECK_TIE_MODEL)
	rm -rf $(BENCH_SIM_OUT) && mkdir -p $(BENCH_SIM_OUT)
	printf '%s\n' $(CHECK_TIE_MODEL) $$(cat tb/clu_tb.f) > $(BENCH_SIM_OUT)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_SIM_OUT)/runs.txt
	status=0; number=0; \
	while read -r run; do \
	    number=$$((number + 1)); log=$(BENCH_SIM_OUT)/run$$number.log; \
	    plusargs=$$(printf '%s\n' $$run | grep -v '^+verilator+'); \
	    start=$$(date +%s); \
	    timeout $(CHECK_SIM_TIMEOUT) $(SIMULATOR) sim -f $(BENCH_SIM_OUT)/files.f --top clu_tb --timescale 1ns/1ps \
	        --threads $(BENCH_SIM_THREADS) $$plusargs +period_ns=$(BENCH_SIM_PERIOD_NS) > $$log 2>&1; \
	    code=$$?; \
	    if [ $$code -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	        echo "PASS $$run ($$(( $$(date +%s) - start )) s)"; \
	    else echo "FAIL $$run (status $$code), see $$log"; status=1; fi; \
	done < $(BENCH_SIM_OUT)/runs.txt; \
	$(call check_verdict,bench-sim,$$status)

