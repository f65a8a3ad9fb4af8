LOOKUP_BUILD ?= build/sim/lookup
LOOKUP_VECTORS := tests/cases/model/lookup
LOOKUP_RTL := rtl/pkg/ermine_pkg.sv rtl/lookup/lookup_pkg.sv rtl/lookup/lookup_syndrome.sv \
  rtl/lookup/lookup_correct.sv rtl/lookup/lookup_secded.sv rtl/lookup/lookup_block.sv rtl/lookup/lookup_ram.sv \
  rtl/lookup/lookup_lutram.sv rtl/lookup/lookup_trie_level.sv rtl/lookup/lookup_entry_table.sv \
  rtl/lookup/lookup_mac.sv rtl/lookup/lookup_error_log.sv rtl/lookup/lookup_count.sv rtl/lookup/lookup_hash_table.sv \
  rtl/lookup/lookup_hash_fill.sv rtl/lookup/lookup_core.sv
LOOKUP_TB := sim/models/DP16KD.sv sim/unit/lookup/lookup_core_tb.sv

.PHONY: lookup-unit lookup-run lookup-selftest lookup-lint

lookup-unit: lookup-run lookup-selftest

$(LOOKUP_BUILD)/Vlookup_core_tb: $(LOOKUP_RTL) $(LOOKUP_TB)
	@mkdir -p $(LOOKUP_BUILD)
	verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint \
	  -Wno-style -O1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module lookup_core_tb \
	  -Mdir $(LOOKUP_BUILD)/obj -o ../Vlookup_core_tb -j 4 $(LOOKUP_RTL) $(LOOKUP_TB) > $(LOOKUP_BUILD)/build.log 2>&1 \
	  || { tail -20 $(LOOKUP_BUILD)/build.log; exit 1; }

# every seed must print PASS; the C++ is built without optimization, which halves the build and costs seconds of run
# the keep and unlisted sets hold the same tables under precedence 0x12A3 and 0x111
lookup-run: $(LOOKUP_BUILD)/Vlookup_core_tb
	@for run in 1: 2: 3: 4:keep 5:unlisted; do \
	  seed=$${run%%:*}; set=$${run#*:}; \
	  $< +vectors=$(LOOKUP_VECTORS)/$$set +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 > $(LOOKUP_BUILD)/run-$$seed.log 2>&1; \
	  grep -E '^(ERROR|lookup_core_tb)' $(LOOKUP_BUILD)/run-$$seed.log | head -30; \
	  grep -q '^PASS$$' $(LOOKUP_BUILD)/run-$$seed.log || { echo "FAIL lookup-run seed $$seed $$set"; exit 1; }; \
	done

# a flipped bit in one expected result slot and one wrong counter must each fail the run
lookup-selftest: $(LOOKUP_BUILD)/Vlookup_core_tb
	@rm -rf $(LOOKUP_BUILD)/bad-slot $(LOOKUP_BUILD)/bad-count
	@cp -r $(LOOKUP_VECTORS) $(LOOKUP_BUILD)/bad-slot
	@cp -r $(LOOKUP_VECTORS) $(LOOKUP_BUILD)/bad-count
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); n = [i for i, l in enumerate(lines) if not l.startswith("#")][56]; f = lines[n].split(); f[2] = "%09x" % (int(f[2], 16) ^ 0x200); lines[n] = " ".join(f); open(sys.argv[2], "w").write("\n".join(lines) + "\n")' \
	  $(LOOKUP_VECTORS)/cases.txt $(LOOKUP_BUILD)/bad-slot/cases.txt
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); lines = [" ".join([f[0], str(int(f[1]) + 1), f[2]]) if f and f[0] == "mac" else l for l, f in ((l, l.split()) for l in lines)]; open(sys.argv[2], "w").write("\n".join(lines) + "\n")' \
	  $(LOOKUP_VECTORS)/counters.txt $(LOOKUP_BUILD)/bad-count/counters.txt
	@cmp -s $(LOOKUP_VECTORS)/cases.txt $(LOOKUP_BUILD)/bad-slot/cases.txt && { echo "FAIL lookup-selftest: no slot changed"; exit 1; } || true
	@cmp -s $(LOOKUP_VECTORS)/counters.txt $(LOOKUP_BUILD)/bad-count/counters.txt && { echo "FAIL lookup-selftest: no count changed"; exit 1; } || true
	@for bad in bad-slot bad-count; do \
	  $< +vectors=$(LOOKUP_BUILD)/$$bad +seed=1 > $(LOOKUP_BUILD)/$$bad.log 2>&1; \
	  if grep -q '^PASS$$' $(LOOKUP_BUILD)/$$bad.log || ! grep -q '^FAIL$$' $(LOOKUP_BUILD)/$$bad.log; then \
	    echo "FAIL lookup-selftest: $$bad was not caught"; exit 1; fi; \
	  grep -m1 '^ERROR' $(LOOKUP_BUILD)/$$bad.log; \
	done
	@echo "lookup-selftest: corrupted vectors fail as they must"

lookup-lint:
	verilator --lint-only -Wall --top-module lookup_core flow/lint.vlt flow/ecp5_cells.sv $(LOOKUP_RTL)
