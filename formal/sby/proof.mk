PROOF_BUILD ?= build/formal/visibility

.PHONY: proof proof-visibility proof-selftest proof-scrub-selftest proof-slot-selftest

proof: proof-visibility proof-selftest proof-scrub-selftest proof-slot-selftest

# k-induction must prove the bound of rtl/update/update_schedule.sv; a timeout or an undecided run fails
proof-visibility:
	@mkdir -p $(PROOF_BUILD)
	@rm -rf $(PROOF_BUILD)/visibility_prove
	timeout 900 sby -f -d $(PROOF_BUILD)/visibility_prove formal/sby/visibility.sby prove > $(PROOF_BUILD)/prove.log 2>&1 || true
	@tail -3 $(PROOF_BUILD)/prove.log
	@grep -q 'DONE (PASS, rc=0)' $(PROOF_BUILD)/prove.log || { echo "FAIL proof-visibility"; exit 1; }
	@bound=$$(sed -n 's/^ *localparam int VISIBILITY_BOUND = \([0-9]*\);.*/\1/p' rtl/update/update_schedule.sv); \
	  test -n "$$bound" || { echo "FAIL proof-visibility: VISIBILITY_BOUND not found"; exit 1; }; \
	  echo "proof-visibility: $$((bound - 1)) cycles to the choice of the write hole proved, so a visibility bound of $$bound cycles"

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

# a registered planning hole that keeps the slot of its choice when the plan ahead is decided must break an
# assertion within 90 cycles
proof-slot-selftest:
	@mkdir -p $(PROOF_BUILD)/slot
	@rm -rf $(PROOF_BUILD)/slot/visibility_slot
	@sed 's/hole_slot <= chose_slot \&\& !decide;/hole_slot <= chose_slot;/' \
	  rtl/update/update_schedule.sv > $(PROOF_BUILD)/slot/update_schedule.sv
	@cmp -s rtl/update/update_schedule.sv $(PROOF_BUILD)/slot/update_schedule.sv \
	  && { echo "FAIL proof-slot-selftest: the registered slot was not found"; exit 1; } || true
	@sed 's#^rtl/update/update_schedule.sv#$(abspath $(PROOF_BUILD))/slot/update_schedule.sv#' formal/sby/visibility.sby \
	  > $(PROOF_BUILD)/slot/visibility.sby
	timeout 900 sby -f -d $(PROOF_BUILD)/slot/visibility_slot $(PROOF_BUILD)/slot/visibility.sby slot \
	  > $(PROOF_BUILD)/slot/prove.log 2>&1 || true
	@grep -q 'DONE (FAIL, rc=2)' $(PROOF_BUILD)/slot/prove.log && grep -q 'Assert failed in update_schedule' $(PROOF_BUILD)/slot/prove.log \
	  || { echo "FAIL proof-slot-selftest: a planning hole issued for a moved slot was not caught"; exit 1; }
	@echo "proof-slot-selftest: a planning hole issued for the slot of its choice after the plans moved is caught"
