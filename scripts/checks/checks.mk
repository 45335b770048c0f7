include tools/checks_sim.mk

CHECKS_BUILD := build/checks
CHECKS_CASES := tests/cases/checks
CHECKS_THREADS := 3
comma := ,

.PHONY: signoff signoff-checks checks-selftest flat-sessions check-flat-timing check-clock-skew check-views \
    check-hold-buffers check-floorplan check-ir check-ir-bist check-xstate check-bist check-scan-shift

# $(call check_verdict,NAME,STATUS) ends a check's recipe with its verdict
check_verdict = if [ $(2) -eq 0 ]; then echo "== $(1) PASS"; else echo "== $(1) FAIL"; exit 1; fi

# FINAL VIEWS
CHECK_ENGINE_RESULTS := build/clu_engine/results/ihp-sg13g2/clu_engine/base
CHECK_TOP_RESULTS := build/clu_top/flow/results/ihp-sg13g2/clu_top/base
CHECK_ENGINE_NETLIST ?= $(CHECK_ENGINE_RESULTS)/6_final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_ENGINE_DEF ?= $(CHECK_ENGINE_RESULTS)/6_final.def
CHECK_TOP_DEF ?= $(CHECK_TOP_RESULTS)/6_final.def
CHECK_ENGINE_LEF ?= $(CHECK_ENGINE_RESULTS)/clu_engine.lef
CHECK_ENGINE_SPEF ?= $(CHECK_ENGINE_RESULTS)/6_final.spef
CHECK_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_ENGINE_LIBERTY_TYP ?= $(CHECK_ENGINE_RESULTS)/clu_engine_typ.lib
ENGINE_REPORT ?= build/signoff/clu_engine/report.json
TOP_REPORT ?= build/signoff/clu_top/report.json
CHECK_CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CHECK_SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM_CELL).lef

# SOURCES
# CHECK_TB is the testbench folder, which a patched copy of the design
# brings with it.
CHECK_TB ?= tb
CHECK_RTL := $(wildcard rtl/*/*_pkg.sv) \
    $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv) $(wildcard rtl/engine/*.sv) $(wildcard rtl/top/*.sv))
CHECK_SRAM_MODEL = $(CHECK_TB)/models/sram_fault_pkg.sv $(CHECK_TB)/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
CHECK_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# KIT CELLS IN THE RTL
# The IDCODE's version bits come from the kit's tie cells, so every
# simulation of the RTL reads their models, taken from the kit's cell file.
CHECK_TIE_MODEL := $(CHECKS_BUILD)/tie_cells.v

$(CHECK_TIE_MODEL): $(CHECK_CELL_MODELS)/sg13g2_stdcell.v
	mkdir -p $(dir $@)
	awk '/^module sg13g2_tie(hi|lo) /, /^endmodule/' $< > $@
	test "$$(grep -c '^module sg13g2_tie' $@)" -eq 2

# ALL CHECKS
# Every check runs, whatever the others give, and the run fails if any fails.
SCAN_SHIFT_CHECK := $(if $(wildcard flow/scan/scan.mk),check-scan-shift)
CHECK_TARGETS := check-flat-timing check-clock-skew check-views check-hold-buffers check-floorplan check-ir check-ir-bist \
    check-xstate check-bist $(SCAN_SHIFT_CHECK) check-fill-timing check-status-proof

signoff-checks:
	mkdir -p $(CHECKS_BUILD)
	$(MAKE) --no-print-directory -k $(CHECK_TARGETS) 2>&1 | tee $(CHECKS_BUILD)/signoff-checks.log; \
	    status=$${PIPESTATUS[0]}; \
	    echo "SIGN-OFF CHECKS"; \
	    grep "^== check-" $(CHECKS_BUILD)/signoff-checks.log; \
	    test "$$(grep -c '^== check-.* PASS$$' $(CHECKS_BUILD)/signoff-checks.log)" -eq $(words $(CHECK_TARGETS)) \
	        -a $$status -eq 0

# FLAT TIMING AND SKEW
# The top and its four engine copies, each with its own level's netlist and
# parasitics as the sign-off run left them, one OpenSTA session for each mode
# and corner.
FLAT_OUT ?= $(CHECKS_BUILD)/flat
FLAT_MODES ?= func shift capture bist
FLAT_SDC_DIR ?= constraints/clu_top
FLAT_SLOW := slow_1p08V_125C
FLAT_FAST := fast_1p32V_m40C
FLAT_TOP_NETLIST ?= build/signoff/clu_top/layout/final.v
FLAT_ENGINE_NETLIST ?= build/signoff/clu_engine/layout/final.v
FLAT_TOP_PARASITICS ?= build/signoff/clu_top/parasitics
FLAT_ENGINE_PARASITICS ?= build/signoff/clu_engine/parasitics
FLAT_INSTANCES ?= u_engine0 u_engine1 u_engine2 u_engine3
FLAT_TIMEOUT ?= 3600
# Sessions of another run whose parasitics time the early paths
FLAT_EARLY_OUT ?=
SKEW_LIMIT_NS := 0.7
FLAT_LIBS_$(FLAT_SLOW) = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
FLAT_LIBS_$(FLAT_FAST) = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(SRAM_DIR)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_SLOW) $(FLAT_FAST),$(FLAT_OUT)/$(mode)_$(corner).txt))

# A session that stops leaves no result, and the verdicts fail on it. Each
# corner's sessions read one SPEF in which every net across an engine's edge
# is one net, since an engine's SPEF read under its instance path leaves the
# driver on one side blind to the wire and pins on the other.
flat-sessions:
	rm -rf $(FLAT_OUT) && mkdir -p $(FLAT_OUT)/spef
	for corner in $(FLAT_SLOW) $(FLAT_FAST); do \
	    python3 scripts/flat_spef.py $(FLAT_TOP_PARASITICS)/$$corner.spef --block $(FLAT_ENGINE_PARASITICS)/$$corner.spef \
	        --instances $(FLAT_INSTANCES) --out $(FLAT_OUT)/spef/$$corner.spef || rm -f $(FLAT_OUT)/spef/$$corner.spef; \
	done
	$(MAKE) --no-print-directory -k -j $(CHECKS_THREADS) $(FLAT_SESSIONS) || true

flat_mode = $(firstword $(subst _, ,$(1)))
flat_corner = $(patsubst $(call flat_mode,$(1))_%,%,$(1))

$(FLAT_OUT)/%.txt:
	FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	FLAT_ROLE=$(if $(filter $(FLAT_SLOW),$(call flat_corner,$*)),slow,fast) \
	FLAT_OUT=$(FLAT_OUT) FLAT_CLOCK=clk FLAT_LIBS="$(FLAT_LIBS_$(call flat_corner,$*))" FLAT_TOP=clu_top \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BLOCK_NETLIST=$(FLAT_ENGINE_NETLIST) \
	FLAT_SPEF=$(FLAT_OUT)/spef/$(call flat_corner,$*).spef \
	FLAT_EARLY_SPEF=$(if $(FLAT_EARLY_OUT),$(FLAT_EARLY_OUT)/spef/$(call flat_corner,$*).spef) \
	FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_SDC=$(FLAT_SDC_DIR)/$(call flat_mode,$*).sdc FLAT_NOT_REGISTERS='RM_IHPSG13*' \
	    timeout $(FLAT_TIMEOUT) sta -no_init -exit -threads 1 scripts/checks/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 \
	    || { echo "flat timing: $* stopped (status $$?), see $(FLAT_OUT)/$*.log"; grep -m 3 "^Error" $(FLAT_OUT)/$*.log; exit 1; }

check-flat-timing: flat-sessions
	python3 scripts/checks/flat_verdict.py timing $(FLAT_OUT) --modes $(FLAT_MODES) --slow $(FLAT_SLOW) --fast $(FLAT_FAST); \
	    $(call check_verdict,check-flat-timing,$$?)

check-clock-skew: flat-sessions
	python3 scripts/checks/flat_verdict.py skew $(FLAT_OUT) --modes $(FLAT_MODES) --slow $(FLAT_SLOW) --fast $(FLAT_FAST) \
	    --limit $(SKEW_LIMIT_NS); \
	    $(call check_verdict,check-clock-skew,$$?)

# TIMING VIEWS AGAINST FLAT TIMING
# Each level's Liberty views against flat timing, in func and shift at the
# slow and fast corners: for every port group, the worst path through its pins
# with the view in place and flat. The engine's views stand in the top as it
# was laid out; the top's stand alone in a netlist of one instance, with the
# ports' driving cell and load of the mode SDC. Both sessions time the same
# paths of the level above, so the difference of the slacks is that of the
# arcs, and a view that is kinder than flat in any group fails. The flat
# sessions read one SPEF in which every net across an engine's edge is one
# net (scripts/flat_spef.py).
VIEWS_OUT ?= $(CHECKS_BUILD)/views
VIEWS_MODES ?= func shift
VIEWS_CORNERS ?= $(FLAT_SLOW) $(FLAT_FAST)
VIEWS_ENGINE_VIEWS ?= $(CHECK_ENGINE_RESULTS)
VIEWS_TOP_VIEWS ?= $(CHECK_TOP_RESULTS)
VIEWS_TIMEOUT ?= 1800
VIEWS_SESSIONS = $(foreach kind,flat clu_engine clu_top,$(foreach mode,$(VIEWS_MODES), \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(kind)/$(mode)_$(corner).tsv)))
views_view = $(firstword $(subst _, ,$(1)))

$(VIEWS_OUT)/spef/%.spef:
	mkdir -p $(@D)
	python3 scripts/flat_spef.py $(FLAT_TOP_PARASITICS)/$*.spef --block $(FLAT_ENGINE_PARASITICS)/$*.spef \
	    --instances $(FLAT_INSTANCES) --out $@

$(VIEWS_OUT)/context/clu_top.v:
	mkdir -p $(@D)
	python3 scripts/view_context.py $(FLAT_TOP_NETLIST) --module clu_top --out $@

# $(call views_session,KIND,MODE,CORNER,SETTINGS) times one session; one that
# stops leaves no result, and the comparison fails on it
views_session = mkdir -p $(VIEWS_OUT)/$(1) && $(4) ARCS_SDC=constraints/clu_top/$(2).sdc \
    ARCS_RESULT=$(VIEWS_OUT)/$(1)/$(2)_$(3).tsv timeout $(VIEWS_TIMEOUT) sta -no_init -exit -threads 1 \
    scripts/checks/view_arcs.tcl > $(VIEWS_OUT)/$(1)/$(2)_$(3).log 2>&1 || true

$(VIEWS_OUT)/flat/%.tsv:
	$(call views_session,flat,$(call flat_mode,$*),$(call flat_corner,$*), \
	    ARCS_LIBS="$(FLAT_LIBS_$(call flat_corner,$*))" ARCS_NETLISTS="$(FLAT_ENGINE_NETLIST) $(FLAT_TOP_NETLIST)" \
	    ARCS_TOP=clu_top ARCS_SPEF=$(VIEWS_OUT)/spef/$(call flat_corner,$*).spef \
	    ARCS_INSTANCES="$(FLAT_INSTANCES)" ARCS_PORTS=ports)

$(VIEWS_OUT)/clu_engine/%.tsv:
	$(call views_session,clu_engine,$(call flat_mode,$*),$(call flat_corner,$*), \
	    ARCS_LIBS="$(FLAT_LIBS_$(call flat_corner,$*)) $(VIEWS_ENGINE_VIEWS)/clu_engine_$(call views_view,$(call flat_corner,$*)).lib" \
	    ARCS_NETLISTS=$(FLAT_TOP_NETLIST) ARCS_TOP=clu_top ARCS_SPEF=$(FLAT_TOP_PARASITICS)/$(call flat_corner,$*).spef \
	    ARCS_INSTANCES="$(FLAT_INSTANCES)" ARCS_PORTS=)

$(VIEWS_OUT)/clu_top/%.tsv:
	$(call views_session,clu_top,$(call flat_mode,$*),$(call flat_corner,$*), \
	    ARCS_LIBS="$(FLAT_LIBS_$(call flat_corner,$*)) $(VIEWS_TOP_VIEWS)/clu_top_$(call views_view,$(call flat_corner,$*)).lib" \
	    ARCS_NETLISTS=$(VIEWS_OUT)/context/clu_top.v ARCS_TOP=clu_top_context ARCS_SPEF= ARCS_INSTANCES= ARCS_PORTS=ports)

check-views:
	rm -rf $(VIEWS_OUT) && mkdir -p $(VIEWS_OUT)
	$(MAKE) --no-print-directory -k -j $(CHECKS_THREADS) $(VIEWS_OUT)/context/clu_top.v \
	    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/spef/$(corner).spef) || true
	$(MAKE) --no-print-directory -k -j $(CHECKS_THREADS) $(VIEWS_SESSIONS) || true
	status=0; \
	for level in clu_engine clu_top; do \
	    python3 scripts/checks/view_compare.py $$level --view $(VIEWS_OUT)/$$level --flat $(VIEWS_OUT)/flat \
	        --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) --table $(VIEWS_OUT)/$$level.tsv || status=1; \
	done; \
	$(call check_verdict,check-views,$$status)

# HOLD BUFFERS
# Cells that the hold repair inserted (named hold*) and every delay cell,
# against the standard cells of the level's final DEF.
HOLD_PATTERN ?= hold*

check-hold-buffers:
	status=0; \
	python3 scripts/checks/hold_buffers.py clu_engine $(CHECK_ENGINE_DEF) --pattern '$(HOLD_PATTERN)' \
	    --lef $(CHECK_CELL_LEF) --lef $(CHECK_SRAM_LEF) || status=1; \
	python3 scripts/checks/hold_buffers.py clu_top $(CHECK_TOP_DEF) --pattern '$(HOLD_PATTERN)' \
	    --lef $(CHECK_CELL_LEF) --lef $(CHECK_SRAM_LEF) --lef $(CHECK_ENGINE_LEF) || status=1; \
	$(call check_verdict,check-hold-buffers,$$status)

# FLOORPLAN
# Utilization, channels, outline, pin sides and order are held by the
# floorplan checks of each level, which run here as they are.
check-floorplan:
	status=0; \
	$(MAKE) --no-print-directory check-floorplan-engine || status=1; \
	$(MAKE) --no-print-directory check-floorplan-top || status=1; \
	$(call check_verdict,check-floorplan,$$status)

# STATIC IR DROP AT THE HEAVIER LOAD
# Each level's share of the drop, at the load itself: 0.6% in an engine and
# 1.0% in the top (Speedwell-CLU Specification, section Routing and power).
IR_SRAM_LIBERTY = $(SRAM_DIR)/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
IR_FREQUENCY_MHZ := 140

check-ir:
	status=0; \
	python3 scripts/checks/ir_scaled.py clu_engine --report $(ENGINE_REPORT) --macros 4 \
	    --sram-liberty $(IR_SRAM_LIBERTY) --frequency-mhz $(IR_FREQUENCY_MHZ) --share 0.6 || status=1; \
	python3 scripts/checks/ir_scaled.py clu_top --report $(TOP_REPORT) --macros 18 \
	    --blocks 4 --block-report $(ENGINE_REPORT) \
	    --sram-liberty $(IR_SRAM_LIBERTY) --frequency-mhz $(IR_FREQUENCY_MHZ) --share 1.0 || status=1; \
	$(call check_verdict,check-ir,$$status)

# STATIC IR DROP IN BIST
# The grid of each level with the BIST run's own currents: every macro at its
# March C- access rate from the SRAM Liberty, the logic at its activity in a
# BIST simulation of the final netlists, and each engine in the top at the
# engine's own BIST power. Power is taken at the typical corner, as sign-off
# takes it. The verdict is the heavier of this and the sign-off's workload drop.
IR_BIST_OUT ?= $(CHECKS_BUILD)/ir_bist
IR_BIST_CELL_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
IR_BIST_MACRO_POWER ?= $(IR_BIST_OUT)/macro_power.txt
IR_BIST_VCD ?= $(IR_BIST_OUT)/bist.vcd
IR_BIST_LEVELS ?= clu_engine clu_top
IR_BIST_TIMEOUT ?= 900

# $(call ir_bist_grid,NAME,LEFS,DEF,SPEF,SDC,LIBS,SCOPE,FIXED,SOURCES)
# analyses one level's VDD and VSS into $(IR_BIST_OUT)/NAME
ir_bist_grid = mkdir -p $(IR_BIST_OUT)/$(1); \
    IR_LEFS="$(strip $(2))" IR_DEF=$(strip $(3)) IR_SPEF=$(strip $(4)) IR_SDC=$(strip $(5)) IR_LIBS="$(strip $(6))" \
    IR_SCOPE=$(strip $(7)) IR_FIXED_POWER="$(strip $(8))" $(9) \
    IR_VCD=$(IR_BIST_VCD) IR_CLOCK=clk IR_VOLTS=1.2 IR_OUT=$(IR_BIST_OUT)/$(1) IR_RESULT=$(IR_BIST_OUT)/$(1)/result.txt \
    timeout $(IR_BIST_TIMEOUT) $(LAYOUT_EXE) -exit -no_init -threads $(CHECKS_THREADS) scripts/checks/ir_bist.tcl \
    > $(IR_BIST_OUT)/$(1)/grid.log 2>&1 || { echo "FAIL ir bist $(1): grid analysis stopped, see $(IR_BIST_OUT)/$(1)/grid.log"; \
    grep -m 3 "^Error" $(IR_BIST_OUT)/$(1)/grid.log; true; }

IR_BIST_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(CHECK_CELL_LEF) $(CHECK_SRAM_LEF)

check-ir-bist:
	rm -rf $(IR_BIST_OUT) && mkdir -p $(IR_BIST_OUT)
	status=0; \
	for file in $(BIST_DESIGN); do test -f $$file || { echo "FAIL ir bist: no netlist $$file"; status=1; }; done; \
	sed -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' -e 's/buf (Q_N, int_fwire_IQN);/buf #0.1 (Q_N, int_fwire_IQN);/' \
	    $(CHECK_CELL_MODELS)/sg13g2_stdcell.v > $(IR_BIST_OUT)/cells.v; \
	printf '%s\n' $(IR_BIST_OUT)/cells.v $(CHECK_CELL_MODELS)/sg13g2_udp.v $(CHECK_SRAM_MODEL) $(BIST_DESIGN) \
	    $(CHECK_TB)/netlist/bist_netlist_tb.sv > $(IR_BIST_OUT)/files.f; \
	test $$status -eq 0 || $(call check_verdict,check-ir-bist,1)
	$(call check_simulate_netlist,$(IR_BIST_OUT)/files.f,bist_netlist_tb,$(IR_BIST_OUT)/activity.log,+activity=$(IR_BIST_OUT)/bist.vcd); \
	    scripts/checks/sim_verdict.sh "ir bist activity" $(IR_BIST_OUT)/activity.log $$? "FIGURE activity_ns" \
	    || $(call check_verdict,check-ir-bist,1)
	python3 scripts/checks/ir_bist.py prepare --liberty $(IR_SRAM_LIBERTY) --macro $(SRAM_CELL) \
	    --frequency-mhz $(IR_FREQUENCY_MHZ) --config signoff/clu_top.toml --block-lef $(CHECK_ENGINE_LEF) \
	    --out $(IR_BIST_OUT) || $(call check_verdict,check-ir-bist,1)
	$(call ir_bist_grid,clu_engine,$(IR_BIST_LEFS),$(CHECK_ENGINE_DEF),$(CHECK_ENGINE_SPEF),constraints/clu_engine/bist.sdc, \
	    $(IR_BIST_CELL_LIBERTY) $(IR_SRAM_LIBERTY),bist_netlist_tb/dut/u_engine0,$$(cat $(IR_BIST_MACRO_POWER)),)
	$(if $(filter clu_top,$(IR_BIST_LEVELS)),$(call ir_bist_grid,clu_top,$(IR_BIST_LEFS) $(IR_BIST_OUT)/clu_engine.lef,$(CHECK_TOP_DEF), \
	    $(CHECK_TOP_SPEF),constraints/clu_top/bist.sdc,$(IR_BIST_CELL_LIBERTY) $(IR_SRAM_LIBERTY) $(CHECK_ENGINE_LIBERTY_TYP), \
	    bist_netlist_tb/dut,$$(cat $(IR_BIST_MACRO_POWER)) clu_engine $$(awk '$$1 == "total_w" {print $$2}' $(IR_BIST_OUT)/clu_engine/result.txt), \
	    IR_BLOCKS=clu_engine IR_SOURCES_VDD=$(IR_BIST_OUT)/VDD.vsrc IR_SOURCES_VSS=$(IR_BIST_OUT)/VSS.vsrc))
	status=0; \
	$(if $(filter clu_engine,$(IR_BIST_LEVELS)),python3 scripts/checks/ir_bist.py verdict clu_engine --result $(IR_BIST_OUT)/clu_engine/result.txt \
	    --report $(ENGINE_REPORT) --share 0.6 --frequency-mhz $(IR_FREQUENCY_MHZ) || status=1;) \
	$(if $(filter clu_top,$(IR_BIST_LEVELS)),python3 scripts/checks/ir_bist.py verdict clu_top --result $(IR_BIST_OUT)/clu_top/result.txt \
	    --report $(TOP_REPORT) --share 1.0 --frequency-mhz $(IR_FREQUENCY_MHZ) || status=1;) \
	$(call check_verdict,check-ir-bist,$$status)

# FOUR-STATE RESET
# Both levels' RTL from an unknown start: no control output may be unknown
# once reset has acted.
XCHECK_OUT ?= $(CHECKS_BUILD)/xcheck
XCHECK_TOP_RTL ?= $(CHECK_RTL)
XCHECK_ENGINE_RTL ?= $(CHECK_RTL)

check-xstate: $(CHECK_TIE_MODEL)
	rm -rf $(XCHECK_OUT) && mkdir -p $(XCHECK_OUT)
	printf '%s\n' $(CHECK_TIE_MODEL) $(XCHECK_TOP_RTL) $(CHECK_SRAM_MODEL) $(CHECK_TB)/xcheck/xcheck_top_tb.sv > $(XCHECK_OUT)/top.f
	printf '%s\n' $(CHECK_TIE_MODEL) $(XCHECK_ENGINE_RTL) $(CHECK_SRAM_MODEL) $(CHECK_TB)/xcheck/xcheck_engine_tb.sv > $(XCHECK_OUT)/engine.f
	status=0; \
	$(call check_simulate,$(XCHECK_OUT)/top.f,xcheck_top_tb,$(XCHECK_OUT)/top.log); \
	scripts/checks/sim_verdict.sh "four-state clu_top" $(XCHECK_OUT)/top.log $$? "xcheck_top: no control output" || status=1; \
	$(call check_simulate,$(XCHECK_OUT)/engine.f,xcheck_engine_tb,$(XCHECK_OUT)/engine.log); \
	scripts/checks/sim_verdict.sh "four-state clu_engine" $(XCHECK_OUT)/engine.log $$? "xcheck_engine: no control output" || status=1; \
	$(call check_verdict,check-xstate,$$status)

# MEMORY BIST ON THE NETLISTS
# Both levels' netlists with the project's SRAM model: one clean run, then one
# run for each macro with a stuck cell in its model, whose status bit alone
# must be set. The copy of the cell models gives each flop and latch output
# 0.1 ns, because with zero delay a flop behind a clock gate or tree buffer
# samples its neighbour's new value in the same time step.
BIST_OUT ?= $(CHECKS_BUILD)/bist
BIST_DESIGN ?= $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST)
BIST_STUCK_MACROS ?= 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19
BIST_ARGUMENTS ?=

check-bist:
	rm -rf $(BIST_OUT) && mkdir -p $(BIST_OUT)
	status=0; \
	for file in $(BIST_DESIGN); do test -f $$file || { echo "FAIL bist: no netlist $$file"; status=1; }; done; \
	sed -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' -e 's/buf (Q_N, int_fwire_IQN);/buf #0.1 (Q_N, int_fwire_IQN);/' \
	    $(CHECK_CELL_MODELS)/sg13g2_stdcell.v > $(BIST_OUT)/cells.v; \
	test "$$(grep -c 'buf #0.1' $(BIST_OUT)/cells.v)" -gt 10 || { echo "FAIL bist: no flop output in the cell models"; status=1; }; \
	printf '%s\n' $(BIST_OUT)/cells.v $(CHECK_CELL_MODELS)/sg13g2_udp.v $(CHECK_SRAM_MODEL) $(BIST_DESIGN) \
	    $(CHECK_TB)/netlist/bist_netlist_tb.sv > $(BIST_OUT)/files.f; \
	test $$status -eq 0 || $(call check_verdict,check-bist,1)
	status=0; \
	for macro in clean $(BIST_STUCK_MACROS); do \
	    $(call check_simulate_netlist,$(BIST_OUT)/files.f,bist_netlist_tb,$(BIST_OUT)/$$macro.log,$(BIST_ARGUMENTS) \
	        $$(test $$macro = clean || echo +stuck_macro=$$macro)); \
	    scripts/checks/sim_verdict.sh "bist $$macro" $(BIST_OUT)/$$macro.log $$? "bist_netlist: MBIST_STATUS" || status=1; \
	done; \
	$(call check_verdict,check-bist,$$status)

# SCAN SHIFT
check-scan-shift:
	$(MAKE) --no-print-directory scan-sim; \
	    $(call check_verdict,check-scan-shift,$$?)

# SIGN-OFF FROM A CLEAN BUILD
# Every level from its RTL to GDS through the flows' own targets, in order:
# the engine and its sign-off run, the engine's views from that run's
# parasitics, the top laid out against them and its sign-off run, the top's
# views from its own, then the checks above, with the antenna decks on the
# top's GDS beside them, since they take about 18 minutes on one core each.
SIGNOFF_ENGINE_TARGETS ?= final-engine fill-engine
SIGNOFF_VIEW_TARGETS ?= abstract-engine
SIGNOFF_TOP_TARGETS ?= place-top cts-top grt-top route-top finish-top fill-top
SIGNOFF_TOP_VIEW_TARGETS ?= abstract-top
# --release for the release run, which allows nothing open
SIGNOFF_FLAGS ?=
SIGNOFF_CLEAN ?= build/clu_engine build/synth/clu_engine build/clu_top/synth build/clu_top/flow build/fill \
    build/signoff/clu_engine build/signoff/clu_engine_in_top build/signoff/clu_top $(CHECKS_BUILD)

# $(call signoff_level,CONFIG) runs the sign-off command and notes a failure
signoff_level = signoff run $(1) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || echo $(1) >> $(CHECKS_BUILD)/signoff_failed.txt

# The engine as the top merges it gets a sign-off run of its own, which the
# top's sign-off reads for the engine's layout and power. It goes beside the
# engine's sign-off and the top's layout, on a share of the cores.
SIGNOFF_IN_TOP_CORES ?= 4

signoff:
	rm -rf $(SIGNOFF_CLEAN)
	mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/signoff_failed.txt
	for target in $(SIGNOFF_ENGINE_TARGETS); do $(MAKE) --no-print-directory $$target || exit 1; done
	signoff run signoff/clu_engine_in_top.toml -j $(SIGNOFF_IN_TOP_CORES) $(SIGNOFF_FLAGS) \
	    > $(CHECKS_BUILD)/engine_in_top.log 2>&1 & in_top_job=$$!; \
	$(call signoff_level,signoff/clu_engine.toml); \
	for target in $(SIGNOFF_VIEW_TARGETS) $(SIGNOFF_TOP_TARGETS); do $(MAKE) --no-print-directory $$target || exit 1; done; \
	wait $$in_top_job || echo signoff/clu_engine_in_top.toml >> $(CHECKS_BUILD)/signoff_failed.txt; \
	tail -4 $(CHECKS_BUILD)/engine_in_top.log
	$(call signoff_level,signoff/clu_top.toml)
	for target in $(SIGNOFF_TOP_VIEW_TARGETS); do $(MAKE) --no-print-directory $$target || exit 1; done
	$(MAKE) --no-print-directory check-antenna-strict > $(CHECKS_BUILD)/antenna.log 2>&1 & antenna_job=$$!; \
	$(MAKE) --no-print-directory signoff-checks || echo signoff-checks >> $(CHECKS_BUILD)/signoff_failed.txt; \
	wait $$antenna_job || echo check-antenna-strict >> $(CHECKS_BUILD)/signoff_failed.txt; \
	tail -22 $(CHECKS_BUILD)/antenna.log
	if [ -s $(CHECKS_BUILD)/signoff_failed.txt ]; then echo "signoff: failed in $$(paste -sd' ' $(CHECKS_BUILD)/signoff_failed.txt)"; exit 1; fi

# SELF-TEST ON BAD INPUTS
# Each check must fail on its bad input, for the reason given, and on a
# missing one.
SELFTEST_OUT := $(CHECKS_BUILD)/selftest
SELFTEST_FLAT := $(CHECKS_CASES)/flat_bad
SELFTEST_RTL_TOP := $(filter-out rtl/common/reset_sync.sv,$(CHECK_RTL)) $(CHECKS_CASES)/xcheck_reset_sync.sv
SELFTEST_RTL_ENGINE := $(filter-out rtl/engine/engine_test_hold.sv,$(CHECK_RTL)) $(CHECKS_CASES)/xcheck_test_hold.sv
SELFTEST_RTL_WRAPPER := $(filter-out rtl/common/sram_2p256x32.sv,$(CHECK_RTL)) $(CHECKS_CASES)/sram_2p256x32_late_bist_en.sv

# $(call must_fail,NAME,LOG,REASON,COMMAND) runs COMMAND into LOG, and fails
# unless it fails with REASON in its output
must_fail = if $(4) > $(2) 2>&1; then echo "checks-selftest: $(1) passed on its bad input"; exit 1; fi; \
    grep -q -e "$(3)" $(2) || { echo "checks-selftest: $(1) failed without '$(3)'; see $(2)"; exit 1; }; \
    echo "checks-selftest: $(1) fails as it must: $$(grep -m 1 -e "$(3)" $(2))"

checks-selftest:
	rm -rf $(SELFTEST_OUT) && mkdir -p $(SELFTEST_OUT)/spef/top $(SELFTEST_OUT)/spef/engine
	for corner in $(FLAT_SLOW) $(FLAT_FAST); do \
	    cp $(SELFTEST_FLAT)/clu_top.spef $(SELFTEST_OUT)/spef/top/$$corner.spef; \
	    cp $(SELFTEST_FLAT)/clu_engine.spef $(SELFTEST_OUT)/spef/engine/$$corner.spef; \
	done
	$(call must_fail,flat timing,$(SELFTEST_OUT)/flat.log,FAIL  setup func, \
	    $(MAKE) --no-print-directory check-flat-timing FLAT_OUT=$(SELFTEST_OUT)/flat FLAT_MODES=func \
	    FLAT_SDC_DIR=$(SELFTEST_FLAT) FLAT_TOP_NETLIST=$(SELFTEST_FLAT)/clu_top.v FLAT_ENGINE_NETLIST=$(SELFTEST_FLAT)/clu_engine.v \
	    FLAT_TOP_PARASITICS=$(SELFTEST_OUT)/spef/top FLAT_ENGINE_PARASITICS=$(SELFTEST_OUT)/spef/engine FLAT_INSTANCES=u_engine0)
	grep -q "FAIL  hold func $(FLAT_FAST)" $(SELFTEST_OUT)/flat.log
	$(call must_fail,clock skew,$(SELFTEST_OUT)/skew.log,FAIL  skew $(FLAT_SLOW), \
	    python3 scripts/checks/flat_verdict.py skew $(SELFTEST_OUT)/flat --modes func --slow $(FLAT_SLOW) --fast $(FLAT_FAST) \
	    --limit $(SKEW_LIMIT_NS))
	$(call must_fail,flat timing without parasitics,$(SELFTEST_OUT)/flat_missing.log,is missing, \
	    $(MAKE) --no-print-directory check-flat-timing FLAT_OUT=$(SELFTEST_OUT)/flat_missing FLAT_MODES=func \
	    FLAT_SDC_DIR=$(SELFTEST_FLAT) FLAT_TOP_NETLIST=$(SELFTEST_FLAT)/clu_top.v FLAT_ENGINE_NETLIST=$(SELFTEST_FLAT)/clu_engine.v \
	    FLAT_TOP_PARASITICS=$(SELFTEST_OUT)/no_spef FLAT_ENGINE_PARASITICS=$(SELFTEST_OUT)/spef/engine FLAT_INSTANCES=u_engine0)
	$(call must_fail,hold buffers,$(SELFTEST_OUT)/hold.log,FAIL hold buffers clu_engine: 25, \
	    python3 scripts/checks/hold_buffers.py clu_engine $(CHECKS_CASES)/hold_bad.def --lef $(CHECK_CELL_LEF))
	$(call must_fail,hold buffers without a DEF,$(SELFTEST_OUT)/hold_missing.log,not found, \
	    python3 scripts/checks/hold_buffers.py clu_engine $(SELFTEST_OUT)/none.def --lef $(CHECK_CELL_LEF))
	$(call must_fail,engine floorplan,$(SELFTEST_OUT)/floorplan_engine.log,FLOORPLAN CHECK ERROR, \
	    python3 scripts/check_floorplan_engine.py $(CHECKS_CASES)/hold_bad.def flow/clu_engine/config.mk)
	$(MAKE) --no-print-directory check-floorplan-top-selftest > $(SELFTEST_OUT)/floorplan_top.log 2>&1 \
	    || { echo "checks-selftest: the top floorplan check's own self-test failed"; exit 1; }
	echo "checks-selftest: top floorplan fails as it must: $$(grep -m 1 '^FAIL' $(SELFTEST_OUT)/floorplan_top.log)"
	$(call must_fail,ir scaled,$(SELFTEST_OUT)/ir.log,FAIL ir scaled clu_engine: 1.789%, \
	    python3 scripts/checks/ir_scaled.py clu_engine --report $(CHECKS_CASES)/ir_bad/report.json --macros 4 \
	    --sram-liberty $(IR_SRAM_LIBERTY) --frequency-mhz $(IR_FREQUENCY_MHZ) --share 0.6)
	$(call must_fail,ir scaled without a report,$(SELFTEST_OUT)/ir_missing.log,no sign-off run, \
	    python3 scripts/checks/ir_scaled.py clu_engine --report $(SELFTEST_OUT)/none.json --macros 4 \
	    --sram-liberty $(IR_SRAM_LIBERTY) --frequency-mhz $(IR_FREQUENCY_MHZ) --share 0.6)
	$(call must_fail,ir bist,$(SELFTEST_OUT)/ir_bist.log,FAIL ir bist clu_engine: [0-9.]*% at 1.25 times the BIST load, \
	    $(MAKE) --no-print-directory check-ir-bist IR_BIST_OUT=$(SELFTEST_OUT)/ir_bist IR_BIST_LEVELS=clu_engine \
	    IR_BIST_MACRO_POWER=$(CHECKS_CASES)/ir_bist_bad/macro_power.txt)
	$(call must_fail,ir bist without a netlist,$(SELFTEST_OUT)/ir_bist_missing.log,^FAIL ir bist: no netlist, \
	    $(MAKE) --no-print-directory check-ir-bist IR_BIST_OUT=$(SELFTEST_OUT)/ir_bist_missing BIST_DESIGN=$(SELFTEST_OUT)/none.v)
	$(call must_fail,four-state reset,$(SELFTEST_OUT)/xcheck.log,FAIL four-state clu_top: .*xcheck_top_unknown [1-9], \
	    $(MAKE) --no-print-directory check-xstate XCHECK_OUT=$(SELFTEST_OUT)/xcheck \
	    XCHECK_TOP_RTL="$(SELFTEST_RTL_TOP)" XCHECK_ENGINE_RTL="$(SELFTEST_RTL_ENGINE)")
	grep "^FAIL four-state clu_engine: .*xcheck_engine_unknown [1-9]" $(SELFTEST_OUT)/xcheck.log
	$(call must_fail,bist with a stuck cell in a clean run,$(SELFTEST_OUT)/bist_stuck.log,MBIST_STATUS 00801$(comma) expected 00001, \
	    $(MAKE) --no-print-directory check-bist BIST_OUT=$(SELFTEST_OUT)/bist_stuck BIST_DESIGN="$(CHECK_RTL)" \
	    BIST_STUCK_MACROS= BIST_ARGUMENTS="-f $(CHECKS_CASES)/bist_stuck_cell.args")
	$(call must_fail,bist access rule,$(SELFTEST_OUT)/bist_access.log,next to a BIST_EN change, \
	    $(MAKE) --no-print-directory check-bist BIST_OUT=$(SELFTEST_OUT)/bist_access BIST_DESIGN="$(SELFTEST_RTL_WRAPPER)" \
	    BIST_STUCK_MACROS=)
	$(call must_fail,bist without a netlist,$(SELFTEST_OUT)/bist_missing.log,^FAIL bist: no netlist, \
	    $(MAKE) --no-print-directory check-bist BIST_OUT=$(SELFTEST_OUT)/bist_missing BIST_DESIGN=$(SELFTEST_OUT)/none.v \
	    BIST_STUCK_MACROS=)
	mkdir -p $(SELFTEST_OUT)/kind_views
	python3 scripts/view_guard.py $(VIEWS_ENGINE_VIEWS)/clu_engine_slow.lib --pins rec_valid --late-ns -0.1 --early-ns 0 \
	    --check-ns 0 --out $(SELFTEST_OUT)/kind_views/clu_engine_slow.lib
	$(call must_fail,timing views,$(SELFTEST_OUT)/views.log,clu_engine rec_data$(comma) rec_valid $(FLAT_SLOW) func max: rec_valid slack .*the view is kinder, \
	    $(MAKE) --no-print-directory check-views VIEWS_OUT=$(SELFTEST_OUT)/views VIEWS_MODES=func VIEWS_CORNERS=$(FLAT_SLOW) \
	    VIEWS_ENGINE_VIEWS=$(SELFTEST_OUT)/kind_views)
	test "$$(grep -c '^FAIL  clu_engine rec_data, rec_valid $(FLAT_SLOW) func max: ' $(SELFTEST_OUT)/views.log)" -eq 2
	test "$$(grep -c '^FAIL  clu_engine' $(SELFTEST_OUT)/views.log)" -eq 2
	$(call must_fail,timing views without a view,$(SELFTEST_OUT)/views_missing.log,is missing: the timing session did not finish, \
	    $(MAKE) --no-print-directory check-views VIEWS_OUT=$(SELFTEST_OUT)/views_missing VIEWS_MODES=func VIEWS_CORNERS=$(FLAT_SLOW) \
	    VIEWS_ENGINE_VIEWS=$(SELFTEST_OUT)/no_views)
	$(MAKE) --no-print-directory status-proof-selftest
	$(MAKE) --no-print-directory handoff-selftest > $(SELFTEST_OUT)/handoff.log 2>&1 \
	    || { cat $(SELFTEST_OUT)/handoff.log; echo "checks-selftest: the hand-off checks' self-test failed"; exit 1; }
	grep "fails as it must" $(SELFTEST_OUT)/handoff.log
	$(MAKE) --no-print-directory fill-selftest > $(SELFTEST_OUT)/fill.log 2>&1 \
	    || { cat $(SELFTEST_OUT)/fill.log; echo "checks-selftest: the fill step's self-test failed"; exit 1; }
	grep "fails as it must" $(SELFTEST_OUT)/fill.log
	$(MAKE) --no-print-directory fill-timing-selftest > $(SELFTEST_OUT)/fill_timing.log 2>&1 \
	    || { cat $(SELFTEST_OUT)/fill_timing.log; echo "checks-selftest: the fill timing check's self-test failed"; exit 1; }
	grep "fails as it must" $(SELFTEST_OUT)/fill_timing.log
	$(MAKE) --no-print-directory eco-selftest > $(SELFTEST_OUT)/metal_change.log 2>&1 \
	    || { cat $(SELFTEST_OUT)/metal_change.log; echo "checks-selftest: the metal change checks' self-test failed"; exit 1; }
	grep "fails as it must" $(SELFTEST_OUT)/metal_change.log
