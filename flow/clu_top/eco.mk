# METAL CHANGE OF THE IDCODE VERSION
# The signed-off top is changed in metal alone into a flow variant of its
# own, so that the base results stay. ECO_VERSION is the new version field
# (IDCODE bits 31 to 28).
ECO_VERSION ?= 2
ECO_VARIANT ?= eco_version
ECO_BASE = $(TOP_RESULTS)
ECO_RESULTS = $(TOP_BUILD)/flow/results/ihp-sg13g2/clu_top/$(ECO_VARIANT)
ECO_REPORTS = $(TOP_BUILD)/flow/reports/ihp-sg13g2/clu_top/$(ECO_VARIANT)
ECO_LOGS = $(TOP_BUILD)/flow/logs/ihp-sg13g2/clu_top/$(ECO_VARIANT)
ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT) -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

.PHONY: eco-version

# The variant's finish is the flow's own: its report stage writes the
# database, DEF, netlist and parasitics, and the GDS is merged as for the
# base. The DEF is then written again from the database, as the base's is.
eco-version:
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ECO_BASE=$(ECO_BASE) ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) ECO_VERSION=$(ECO_VERSION) \
	    $(call layout_script,$(TOP_ROOT)/flow/clu_top/eco_version.tcl,$(ECO_LOGS)/6_0_eco_version.log)
	grep -E "^(version bit|nets rerouted|cells unchanged)|DRT-0199|ANT-0002|^Total (wire length|number of vias) =" \
	    $(ECO_LOGS)/6_0_eco_version.log
	cp $(ECO_BASE)/6_1_fill.sdc $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds
	cd $(ECO_RESULTS) && STAGE=6_final $(LAYOUT_EXE) -exit -no_init $(TOP_STAGE_DEF) > 6_final.def.log 2>&1 \
	    || { tail 6_final.def.log; exit 1; }
	ls -l $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds
