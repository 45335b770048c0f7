# METAL CHANGE OF THE IDCODE VERSION
# The signed-off top is changed in metal alone into a flow variant of its
# own, so that the base results stay. ECO_VERSION is the new version field
# (IDCODE bits 31 to 28).
ECO_VERSION ?= 4
ECO_VARIANT ?= eco_version
ECO_BASE = $(TOP_RESULTS)
ECO_RESULTS = $(TOP_BUILD)/flow/results/ihp-sg13g2/clu_top/$(ECO_VARIANT)
ECO_REPORTS = $(TOP_BUILD)/flow/reports/ihp-sg13g2/clu_top/$(ECO_VARIANT)
ECO_LOGS = $(TOP_BUILD)/flow/logs/ihp-sg13g2/clu_top/$(ECO_VARIANT)
ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT) -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc
ECO_CHECK_OUT = $(TOP_BUILD)/eco/$(ECO_VARIANT)

.PHONY: eco-version check-metal-change check-metal-change-selftest check-eco-idcode check-eco-idcode-selftest signoff-eco-version
.PHONY: eco-spares eco-selftest

# The variant's finish is the flow's own: its report stage writes the
# database, DEF, netlist and parasitics, and the GDS is merged as for the
# base. The DEF is then written again from the database, as the base's is.
eco-version:
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ECO_BASE=$(ECO_BASE) ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) ECO_VERSION=$(ECO_VERSION) \
	    $(call layout_script,$(TOP_ROOT)/flow/clu_top/eco_version.tcl,$(ECO_LOGS)/6_0_eco_version.log)
	grep -E "^(version bit|nets rerouted|cells unchanged|Total (wire length|number of vias) =)" \
	    $(ECO_LOGS)/6_0_eco_version.log
	cp $(ECO_BASE)/6_1_fill.sdc $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds
	cd $(ECO_RESULTS) && STAGE=6_final $(LAYOUT_EXE) -exit -no_init $(TOP_STAGE_DEF) > 6_final.def.log 2>&1 \
	    || { tail 6_final.def.log; exit 1; }
	ls -l $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds

# METAL ALONE
# The changed GDS against the base, layer by layer, and the DEF's components
# and ports against the base's.
KIT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
CHECK_METAL_CHANGE = $(PYTHON_EXE) $(TOP_ROOT)/scripts/check_metal_change.py --layers $(KIT_LAYERS)

check-metal-change:
	mkdir -p $(ECO_CHECK_OUT)
	$(CHECK_METAL_CHANGE) $(ECO_BASE)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	    --def $(ECO_BASE)/6_final.def $(ECO_RESULTS)/6_final.def | tee $(ECO_CHECK_OUT)/metal_change.txt; \
	    test $${PIPESTATUS[0]} -eq 0

# The check must pass a small change in metal alone, and fail on Activ or
# Cont shapes, a moved instance or component, a missing GDS, and on the
# changed top with one Activ shape more.
ECO_SELFTEST = $(TOP_BUILD)/eco/selftest
check-metal-change-selftest:
	rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)
	$(PYTHON_EXE) $(TOP_ROOT)/tests/cases/metal_change/bad_layouts.py $(ECO_SELFTEST) $(ECO_RESULTS)/6_final.gds
	$(CHECK_METAL_CHANGE) $(ECO_SELFTEST)/block.gds $(ECO_SELFTEST)/rewired.gds \
	    --def $(ECO_SELFTEST)/block.def $(ECO_SELFTEST)/block.def > $(ECO_SELFTEST)/rewired.log 2>&1 \
	    || { cat $(ECO_SELFTEST)/rewired.log; echo "check-metal-change-selftest: failed on a change in metal alone"; exit 1; }
	$(call must_fail,metal change with Activ,$(ECO_SELFTEST)/activ.log,FAIL  Activ.drawing (1/0) differs, \
	    $(CHECK_METAL_CHANGE) $(ECO_SELFTEST)/block.gds $(ECO_SELFTEST)/activ.gds --def $(ECO_SELFTEST)/block.def $(ECO_SELFTEST)/block.def)
	$(call must_fail,metal change with Cont,$(ECO_SELFTEST)/cont.log,FAIL  Cont.drawing (6/0) differs, \
	    $(CHECK_METAL_CHANGE) $(ECO_SELFTEST)/block.gds $(ECO_SELFTEST)/cont.gds --def $(ECO_SELFTEST)/block.def $(ECO_SELFTEST)/block.def)
	$(call must_fail,metal change with a moved instance,$(ECO_SELFTEST)/moved_gds.log,FAIL  GatPoly.drawing (5/0) differs, \
	    $(CHECK_METAL_CHANGE) $(ECO_SELFTEST)/block.gds $(ECO_SELFTEST)/moved.gds --def $(ECO_SELFTEST)/block.def $(ECO_SELFTEST)/block.def)
	$(call must_fail,metal change with a moved component,$(ECO_SELFTEST)/moved_def.log,FAIL  instance u_second, \
	    $(CHECK_METAL_CHANGE) $(ECO_SELFTEST)/block.gds $(ECO_SELFTEST)/rewired.gds --def $(ECO_SELFTEST)/block.def $(ECO_SELFTEST)/moved.def)
	$(call must_fail,metal change without a GDS,$(ECO_SELFTEST)/missing.log,cannot be read, \
	    $(CHECK_METAL_CHANGE) $(ECO_SELFTEST)/block.gds $(ECO_SELFTEST)/none.gds --def $(ECO_SELFTEST)/block.def $(ECO_SELFTEST)/block.def)
	$(call must_fail,changed top with Activ,$(ECO_SELFTEST)/real_activ.log,FAIL  Activ.drawing (1/0) differs, \
	    $(CHECK_METAL_CHANGE) $(ECO_BASE)/6_final.gds $(ECO_SELFTEST)/real_activ.gds --def $(ECO_BASE)/6_final.def $(ECO_RESULTS)/6_final.def)

# IDCODE ON THE CHANGED NETLIST
# The IDCODE is read through the TAP of the variant's netlist, with the
# engines' final netlist and the kit's cell models, and must carry the new
# version over the base's other 28 bits.
ECO_IDCODE = $(shell printf '%X%07X' $(ECO_VERSION) $$((0x3C1D0001 & 0xFFFFFFF)))
ECO_IDCODE_OUT ?= $(ECO_CHECK_OUT)/idcode
ECO_IDCODE_NETLIST ?= $(ECO_RESULTS)/6_final.v
ECO_IDCODE_ARGUMENTS ?= +idcode=$(ECO_IDCODE)

check-eco-idcode:
	rm -rf $(ECO_IDCODE_OUT) && mkdir -p $(ECO_IDCODE_OUT)
	status=0; \
	for file in $(CHECK_ENGINE_NETLIST) $(ECO_IDCODE_NETLIST); do test -f $$file || { echo "FAIL eco idcode: no netlist $$file"; status=1; }; done; \
	sed -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' -e 's/buf (Q_N, int_fwire_IQN);/buf #0.1 (Q_N, int_fwire_IQN);/' \
	    $(CHECK_CELL_MODELS)/sg13g2_stdcell.v > $(ECO_IDCODE_OUT)/cells.v; \
	printf '%s\n' $(ECO_IDCODE_OUT)/cells.v $(CHECK_CELL_MODELS)/sg13g2_udp.v $(CHECK_SRAM_MODEL) $(CHECK_ENGINE_NETLIST) \
	    $(ECO_IDCODE_NETLIST) tb/netlist/idcode_netlist_tb.sv > $(ECO_IDCODE_OUT)/files.f; \
	test $$status -eq 0 || $(call check_verdict,check-eco-idcode,1)
	$(call check_simulate_netlist,$(ECO_IDCODE_OUT)/files.f,idcode_netlist_tb,$(ECO_IDCODE_OUT)/idcode.log,$(ECO_IDCODE_ARGUMENTS)); \
	    scripts/checks/sim_verdict.sh "eco idcode $(ECO_IDCODE)" $(ECO_IDCODE_OUT)/idcode.log $$? "idcode_netlist: IDCODE"; \
	    $(call check_verdict,check-eco-idcode,$$?)

# The read must fail on the base netlist, which still carries version 3, and
# without a netlist.
check-eco-idcode-selftest:
	mkdir -p $(ECO_SELFTEST)
	$(call must_fail,idcode on the base netlist,$(ECO_SELFTEST)/idcode_base.log,IDCODE after reset read 3c1d0001$(comma) expected 4c1d0001, \
	    $(MAKE) --no-print-directory check-eco-idcode ECO_IDCODE_OUT=$(ECO_SELFTEST)/idcode_base \
	    ECO_IDCODE_NETLIST=$(ECO_BASE)/6_final.v ECO_IDCODE_ARGUMENTS="-f $(TOP_ROOT)/tests/cases/metal_change/idcode_version_4.args")
	$(call must_fail,idcode without a netlist,$(ECO_SELFTEST)/idcode_missing.log,^FAIL eco idcode: no netlist, \
	    $(MAKE) --no-print-directory check-eco-idcode ECO_IDCODE_OUT=$(ECO_SELFTEST)/idcode_missing \
	    ECO_IDCODE_NETLIST=$(ECO_SELFTEST)/none.v)

# SIGN-OFF OF THE CHANGED TOP
# The layout, deck and timing checks run from the committed configuration,
# pointed at the variant. The RTL check and the frozen start need settings
# that it lacks, so they run from a run-time copy of it, whose design reads a
# run-time copy of the TAP with the new IDCODE, and whose start is the base
# layout. Each run has its own folder.
ECO_SIGNOFF = $(TOP_ROOT)/build/signoff/clu_top.$(ECO_VARIANT)
ECO_CONFIG = $(ECO_CHECK_OUT)/config
ECO_SIGNOFF_JOBS ?= 4
ECO_TOP_VAR = $(patsubst $(TOP_ROOT)/%,%,$(ECO_RESULTS))
ECO_BASE_VAR = $(patsubst $(TOP_ROOT)/%,%,$(ECO_BASE))
ECO_CONFIG_VAR = $(patsubst $(TOP_ROOT)/%,%,$(ECO_CONFIG))

signoff-eco-version:
	rm -rf $(ECO_CONFIG) && mkdir -p $(ECO_CONFIG)
	sed -E "s/(IDCODE +=) 32'h[0-9A-F_]+;/\1 32'h$(ECO_IDCODE);/" $(TOP_ROOT)/rtl/top/clu_tap.sv > $(ECO_CONFIG)/clu_tap.sv
	test "$$(grep -c "32'h$(ECO_IDCODE);" $(ECO_CONFIG)/clu_tap.sv)" -eq 1
	sed 's|"rtl/top/clu_tap.sv"|"$(ECO_CONFIG_VAR)/clu_tap.sv"|' $(TOP_ROOT)/design.json > $(ECO_CONFIG)/design.json
	test "$$(grep -c '"$(ECO_CONFIG_VAR)/clu_tap.sv"' $(ECO_CONFIG)/design.json)" -eq 1
	sed -e 's|^design = "design.json"$$|design = "$(ECO_CONFIG_VAR)/design.json"|' \
	    -e 's|^top = ".*"$$|top = "$(ECO_TOP_VAR)"|' $(TOP_ROOT)/signoff/clu_top.toml > $(ECO_CONFIG)/clu_top.toml
	printf '%s\n' '' '[frozen]' 'start = "$(ECO_BASE_VAR)/6_final.def"' \
	    'keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]' \
	    'reason = "a change of the IDCODE version in metal alone"' >> $(ECO_CONFIG)/clu_top.toml
	signoff validate $(ECO_CONFIG)/clu_top.toml
	cd $(TOP_ROOT) && signoff run signoff/clu_top.toml -D top=$(ECO_TOP_VAR) --only layout,decks,timing \
	    --out $(ECO_SIGNOFF) -j $(ECO_SIGNOFF_JOBS) | tee $(ECO_CHECK_OUT)/signoff.log; status=$${PIPESTATUS[0]}; \
	cd $(TOP_ROOT) && signoff run $(ECO_CONFIG)/clu_top.toml --only frozen,rtl \
	    --out $(ECO_SIGNOFF).function -j $(ECO_SIGNOFF_JOBS) | tee $(ECO_CHECK_OUT)/signoff_function.log; \
	    test $$status -eq 0 -a $${PIPESTATUS[0]} -eq 0

# SPARE QUERY
# The free spares of one cell in a level's final database, nearest first to
# the pins in SPARES_NEAR (instance/pin). flow/eco/spares.tcl holds the
# search, which a change script sources to take a spare into use.
SPARES_DB ?= $(ENGINE_STAGES)/6_final.odb
SPARES_CELL ?= sg13g2_inv_1
SPARES_INPUT ?= A
SPARES_OUTPUT ?= Y
SPARES_NEAR ?=
SPARES_REPORT ?= $(TOP_BUILD)/eco/spares/$(SPARES_CELL).txt

eco-spares:
	mkdir -p $(dir $(SPARES_REPORT))
	ECO_SPARES_DB=$(SPARES_DB) ECO_SPARES_CELL='$(SPARES_CELL)' ECO_SPARES_INPUT=$(SPARES_INPUT) ECO_SPARES_OUTPUT=$(SPARES_OUTPUT) \
	ECO_SPARES_NEAR='$(SPARES_NEAR)' ECO_SPARES_REPORT=$(SPARES_REPORT) \
	    $(call layout_script,$(TOP_ROOT)/flow/eco/spares.tcl,$(SPARES_REPORT:.txt=.log))
	head -4 $(SPARES_REPORT)

# SELF-TEST ON THE MAIN BUILD
# The version swap runs as a trial to version 4 into a variant of its own,
# which must pass the metal-alone check and read 4C1D0001 through its TAP.
# The metal-alone check and the IDCODE read then run on their bad inputs,
# against the trial and the base, and the swap and the spare query on
# theirs: a version out of range and a cell that no spare group holds.
ECO_TRIAL_VERSION := 4
ECO_TRIAL_VARIANT := version_trial
ECO_TRIAL = ECO_VERSION=$(ECO_TRIAL_VERSION) ECO_VARIANT=$(ECO_TRIAL_VARIANT)

eco-selftest:
	mkdir -p $(ECO_SELFTEST)
	$(MAKE) --no-print-directory eco-version $(ECO_TRIAL)
	$(MAKE) --no-print-directory check-metal-change check-eco-idcode $(ECO_TRIAL)
	$(MAKE) --no-print-directory check-metal-change-selftest check-eco-idcode-selftest $(ECO_TRIAL)
	$(call must_fail,version swap to version 16,$(ECO_SELFTEST)/version_16.log,version 16 is not a number from 0 to 15, \
	    $(MAKE) --no-print-directory eco-version ECO_VERSION=16 ECO_VARIANT=version_bad)
	$(call must_fail,spare query for a cell without spares,$(ECO_SELFTEST)/spares_none.log,no free spare sg13g2_nand4_1, \
	    $(MAKE) --no-print-directory eco-spares SPARES_CELL=sg13g2_nand4_1 SPARES_INPUT=A SPARES_REPORT=$(ECO_SELFTEST)/spares_none.txt)
