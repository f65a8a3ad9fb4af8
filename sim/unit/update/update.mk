UPDATE_BUILD ?= build/sim/update
UPDATE_VECTORS := tests/cases/model/updates/updates.txt
UPDATE_PROTOCOL := $(sort $(wildcard tests/cases/update_protocol/*.txt))
UPDATE_BOUND ?= $(shell sed -n 's/^ *localparam int VISIBILITY_BOUND = \([0-9]*\);.*/\1/p' rtl/update/update_schedule.sv)
UPDATE_TOOL := python3 sim/unit/update/update_cases.py
UPDATE_RTL := rtl/pkg/ermine_pkg.sv rtl/lookup/lookup_pkg.sv rtl/update/update_pkg.sv rtl/pkg/management_pkg.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lookup/*.sv))) \
  rtl/update/update_encode.sv rtl/update/update_fifo.sv rtl/update/update_schedule.sv \
  rtl/update/update_free_list.sv rtl/update/update_mac_plan.sv rtl/update/update_trie_plan.sv \
  rtl/update/update_engine.sv
UPDATE_ENGINE_RTL := rtl/pkg/ermine_pkg.sv rtl/lookup/lookup_pkg.sv rtl/pkg/management_pkg.sv rtl/lookup/lookup_hash_fill.sv \
  rtl/lookup/lookup_hash_table.sv rtl/lookup/lookup_lutram.sv $(filter rtl/update/%,$(UPDATE_RTL))
UPDATE_TB := sim/models/DP16KD.sv sim/unit/update/update_engine_tb.sv
UPDATE_SIM := $(UPDATE_BUILD)/Vupdate_engine_tb
UPDATE_RUN = $(UPDATE_SIM) +bound=$(UPDATE_BOUND) +verilator+rand+reset+2

.PHONY: update-unit update-replay update-protocol update-storm update-prefix-storm update-selftest update-lint \
	update-sweep

update-unit: update-replay update-storm update-prefix-storm update-selftest update-protocol

$(UPDATE_SIM): $(UPDATE_RTL) $(UPDATE_TB)
	@mkdir -p $(UPDATE_BUILD)
	@test -n "$(UPDATE_BOUND)" || { echo "update-unit: no VISIBILITY_BOUND in rtl/update/update_schedule.sv"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint \
	  -Wno-style -O1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module update_engine_tb \
	  -Mdir $(UPDATE_BUILD)/obj -o ../Vupdate_engine_tb -j 4 $(UPDATE_RTL) $(UPDATE_TB) \
	  > $(UPDATE_BUILD)/build.log 2>&1 || { tail -20 $(UPDATE_BUILD)/build.log; exit 1; }

# the vectors back to back and one command at a time, every status, hole count and word compared
update-replay: $(UPDATE_SIM)
	@for spacing in 0 100; do \
	  $(UPDATE_TOOL) replay $(UPDATE_VECTORS) $(UPDATE_BUILD)/replay-$$spacing.cmd --spacing $$spacing; \
	  $(UPDATE_RUN) +commands=$(UPDATE_BUILD)/replay-$$spacing.cmd +status=$(UPDATE_BUILD)/replay-$$spacing.status \
	    +seed=1 +verilator+seed+1 > $(UPDATE_BUILD)/replay-$$spacing.log 2>&1; \
	  grep -E '^(ERROR|update_engine_tb)' $(UPDATE_BUILD)/replay-$$spacing.log | head -20; \
	  grep -q '^PASS$$' $(UPDATE_BUILD)/replay-$$spacing.log || { echo "FAIL update-replay spacing $$spacing"; exit 1; }; \
	  $(UPDATE_TOOL) compare $(UPDATE_VECTORS) $(UPDATE_BUILD)/replay-$$spacing.status \
	    || { echo "FAIL update-replay spacing $$spacing"; exit 1; }; \
	done

# every protocol counterexample; a case that cannot be run fails
update-protocol: $(UPDATE_SIM)
	@test -n "$(UPDATE_PROTOCOL)" || { echo "FAIL update-protocol: no cases in tests/cases/update_protocol"; exit 1; }
	@failed=""; \
	for case in $(UPDATE_PROTOCOL); do \
	  name=$$(basename $$case .txt); \
	  if ! $(UPDATE_TOOL) protocol $$case $(UPDATE_BUILD)/$$name.cmd $(UPDATE_BUILD)/$$name.lookups \
	    $(UPDATE_BUILD)/$$name.expect $(UPDATE_BUILD)/$$name.scrubs; then failed="$$failed $$name"; continue; fi; \
	  $(UPDATE_RUN) +commands=$(UPDATE_BUILD)/$$name.cmd +lookups=$(UPDATE_BUILD)/$$name.lookups +script \
	    +scrubs=$(UPDATE_BUILD)/$$name.scrubs +period=300 \
	    +log=$(UPDATE_BUILD)/$$name.events +status=$(UPDATE_BUILD)/$$name.status \
	    +seed=1 +verilator+seed+1 > $(UPDATE_BUILD)/$$name.log 2>&1; \
	  if ! grep -q '^PASS$$' $(UPDATE_BUILD)/$$name.log; then \
	    grep '^ERROR' $(UPDATE_BUILD)/$$name.log | head -5; failed="$$failed $$name"; continue; fi; \
	  if $(UPDATE_TOOL) protocol-check $(UPDATE_BUILD)/$$name.expect $(UPDATE_BUILD)/$$name.events \
	    $(UPDATE_BUILD)/$$name.status $(UPDATE_BUILD)/$$name.check > $(UPDATE_BUILD)/$$name.compare; then \
	    echo "$$name: $$(tail -1 $(UPDATE_BUILD)/$$name.compare)"; \
	  else cat $(UPDATE_BUILD)/$$name.compare; failed="$$failed $$name"; fi; \
	done; \
	test -z "$$failed" || { echo "FAIL update-protocol:$$failed"; exit 1; }

# random storms at the rated update rate against the model, lookups on both lanes, with paced scrub reads (a
# second every 4,000 cycles, AGING_PERIOD 48), forced scrub reads of the crowded buckets and stalled reports
update-storm: $(UPDATE_SIM)
	@for run in 1:1000: 2:600:--prefix-aging; do \
	  seed=$${run%%:*}; rest=$${run#*:}; flags=$${rest#*:}; \
	  $(UPDATE_TOOL) storm $(UPDATE_BUILD)/storm-$$seed.cmd $(UPDATE_BUILD)/storm-$$seed.lookups --seed $$seed \
	    --commands $${rest%%:*} --scrubs $(UPDATE_BUILD)/storm-$$seed.scrubs $$flags; \
	  $(UPDATE_RUN) +commands=$(UPDATE_BUILD)/storm-$$seed.cmd +lookups=$(UPDATE_BUILD)/storm-$$seed.lookups \
	    +scrubs=$(UPDATE_BUILD)/storm-$$seed.scrubs +pulse=4000 +period=48 +stall=50 \
	    +log=$(UPDATE_BUILD)/storm-$$seed.events +status=$(UPDATE_BUILD)/storm-$$seed.status \
	    +seed=$$seed +verilator+seed+$$seed > $(UPDATE_BUILD)/storm-$$seed.log 2>&1; \
	  grep -E '^(ERROR|update_engine_tb)' $(UPDATE_BUILD)/storm-$$seed.log | head -20; \
	  grep -q '^PASS$$' $(UPDATE_BUILD)/storm-$$seed.log || { echo "FAIL update-storm seed $$seed"; exit 1; }; \
	  $(UPDATE_TOOL) check $(UPDATE_BUILD)/storm-$$seed.cmd $(UPDATE_BUILD)/storm-$$seed.events \
	    $(UPDATE_BUILD)/storm-$$seed.status $(UPDATE_BUILD)/storm-$$seed.check --aging $$flags \
	    || { echo "FAIL update-storm seed $$seed"; exit 1; }; \
	done

# prefix updates alone: back to back they must be served at the rated rate of one million a second (75 core
# cycles each) or faster, and a storm of them with prefix hit counts at the rated rate is checked against the model
update-prefix-storm: $(UPDATE_SIM)
	@for run in rate:0:0 storm:75:0.1; do \
	  name=prefix-$$(echo $$run | cut -d: -f1); \
	  $(UPDATE_TOOL) storm $(UPDATE_BUILD)/$$name.cmd $(UPDATE_BUILD)/$$name.lookups --seed 3 --commands 600 \
	    --prefix-only --spacing $$(echo $$run | cut -d: -f2) --prefix-hits $$(echo $$run | cut -d: -f3); \
	  $(UPDATE_RUN) +commands=$(UPDATE_BUILD)/$$name.cmd +lookups=$(UPDATE_BUILD)/$$name.lookups \
	    +log=$(UPDATE_BUILD)/$$name.events +status=$(UPDATE_BUILD)/$$name.status \
	    +seed=3 +verilator+seed+3 > $(UPDATE_BUILD)/$$name.log 2>&1; \
	  grep -E '^(ERROR|update_engine_tb)' $(UPDATE_BUILD)/$$name.log | head -20; \
	  grep -q '^PASS$$' $(UPDATE_BUILD)/$$name.log || { echo "FAIL update-prefix-storm $$name"; exit 1; }; \
	  $(UPDATE_TOOL) check $(UPDATE_BUILD)/$$name.cmd $(UPDATE_BUILD)/$$name.events \
	    $(UPDATE_BUILD)/$$name.status $(UPDATE_BUILD)/$$name.check || { echo "FAIL update-prefix-storm $$name"; exit 1; }; \
	done; \
	cycles=$$(sed -n 's/.*served in \([0-9]*\) cycles.*/\1/p' $(UPDATE_BUILD)/prefix-rate.log); \
	commands=$$(grep -c . $(UPDATE_BUILD)/prefix-rate.cmd); \
	test -n "$$cycles" || { echo "FAIL update-prefix-storm: no service time in the log"; exit 1; }; \
	echo "update-prefix-storm: $$commands prefix updates back to back in $$cycles cycles," \
	  "$$(awk -v c=$$cycles -v n=$$commands 'BEGIN { printf "%.1f cycles each, %.2f M/s at 75 MHz", c / n, 75 * n / c }')"; \
	test $$((cycles)) -le $$((75 * commands)) || { echo "FAIL update-prefix-storm: below the rated rate"; exit 1; }
	@for bits in 1 2; do \
	  name=prefix-overlay-$$bits; \
	  $(UPDATE_TOOL) overlay $(UPDATE_BUILD)/$$name.cmd --bits $$bits; \
	  $(UPDATE_RUN) +commands=$(UPDATE_BUILD)/$$name.cmd +lookups=$(UPDATE_BUILD)/prefix-rate.lookups \
	    +log=$(UPDATE_BUILD)/$$name.events +status=$(UPDATE_BUILD)/$$name.status \
	    +seed=3 +verilator+seed+3 > $(UPDATE_BUILD)/$$name.log 2>&1; \
	  grep -q '^PASS$$' $(UPDATE_BUILD)/$$name.log || { grep '^ERROR' $(UPDATE_BUILD)/$$name.log; echo "FAIL update-prefix-storm $$name"; exit 1; }; \
	  $(UPDATE_TOOL) check $(UPDATE_BUILD)/$$name.cmd $(UPDATE_BUILD)/$$name.events $(UPDATE_BUILD)/$$name.status \
	    $(UPDATE_BUILD)/$$name.check > $(UPDATE_BUILD)/$$name.compare || { cat $(UPDATE_BUILD)/$$name.compare; \
	    echo "FAIL update-prefix-storm $$name"; exit 1; }; \
	done; \
	echo "update-prefix-storm: prefix plans behind an insert with one or two injected bits agree with the model"

# a wrong word in the vectors, a wrong result or hit count in a storm log and a bound one cycle short must each fail
update-selftest: $(UPDATE_SIM)
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); n = [i for i, l in enumerate(lines) if l.startswith("wr node")][5]; f = lines[n].split(); f[4] = "%010x" % (int(f[4], 16) ^ 1); lines[n] = " ".join(f); open(sys.argv[2], "w").write("\n".join(lines) + "\n")' \
	  $(UPDATE_VECTORS) $(UPDATE_BUILD)/bad-updates.txt
	@if $(UPDATE_TOOL) compare $(UPDATE_BUILD)/bad-updates.txt $(UPDATE_BUILD)/replay-0.status > $(UPDATE_BUILD)/bad-updates.log; then \
	  echo "FAIL update-selftest: a wrong written word was not caught"; exit 1; fi
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); n = [i for i, l in enumerate(lines) if l.startswith("result 1")][300]; f = lines[n].split(); s = int(f[2], 16); b = (s >> 6) ^ (1 << 3); import importlib; sys.path.insert(0, "model"); from ermine_model.crc import crc6; f[2] = "%09x" % ((b << 6) | crc6(b, 30)); lines[n] = " ".join(f); open(sys.argv[2], "w").write("\n".join(lines) + "\n")' \
	  $(UPDATE_BUILD)/storm-2.events $(UPDATE_BUILD)/bad-storm.events
	@if $(UPDATE_TOOL) check $(UPDATE_BUILD)/storm-2.cmd $(UPDATE_BUILD)/bad-storm.events $(UPDATE_BUILD)/storm-2.status \
	  $(UPDATE_BUILD)/bad-storm.check --aging --prefix-aging > $(UPDATE_BUILD)/bad-storm.log; then \
	  echo "FAIL update-selftest: a wrong result in a storm log was not caught"; exit 1; fi
	@grep -q 'result.*expected' $(UPDATE_BUILD)/bad-storm.log || { echo "FAIL update-selftest: the wrong result was not the failure"; exit 1; }
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); n = [i for i, l in enumerate(lines) if l.startswith("scrub ") and l.split()[6] != "0"][3]; f = lines[n].split(); f[6] = "%x" % (int(f[6], 16) - 1); lines[n] = " ".join(f); open(sys.argv[2], "w").write("\n".join(lines) + "\n")' \
	  $(UPDATE_BUILD)/storm-2.events $(UPDATE_BUILD)/bad-count.events
	@if $(UPDATE_TOOL) check $(UPDATE_BUILD)/storm-2.cmd $(UPDATE_BUILD)/bad-count.events $(UPDATE_BUILD)/storm-2.status \
	  $(UPDATE_BUILD)/bad-count.check --aging --prefix-aging > $(UPDATE_BUILD)/bad-count.log; then \
	  echo "FAIL update-selftest: a wrong hit count in a scrub read was not caught"; exit 1; fi
	@grep -q 'counters' $(UPDATE_BUILD)/bad-count.log || { echo "FAIL update-selftest: the wrong hit count was not the failure"; exit 1; }
	@python3 -c 'import sys; commands = [l.split() for l in open(sys.argv[1])]; lines = open(sys.argv[2]).read().splitlines(); n = [i for i, l in enumerate(lines) if l.startswith("status ") and commands[int(l.split()[1])][1:3] == ["b", "1"] and l.split()[2] == "0" and int(l.split()[7], 16) != 0][0]; f = lines[n].split(); f[7] = "%08x" % (int(f[7], 16) ^ 0x10000); lines[n] = " ".join(f); open(sys.argv[3], "w").write("\n".join(lines) + "\n")' \
	  $(UPDATE_BUILD)/storm-1.cmd $(UPDATE_BUILD)/storm-1.status $(UPDATE_BUILD)/bad-prefix.status
	@if $(UPDATE_TOOL) check $(UPDATE_BUILD)/storm-1.cmd $(UPDATE_BUILD)/storm-1.events $(UPDATE_BUILD)/bad-prefix.status \
	  $(UPDATE_BUILD)/bad-prefix.check --aging > $(UPDATE_BUILD)/bad-prefix.log; then \
	  echo "FAIL update-selftest: a wrong prefix hit count was not caught"; exit 1; fi
	@grep -q 'hit_read 1 .*data' $(UPDATE_BUILD)/bad-prefix.log || { echo "FAIL update-selftest: the wrong prefix hit count was not the failure"; exit 1; }
	@worst=$$(sed -n 's/.*worst visibility \([0-9]*\) cycles.*/\1/p' $(UPDATE_BUILD)/replay-0.log); \
	$(UPDATE_SIM) +bound=$$((worst - 1)) +commands=$(UPDATE_BUILD)/replay-0.cmd \
	  +seed=1 +verilator+seed+1 +verilator+rand+reset+2 > $(UPDATE_BUILD)/bad-bound.log 2>&1; \
	if grep -q '^PASS$$' $(UPDATE_BUILD)/bad-bound.log || ! grep -q 'visible .* bound' $(UPDATE_BUILD)/bad-bound.log; then \
	  echo "FAIL update-selftest: a bound of $$((worst - 1)) cycles was not reported broken"; exit 1; fi
	@sed 's/^status 1 done/status 1 full/' tests/cases/update_protocol/insert_same_bucket.txt > $(UPDATE_BUILD)/bad-case.txt
	@$(UPDATE_TOOL) protocol $(UPDATE_BUILD)/bad-case.txt $(UPDATE_BUILD)/bad-case.cmd $(UPDATE_BUILD)/bad-case.lookups \
	  $(UPDATE_BUILD)/bad-case.expect $(UPDATE_BUILD)/bad-case.scrubs
	@$(UPDATE_RUN) +commands=$(UPDATE_BUILD)/bad-case.cmd +lookups=$(UPDATE_BUILD)/bad-case.lookups +script \
	  +scrubs=$(UPDATE_BUILD)/bad-case.scrubs +period=300 \
	  +log=$(UPDATE_BUILD)/bad-case.events +status=$(UPDATE_BUILD)/bad-case.status +seed=1 > $(UPDATE_BUILD)/bad-case.log 2>&1
	@if $(UPDATE_TOOL) protocol-check $(UPDATE_BUILD)/bad-case.expect $(UPDATE_BUILD)/bad-case.events \
	  $(UPDATE_BUILD)/bad-case.status $(UPDATE_BUILD)/bad-case.check > $(UPDATE_BUILD)/bad-case.compare; then \
	  echo "FAIL update-selftest: a wrong status in a protocol case was not caught"; exit 1; fi
	@sed 's/^@end expect aging-reports 0/@end expect aging-reports 1/' tests/cases/update_protocol/aging_after_renew.txt \
	  > $(UPDATE_BUILD)/bad-aging.txt
	@$(UPDATE_TOOL) protocol $(UPDATE_BUILD)/bad-aging.txt $(UPDATE_BUILD)/bad-aging.cmd $(UPDATE_BUILD)/bad-aging.lookups \
	  $(UPDATE_BUILD)/bad-aging.expect $(UPDATE_BUILD)/bad-aging.scrubs
	@$(UPDATE_RUN) +commands=$(UPDATE_BUILD)/bad-aging.cmd +lookups=$(UPDATE_BUILD)/bad-aging.lookups +script \
	  +scrubs=$(UPDATE_BUILD)/bad-aging.scrubs +period=300 \
	  +log=$(UPDATE_BUILD)/bad-aging.events +status=$(UPDATE_BUILD)/bad-aging.status +seed=1 > $(UPDATE_BUILD)/bad-aging.log 2>&1
	@if $(UPDATE_TOOL) protocol-check $(UPDATE_BUILD)/bad-aging.expect $(UPDATE_BUILD)/bad-aging.events \
	  $(UPDATE_BUILD)/bad-aging.status $(UPDATE_BUILD)/bad-aging.check > $(UPDATE_BUILD)/bad-aging.compare; then \
	  echo "FAIL update-selftest: a wrong aging report count in a protocol case was not caught"; exit 1; fi
	@echo "update-selftest: a wrong word, a wrong result, a wrong hit count, a wrong prefix hit count, a short bound," \
	  "a wrong case status and a wrong aging report count fail as they must"

update-lint:
	verilator --lint-only -Wall --top-module update_engine flow/lint.vlt $(UPDATE_ENGINE_RTL)

# one whole sweep and one read more, outside update-unit (about 2.5 million cycles): every word of every table
# in order, a second every 100 cycles at AGING_PERIOD 1; the check must also reject the log with a read left out
update-sweep: $(UPDATE_SIM)
	@echo "c 8 0 0 0 2a3 0" > $(UPDATE_BUILD)/sweep.cmd
	@$(UPDATE_RUN) +commands=$(UPDATE_BUILD)/sweep.cmd +pulse=100 +period=1 +sweep=41984 \
	  +log=$(UPDATE_BUILD)/sweep.events +status=$(UPDATE_BUILD)/sweep.status +seed=1 +verilator+seed+1 \
	  > $(UPDATE_BUILD)/sweep.log 2>&1
	@grep -E '^(ERROR|update_engine_tb)' $(UPDATE_BUILD)/sweep.log | head -20
	@grep -q '^PASS$$' $(UPDATE_BUILD)/sweep.log || { echo "FAIL update-sweep"; exit 1; }
	@$(UPDATE_TOOL) sweep $(UPDATE_BUILD)/sweep.events || { echo "FAIL update-sweep"; exit 1; }
	@awk '/^scrub / && ++n == 20000 { next } { print }' $(UPDATE_BUILD)/sweep.events > $(UPDATE_BUILD)/bad-sweep.events
	@if $(UPDATE_TOOL) sweep $(UPDATE_BUILD)/bad-sweep.events > $(UPDATE_BUILD)/bad-sweep.log; then \
	  echo "FAIL update-sweep: a read left out of the sweep was not caught"; exit 1; fi
	@echo "update-sweep: a read left out of the sweep is caught"
