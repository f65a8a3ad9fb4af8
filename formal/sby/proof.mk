PROOF_BUILD ?= build/formal/visibility

.PHONY: proof proof-visibility proof-selftest proof-scrub-selftest

proof: proof-visibility proof-selftest proof-scrub-selftest

# k-induction must prove the bound of rtl/update/update_schedule.sv; a timeout or an undecided run fails
proof-visibility:
	@mkdir -p $(PROOF_BUILD)
	@rm -rf $(PROOF_BUILD)/visibility_prove
	timeout 900 sby -f -d $(PROOF_BUILD)/visibility_prove formal/sby/visibility.sby prove > $(PROOF_BUILD)/prove.log 2>&1 || true
	@tail -3 $(PROOF_BUILD)/prove.log
	@grep -q 'DONE (PASS, rc=0)' $(PROOF_BUILD)/prove.log || { echo "FAIL proof-visibility"; exit 1; }
	@echo "proof-visibility: bound of $$(sed -n 's/^ *localparam int VISIBILITY_BOUND = \([0-9]*\);.*/\1/p' rtl/update/update_schedule.sv) cycles proved"

# without its ranking invariant, a bound of 80 cycles must be broken by a trace
proof-selftest:
	@mkdir -p $(PROOF_BUILD)
	@rm -rf $(PROOF_BUILD)/visibility_short
	timeout 900 sby -f -d $(PROOF_BUILD)/visibility_short formal/sby/visibility.sby short > $(PROOF_BUILD)/short.log 2>&1 || true
	@grep -q 'DONE (FAIL, rc=2)' $(PROOF_BUILD)/short.log || { echo "FAIL proof-selftest: a bound of 80 cycles was not broken"; exit 1; }
	@echo "proof-selftest: a bound of 80 cycles is broken as it must be"

# a schedule that takes a scrub hole while it holds a plan or an entry must fail the proof
proof-scrub-selftest:
	@mkdir -p $(PROOF_BUILD)/scrub
	@rm -rf $(PROOF_BUILD)/scrub/visibility_prove
	@sed 's/if (hole_free && scrub_request && !busy) begin/if (hole_free \&\& scrub_request) begin/' \
	  rtl/update/update_schedule.sv > $(PROOF_BUILD)/scrub/update_schedule.sv
	@cmp -s rtl/update/update_schedule.sv $(PROOF_BUILD)/scrub/update_schedule.sv \
	  && { echo "FAIL proof-scrub-selftest: the scrub hole condition was not found"; exit 1; } || true
	@sed 's#^rtl/update/update_schedule.sv#$(abspath $(PROOF_BUILD))/scrub/update_schedule.sv#' formal/sby/visibility.sby \
	  > $(PROOF_BUILD)/scrub/visibility.sby
	timeout 900 sby -f -d $(PROOF_BUILD)/scrub/visibility_prove $(PROOF_BUILD)/scrub/visibility.sby prove \
	  > $(PROOF_BUILD)/scrub/prove.log 2>&1 || true
	@grep -q 'DONE (FAIL, rc=2)' $(PROOF_BUILD)/scrub/prove.log && grep -q 'Assert failed in update_schedule' $(PROOF_BUILD)/scrub/prove.log \
	  || { echo "FAIL proof-scrub-selftest: a scrub hole beside a plan was not caught"; exit 1; }
	@echo "proof-scrub-selftest: a scrub hole taken beside a plan or an entry is caught"
