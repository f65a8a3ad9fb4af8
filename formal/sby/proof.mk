PROOF_BUILD ?= build/formal/visibility

.PHONY: proof proof-visibility proof-selftest

proof: proof-visibility proof-selftest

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
