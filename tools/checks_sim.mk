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
