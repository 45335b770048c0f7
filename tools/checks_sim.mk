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
