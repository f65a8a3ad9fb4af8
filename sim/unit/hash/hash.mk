HASH_BUILD ?= build/unit/hash
HASH_RTL := rtl/pkg/ermine_pkg.sv rtl/lookup/lookup_pkg.sv rtl/lookup/lookup_hash_table.sv rtl/lookup/lookup_hash_fill.sv
HASH_TB := sim/unit/hash/hash_table_tb.sv
HASH_SIM := $(HASH_BUILD)/Vhash_table_tb

.PHONY: hash-unit hash-run hash-selftest

hash-unit: hash-run hash-selftest

$(HASH_SIM): $(HASH_RTL) $(HASH_TB)
	@mkdir -p $(HASH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O1 --top-module hash_table_tb \
	  -Mdir $(HASH_BUILD)/obj -o ../Vhash_table_tb -j 4 $(HASH_RTL) $(HASH_TB) > $(HASH_BUILD)/build.log 2>&1 \
	  || { tail -20 $(HASH_BUILD)/build.log; exit 1; }

# every seed must print PASS
hash-run: $(HASH_SIM)
	@for seed in 1 2 3; do \
	  $< +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 > $(HASH_BUILD)/run-$$seed.log 2>&1; \
	  grep -E '^(ERROR|hash_table_tb)' $(HASH_BUILD)/run-$$seed.log | head -20; \
	  grep -q '^PASS$$' $(HASH_BUILD)/run-$$seed.log || { echo "FAIL hash-run seed $$seed"; exit 1; }; \
	done

# a flipped cell in lane b's copy must fail the run
hash-selftest: $(HASH_SIM)
	@$< +seed=1 +plant +verilator+seed+1 +verilator+rand+reset+2 > $(HASH_BUILD)/plant.log 2>&1; \
	grep -E '^hash_table_tb' $(HASH_BUILD)/plant.log; \
	if grep -q '^PASS$$' $(HASH_BUILD)/plant.log || ! grep -q '^FAIL$$' $(HASH_BUILD)/plant.log; then \
	  echo "FAIL hash-selftest: the planted cell was not found"; exit 1; fi; \
	echo "hash-selftest: planted cell found"
