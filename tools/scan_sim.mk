# SCAN SHIFT SIMULATION
# $(call scan_simulate,FILES,LEVEL,LENGTHS,LOG) runs the shift bench on the
# netlists in the file list FILES with the kit's cell models, timing paths and
# checks off. LEVEL engine selects the engine's ports. It returns the
# simulator's status, which is 0 only when every chain passed.
SCAN_SIM_THREADS ?= 3

scan_simulate = $(SIMULATOR) sim -f $(1) --top scan_shift_tb -nospecify \
    $(if $(filter engine,$(2)),+define+SCAN_ENGINE) +lengths=$(3) \
    --seed 1 --threads $(SCAN_SIM_THREADS) > $(4) 2>&1
