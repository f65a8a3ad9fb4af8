RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIMEOUT ?= 300
HERE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD ?= $(HERE)/../../build/murphi

# configurations: model, then constants replaced in the copy
messages.model := messages
messages.set :=
messages-shared-pair.model := messages
messages-shared-pair.set := HASH=0
messages-half-shared.model := messages
messages-half-shared.set := HASH=2
messages-commands.model := messages
messages-commands.set := HASH=0 CPU_COMMANDS=4 SCRUB_READS=0 LOOKUPS=0
messages-reloc2.model := messages
messages-reloc2.set := HASH=0 RELOC_HOLES=2 CPU_COMMANDS=4 SCRUB_READS=0 LOOKUPS=0
messages-serialized.model := messages
messages-serialized.set := SERIALIZED=true VISIBILITY_BOUND=30
pipeline-mac.model := pipeline
pipeline-mac.set := PREFIX_UPDATES=false
pipeline-mac-shared-pair.model := pipeline
pipeline-mac-shared-pair.set := HASH=0 PREFIX_UPDATES=false
pipeline-prefix.model := pipeline
pipeline-prefix.set := MAC_UPDATES=false
pipeline-quarantine.model := pipeline
pipeline-quarantine.set := FLAGS=true MARKED=1 TABLE_UPDATES=false PREFIX_UPDATES=false
messages-quarantine.model := messages
messages-quarantine.set := FLAGS=true COUNT_WRITES=true LOOKUPS=0
messages-quarantine-plan-check.model := messages
messages-quarantine-plan-check.set := FLAGS=true COUNT_WRITES=true SCRUB_FLAG=false LOOKUPS=0
messages-quarantine-commands.model := messages
messages-quarantine-commands.set := FLAGS=true HASH=0 CPU_COMMANDS=3 SCRUB_READS=0 LOOKUPS=0
scrub.model := scrub
scrub.set :=
scrub-wide.model := scrub
scrub-wide.set := CPU_COMMANDS=3 SCRUB_READS=2 LOOKUPS=2
scrub-no-prefix-aging.model := scrub
scrub-no-prefix-aging.set := PREFIX_AGING=false CPU_COMMANDS=3 SCRUB_READS=2
scrub-ordered-aging.model := scrub
scrub-ordered-aging.set := HOLD_INTAKE=false SCRUB_CORRECTED=false
handshake.model := handshake
handshake.set :=

PASS_RUNS := messages messages-shared-pair messages-half-shared messages-commands \
	messages-reloc2 messages-serialized messages-quarantine messages-quarantine-plan-check \
	messages-quarantine-commands pipeline-mac pipeline-mac-shared-pair pipeline-prefix pipeline-quarantine \
	scrub scrub-wide scrub-no-prefix-aging scrub-ordered-aging handshake

# naive rules: model, constants, and the check that must fail
naive-retention.model := messages
naive-retention.set := NAIVE_RETENTION=true SCRUB_READS=0 LOOKUPS=0
naive-retention.expect := insert missed a binding the update order holds
naive-write-back.model := messages
naive-write-back.set := NAIVE_RETENTION=true CPU_COMMANDS=1 LOOKUPS=0
naive-write-back.expect := invariant "data" failed
naive-aging.model := messages
naive-aging.set := NAIVE_AGING=true CPU_COMMANDS=1 LOOKUPS=0
naive-aging.expect := aging delete removed a binding renewed since its scrub read
naive-quarantine.model := messages
naive-quarantine.set := FLAGS=true COUNT_WRITES=true SCRUB_FLAG=false AGING_PLAN_FLAG=false LOOKUPS=0
naive-quarantine.expect := aging delete removed a quarantined binding
naive-quarantine-plan.model := messages
naive-quarantine-plan.set := FLAGS=true COUNT_WRITES=true AGING_PLAN_FLAG=false LOOKUPS=0
naive-quarantine-plan.expect := aging delete removed a quarantined binding
naive-hit-drain.model := messages
naive-hit-drain.set := NAIVE_HIT_DRAIN=true CPU_COMMANDS=1 SCRUB_READS=0
naive-hit-drain.expect := hit credited to a binding that was deleted
naive-count-forward.model := messages
naive-count-forward.set := NAIVE_COUNT_FORWARD=true
naive-count-forward.expect := aging delete removed a binding renewed since its scrub read
serialized-scrub.model := messages
serialized-scrub.set := SERIALIZED=true SERIALIZE_SCRUB=false VISIBILITY_BOUND=30 CPU_COMMANDS=1 LOOKUPS=0
serialized-scrub.expect := invariant "data" failed
tight-bound.model := messages
tight-bound.set := HASH=0 CPU_COMMANDS=4 SCRUB_READS=0 LOOKUPS=0 VISIBILITY_BOUND=3*LATENCY+2*RELOC_HOLES-2
tight-bound.expect := write hole later than the visibility bound
naive-retention-mac.model := pipeline
naive-retention-mac.set := NAIVE_RETENTION=true TABLE_UPDATES=false PREFIX_UPDATES=false
naive-retention-mac.expect := mac lookup outside the update order
naive-retention-prefix.model := pipeline
naive-retention-prefix.set := NAIVE_RETENTION=true TABLE_UPDATES=false MAC_UPDATES=false
naive-retention-prefix.expect := prefix lookup outside the update order
write-at-issue.model := pipeline
write-at-issue.set := WRITE_AT_ISSUE=true TABLE_UPDATES=false MAC_UPDATES=false
write-at-issue.expect := prefix lookup outside the update order
split-move.model := pipeline
split-move.set := SPLIT_MOVE=true TABLE_UPDATES=false PREFIX_UPDATES=false
split-move.expect := binding found in two slots
tight-bound-pipeline.model := pipeline
tight-bound-pipeline.set := HASH=0 PREFIX_UPDATES=false VISIBILITY_BOUND=3*STAGES+2+3*HOLE_DELAY
tight-bound-pipeline.expect := write hole later than the visibility bound
naive-flag-forward.model := pipeline
naive-flag-forward.set := FLAGS=true MARKED=0 NAIVE_FLAG_FORWARD=true TABLE_UPDATES=false PREFIX_UPDATES=false
naive-flag-forward.expect := quarantine flag outside the update order
naive-slot.model := pipeline
naive-slot.set := NAIVE_SLOT=true TABLE_UPDATES=false PREFIX_UPDATES=false HASH=0
naive-slot.expect := read hole issued for
naive-trie-write-back.model := scrub
naive-trie-write-back.set := HOLD_INTAKE=false
naive-trie-write-back.expect := write-back restores a word the update order has changed
naive-record-write-back.model := scrub
naive-record-write-back.set := HOLD_INTAKE=false SCRUB_FIRST=3 PREFIX_AGING=false
naive-record-write-back.expect := write-back restores a word the update order has changed
naive-prefix-aging.model := scrub
naive-prefix-aging.set := AGING_RECHECK=false
naive-prefix-aging.expect := aging delete removed a prefix renewed since its scrub read
naive-aging-order.model := scrub
naive-aging-order.set := HOLD_INTAKE=false AGING_ORDERED=false SCRUB_CORRECTED=false
naive-aging-order.expect := aging delete removed a prefix renewed since its scrub read
scrub-beside-plan.model := scrub
scrub-beside-plan.set := SCRUB_WHEN_EMPTY=false
scrub-beside-plan.expect := write-back restores a word the update order has changed
naive-retention-scrub.model := scrub
naive-retention-scrub.set := NAIVE_RETENTION=true SCRUB_READS=0 LOOKUPS=0
naive-retention-scrub.expect := plan decided from words outside the update order
tight-bound-scrub.model := scrub
tight-bound-scrub.set := VISIBILITY_BOUND=3
tight-bound-scrub.expect := write hole later than the visibility bound
handshake-kept-state.model := handshake
handshake-kept-state.set := OWN_LOSS_PATTERN=false
handshake-kept-state.expect := deadlock

FAIL_RUNS := naive-retention naive-write-back naive-aging naive-quarantine naive-quarantine-plan \
	naive-hit-drain naive-count-forward serialized-scrub tight-bound naive-retention-mac \
	naive-retention-prefix write-at-issue split-move tight-bound-pipeline naive-flag-forward naive-slot \
	naive-trie-write-back naive-record-write-back naive-prefix-aging naive-aging-order scrub-beside-plan \
	naive-retention-scrub tight-bound-scrub handshake-kept-state

# planted faults, for checks no naive rule reaches.  the pipeline placement
# fault runs without the observed lookup, which would report it first.
mutant-port-lane.model := pipeline
mutant-port-lane.set := MAC_UPDATES=false PREFIX_UPDATES=false
mutant-port-lane.edit := s|      portTable\[1\] := n.tableTag;||
mutant-port-lane.expect := port read outside the update order
mutant-vlan-stage.model := pipeline
mutant-vlan-stage.set := MAC_UPDATES=false PREFIX_UPDATES=false
mutant-vlan-stage.edit := s|s = VLAN_STAGE) then vlanTable|s = VLAN_STAGE + 1) then vlanTable|
mutant-vlan-stage.expect := vlan read outside the update order
mutant-placement.model := messages
mutant-placement.set := SCRUB_READS=0 LOOKUPS=0
mutant-placement.edit := s|addWrite(n, free, w,|addWrite(n, (free + 1) % SLOTS, w,|
mutant-placement.expect := invariant "ownership" failed
mutant-fifo-order.model := messages
mutant-fifo-order.set := FIFO_DEPTH=2 SCRUB_READS=0 LOOKUPS=0
mutant-fifo-order.edit := s|fifo\[0\]\.|fifo[fifoCount - 1].|g
mutant-fifo-order.expect := status out of command order
mutant-message.model := messages
mutant-message.set := SCRUB_READS=0 LOOKUPS=0
mutant-message.edit := s|pipe\[0\].hole := RELOC_HOLE;|pipe[0].hole := PLAN_HOLE;|
mutant-message.expect := plan data for a plan not reading
mutant-quarantine-count.model := messages
mutant-quarantine-count.set := FLAGS=true CPU_COMMANDS=1 LOOKUPS=0
mutant-quarantine-count.edit := s|COUNT_KEEP, 0, true, p.seen\[p.slot\].flag)|COUNT_KEEP, 0, true, false)|
mutant-quarantine-count.expect := invariant "quarantined count" failed
mutant-placement-pipeline.model := pipeline
mutant-placement-pipeline.set := TABLE_UPDATES=false PREFIX_UPDATES=false
mutant-placement-pipeline.edit := s|addMac(n, free, w);|addMac(n, (free + 1) % SLOTS, w);|;s|^      observer.state = OBSERVER_WAITING$$|      false|
mutant-placement-pipeline.expect := invariant "ownership" failed

mutant-fifo-order-scrub.model := scrub
mutant-fifo-order-scrub.set := FIFO_DEPTH=2 SCRUB_READS=0 LOOKUPS=0
mutant-fifo-order-scrub.edit := s|fifo\[0\]\.|fifo[fifoCount - 1].|g
mutant-fifo-order-scrub.expect := status out of command order
mutant-record-ownership.model := scrub
mutant-record-ownership.set := SCRUB_READS=0 LOOKUPS=0
mutant-record-ownership.edit := s|^  addWrite(n, 3 + id, x);$$||
mutant-record-ownership.expect := invariant "ownership" failed

MUTANT_RUNS := mutant-port-lane mutant-vlan-stage mutant-placement mutant-fifo-order \
	mutant-message mutant-quarantine-count mutant-placement-pipeline mutant-fifo-order-scrub \
	mutant-record-ownership

.PHONY: model model-naive model-mutants tool $(addprefix pass-,$(PASS_RUNS)) \
	$(addprefix fail-,$(FAIL_RUNS) $(MUTANT_RUNS))

model: $(addprefix pass-,$(PASS_RUNS))
model-naive: $(addprefix fail-,$(FAIL_RUNS))
model-mutants: $(addprefix fail-,$(MUTANT_RUNS))

tool:
	@command -v $(RUMUR) >/dev/null || { echo "error: $(RUMUR) is not installed (apt-get install rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "error: $(CC) is not installed"; exit 1; }
	@mkdir -p $(BUILD)

# build one run.  rumur has no option to undefine idle fields, so the models
# undefine them and the verifier fails on any read of an undefined field.
define build_run
	@set -e; cp $(HERE)/$($(1).model).m $(BUILD)/$(1).m; \
	for s in $($(1).set); do \
	  c=$${s%%=*}; v=$${s#*=}; \
	  grep -q "^  $$c: " $(BUILD)/$(1).m || { echo "error: $(1): no constant $$c"; exit 1; }; \
	  sed -i "s/^  $$c: .*;/  $$c: $$v;/" $(BUILD)/$(1).m; \
	done; \
	if [ -n '$($(1).edit)' ]; then \
	  sed -i '$($(1).edit)' $(BUILD)/$(1).m; \
	  ! cmp -s $(HERE)/$($(1).model).m $(BUILD)/$(1).m || { echo "error: $(1): edit changed nothing"; exit 1; }; \
	fi
	@$(RUMUR) --quiet --deadlock-detection stuck --threads $(THREADS) -o $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) -O2 -mcx16 -std=c11 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

define summary
	sed -n 's/^\t\([0-9]* states\), [0-9]* rules fired in \([0-9]*s\)\./\1 in \2/p' $(BUILD)/$(1).log | tail -1
endef

$(addprefix pass-,$(PASS_RUNS)): pass-%: tool
	$(call build_run,$*)
	@rc=0; timeout $(TIMEOUT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || rc=$$?; \
	if [ $$rc -eq 124 ]; then echo "FAIL $*: time-out after $(TIMEOUT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "FAIL $*: $$(grep -A2 'error trace for' $(BUILD)/$*.log | tail -1 | sed 's/^\t*//') (rc $$rc, see $(BUILD)/$*.log)"; exit 1; fi; \
	echo "pass $*: $$($(call summary,$*))"

$(addprefix fail-,$(FAIL_RUNS) $(MUTANT_RUNS)): fail-%: tool
	$(call build_run,$*)
	@rc=0; timeout $(TIMEOUT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || rc=$$?; \
	if [ $$rc -eq 124 ]; then echo "FAIL $*: time-out after $(TIMEOUT) s"; exit 1; fi; \
	if [ $$rc -eq 0 ]; then echo "FAIL $*: naive variant passed"; exit 1; fi; \
	if ! grep -A2 'error trace for' $(BUILD)/$*.log | grep -qF '$($*.expect)'; then \
	  echo "FAIL $*: failed on another check: $$(grep -A2 'error trace for' $(BUILD)/$*.log | tail -1)"; exit 1; fi; \
	echo 'fails as expected $*: $($*.expect),' "$$($(call summary,$*))"
