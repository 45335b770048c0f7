# TAP STATUS PROOF
# Model checking of the TAP's copy of the BIST status against the BIST
# sequencer, with every synchronizer free to resolve either way near an
# edge. The proof and the covers must both pass; an undecided proof or a
# time-out fails.
STATUS_PROOF_OUT ?= build/checks/status_proof
STATUS_PROOF_TAP ?= rtl/top/clu_tap.sv
STATUS_PROOF_TIMEOUT ?= 900

.PHONY: check-status-proof status-proof-selftest

check-status-proof:
	rm -rf $(STATUS_PROOF_OUT) && mkdir -p $(STATUS_PROOF_OUT)
	cp formal/clu_tap_status.sby formal/clu_tap_status_proof.sv formal/sync_2ff_formal.v formal/tie_cell_formal.sv \
	    rtl/top/clu_bist_sequencer.sv $(STATUS_PROOF_OUT)/
	cp $(STATUS_PROOF_TAP) $(STATUS_PROOF_OUT)/clu_tap.sv
	cd $(STATUS_PROOF_OUT) && timeout $(STATUS_PROOF_TIMEOUT) sby -f clu_tap_status.sby prove cover > sby.log 2>&1; \
	    status=$$?; \
	    grep -E "summary: (engine|  failed|counterexample)|DONE" sby.log; \
	    test "$$(grep -c 'DONE (PASS, rc=0)' sby.log)" -eq 2 || status=1; \
	    $(call check_verdict,check-status-proof,$$status)

# The release 1.5 TAP read done with no fail bit through a run that its
# request started just after the previous run ended.
status-proof-selftest:
	mkdir -p $(SELFTEST_OUT)
	$(call must_fail,status proof,$(SELFTEST_OUT)/status_proof.log,failed assertion clu_tap_status_proof.assert_running, \
	    $(MAKE) --no-print-directory check-status-proof STATUS_PROOF_OUT=$(SELFTEST_OUT)/status_proof \
	    STATUS_PROOF_TAP=tests/cases/status_proof/clu_tap_release_1_5.sv)
