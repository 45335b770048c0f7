# BENCH ON BROKEN RTL
# Each case applies a patch from tests/cases/bench_faults to a copy of the
# RTL, builds the bench on the copy as sign-off builds it, and runs one test,
# which must show the fault. Outside CI, since every build takes minutes.
BENCH_FAULTS_OUT ?= build/bench_faults
BENCH_FAULTS_CASES := tests/cases/bench_faults
BENCH_FAULTS_TIMEOUT := 120

.PHONY: bench-fault-demo

# $(call bench_fault,NAME,TEST,PLUSARGS) builds the bench on the RTL with
# NAME.patch applied (the RTL as it is where no such patch exists), into
# OUT/NAME, and runs TEST there with PLUSARGS.
define bench_fault
	rm -rf $(BENCH_FAULTS_OUT)/$(1) && mkdir -p $(BENCH_FAULTS_OUT)/$(1)
	cp -r rtl $(BENCH_FAULTS_OUT)/$(1)/rtl
	if [ -f $(BENCH_FAULTS_CASES)/$(1).patch ]; then patch -s -p1 -d $(BENCH_FAULTS_OUT)/$(1) < $(BENCH_FAULTS_CASES)/$(1).patch; fi
	$(call bench_build,clu_tb,$(CHECK_TIE_MODEL) $(patsubst rtl/%,$(BENCH_FAULTS_OUT)/$(1)/rtl/%,$(shell cat tb/clu_tb.f)),$(BENCH_FAULTS_OUT)/$(1)/bench)
	$(call bench_fault_run,$(1),$(2),$(3),$(2))
endef

# $(call bench_fault_run,NAME,TEST,PLUSARGS,LOG) runs TEST again on the bench
# built for NAME, into OUT/NAME/LOG.log.
define bench_fault_run
	timeout $(BENCH_FAULTS_TIMEOUT) $(BENCH_FAULTS_OUT)/$(1)/bench/obj/sim +test=$(2) $(3) +period_ns=7.142 \
	    > $(BENCH_FAULTS_OUT)/$(1)/$(4).log 2>&1; echo "$(1): test=$(2) $(3) ended with status $$?"
endef

# The span faults must give a wrong record of a wide root on lane 0 in the
# wide-root case of test=merge, run alone. The batch fault must pass that
# case and give a wrong record of a wide root in the case that takes the
# batches out of order. The lost cycle must bring the
# workload's figure below the bound. A source that leaves three idle cycles
# before every word, on the RTL as it is, must fail the workload run's
# held-lane check, since the engines then never hold a lane. A cycle lost
# only where the input FIFO runs dry must leave the workload run passing at
# its figure and make a record late in the case that times a lane's last
# words. A TAP whose status copy takes the old done after a request made
# while it waits must read done through a second run of test=status_sweep.
bench-fault-demo: $(CHECK_TIE_MODEL)
	$(call bench_fault,span_from_batch0,merge,+wide_only)
	$(call bench_fault,batch_copies_folded,merge,+wide_only)
	$(call bench_fault,batch0_only_idle,merge,+wide_only)
	$(call bench_fault_run,batch0_only_idle,merge,+orders_only,orders)
	$(call bench_fault,change_extra_gap,workload,)
	$(call bench_fault,slow_source,workload,+source_gap=3)
	$(call bench_fault,change_gap_nearly_empty,workload,)
	$(call bench_fault_run,change_gap_nearly_empty,merge,+tail_only,tail)
	$(call bench_fault,status_request_while_taken,status_sweep,)
	status=0; \
	for name in span_from_batch0 batch_copies_folded; do \
	    log=$(BENCH_FAULTS_OUT)/$$name/merge.log; \
	    grep -m 4 "^ERROR.*unexpected record.*lane 0 stream 0 .* count [2-9]" $$log; \
	    if grep -q "^ERROR.*unexpected record.*lane 0 stream 0 .* count [2-9]" $$log && ! grep -q "^BENCH PASS$$" $$log; then \
	        echo "PASS $$name: $$(grep "^wide_batches: .* errors$$" $$log)"; \
	    else echo "FAIL $$name: the wide-root case did not fail, see $$log"; status=1; fi; \
	done; \
	log=$(BENCH_FAULTS_OUT)/batch0_only_idle/merge.log; \
	orders=$(BENCH_FAULTS_OUT)/batch0_only_idle/orders.log; \
	grep "^wide_batches: .* errors$$" $$log; \
	grep -m 4 "^ERROR.*unexpected record.*lane 0 stream 0 .* count [2-9]" $$orders; \
	if grep -q "^BENCH PASS$$" $$log && grep -q "^ERROR.*unexpected record.*lane 0 stream 0 .* count [2-9]" $$orders \
	    && ! grep -q "^BENCH PASS$$" $$orders; then \
	    echo "PASS batch0_only_idle: $$(grep "^wide_orders: .* errors$$" $$orders)"; \
	else echo "FAIL batch0_only_idle: the wide-root case failed or the out-of-order case passed, see $$log and $$orders"; status=1; fi; \
	log=$(BENCH_FAULTS_OUT)/change_extra_gap/workload.log; \
	grep "^lane [0-9]:\|^FIGURE throughput_pct\|^ERROR" $$log | head -8; \
	figure=$$(sed -n 's/^FIGURE throughput_pct //p' $$log); \
	if grep -q "lane [0-9] was not held" $$log || { [ -n "$$figure" ] && awk -v figure=$$figure 'BEGIN { exit !(figure < 100.0) }'; }; then \
	    echo "PASS change_extra_gap: throughput figure $$figure"; \
	else echo "FAIL change_extra_gap: the workload run kept its figure ($$figure), see $$log"; status=1; fi; \
	log=$(BENCH_FAULTS_OUT)/slow_source/workload.log; \
	grep -m 4 "was not held" $$log; \
	if grep -q "lane [0-9] was not held" $$log && ! grep -q "^BENCH PASS$$" $$log; then \
	    echo "PASS slow_source: the held-lane check failed"; \
	else echo "FAIL slow_source: the held-lane check did not fire, see $$log"; status=1; fi; \
	log=$(BENCH_FAULTS_OUT)/change_gap_nearly_empty/workload.log; \
	tail=$(BENCH_FAULTS_OUT)/change_gap_nearly_empty/tail.log; \
	grep "^FIGURE throughput_pct" $$log; \
	grep -m 4 "^ERROR.*tail: the record of pixel" $$tail; \
	if grep -q "^BENCH PASS$$" $$log && grep -q "^ERROR.*tail: the record of pixel" $$tail && ! grep -q "^BENCH PASS$$" $$tail; then \
	    echo "PASS change_gap_nearly_empty: $$(grep "^tail: .* errors$$" $$tail)"; \
	else echo "FAIL change_gap_nearly_empty: the workload run failed or the tail case passed, see $$log and $$tail"; status=1; fi; \
	log=$(BENCH_FAULTS_OUT)/status_request_while_taken/status_sweep.log; \
	grep -m 4 "^ERROR.*request_sweep: .*while the second run holds the lanes" $$log; \
	if grep -q "^ERROR.*request_sweep: .*while the second run holds the lanes" $$log && ! grep -q "^BENCH PASS$$" $$log; then \
	    echo "PASS status_request_while_taken: $$(grep -c '^ERROR.*request_sweep: ' $$log) request sweep errors"; \
	else echo "FAIL status_request_while_taken: the second run's status read did not fail, see $$log"; status=1; fi; \
	$(call check_verdict,bench-fault-demo,$$status)
