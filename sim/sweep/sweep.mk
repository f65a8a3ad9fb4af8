SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

SWEEP_BUILD ?= build/sim/sweep
SWEEP_SIM := $(SWEEP_BUILD)/Vupdate_engine_tb
SWEEP_GENERATOR := tests/cases/sweep/generate_sweep.py
SWEEP_CHECK := python3 sim/sweep/sweep_check.py
SWEEP_BOUND := $(shell sed -n 's/^ *localparam int VISIBILITY_BOUND = \([0-9]*\);.*/\1/p' rtl/update/update_schedule.sv)
SWEEP_INPUTS := $(SWEEP_GENERATOR) $(wildcard model/ermine_model/*.py) sim/unit/update/update_cases.py \
  sim/sweep/sweep.mk
comma := ,
empty :=
space := $(empty) $(empty)

include sim/unit/update/update.mk

# AGING_PERIOD 1 with a testbench second of 7,500 cycles keeps the budget full, so the sweep runs as fast as the
# engine gives scrub holes. Each lane looks up at the rated 62.5 Mpps
SWEEP_RUN = $(SWEEP_SIM) +bound=$(SWEEP_BOUND) +verilator+rand+reset+2 +pulse=7500 +period=1 +mpps=62.5 \
  +limit=20000000 +seed=1 +verilator+seed+1

SWEEP_FULL_OPTIONS := --macs 8192 --prefixes 1024 --schedule quiet:1000,churn:1000,busy:400 \
  --repeat quiet:3000,churn:3000,busy:600 --total-us 80000
SWEEP_FULL_REQUIRE := $(subst $(space),$(comma),mac vlan trie record write-back-mac write-back-vlan write-back-trie \
  write-back-record aging-mac aging-prefix two-read cancel-hit quarantine-kept)
SWEEP_SHORT_OPTIONS := --macs 8192 --prefixes 1024 --schedule quiet:600,churn:600,busy:300,quiet:600,churn:1200
SWEEP_SHORT_REQUIRE := mac,vlan,write-back-mac,write-back-vlan,cancel-hit

.PHONY: sim-sweep sim-sweep-short sim-sweep-selftest

# the unit simulator built with optimization, because the run is millions of cycles
$(SWEEP_SIM): $(UPDATE_RTL) $(UPDATE_TB)
	@mkdir -p $(SWEEP_BUILD)
	@test -n "$(SWEEP_BOUND)" || { echo "sim-sweep: no VISIBILITY_BOUND in rtl/update/update_schedule.sv"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint \
	  -Wno-style -O3 -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1" --top-module update_engine_tb \
	  -Mdir $(SWEEP_BUILD)/obj -o ../Vupdate_engine_tb -j 3 $(UPDATE_RTL) $(UPDATE_TB) \
	  > $(SWEEP_BUILD)/build.log 2>&1 || { tail -20 $(SWEEP_BUILD)/build.log; exit 1; }

$(SWEEP_BUILD)/full/commands.txt: $(SWEEP_INPUTS)
	python3 $(SWEEP_GENERATOR) $(SWEEP_BUILD)/full $(SWEEP_FULL_OPTIONS)

$(SWEEP_BUILD)/short/commands.txt: $(SWEEP_INPUTS)
	python3 $(SWEEP_GENERATOR) $(SWEEP_BUILD)/short $(SWEEP_SHORT_OPTIONS)

# arguments: input folder, scrub reads to wait for, events the check requires, whole sweeps it requires
define sweep_run
	@rm -f $(1)/run.*
	@start=$$(date +%s); \
	$(SWEEP_RUN) +commands=$(1)/commands.txt +lookups=$(1)/pool.txt +scrubs=$(1)/scrubs.txt +cancel=$(1)/cancel.txt \
	  +sweep=$(2) +timing=$(1)/run.timing +log=$(1)/run.events +status=$(1)/run.status > $(1)/run.log 2>&1 || true; \
	middle=$$(date +%s); \
	$(SWEEP_CHECK) $(1) $(1)/run --require $(3) --sweeps $(4) > $(1)/run.check 2>&1 && status=0 || status=$$?; \
	end=$$(date +%s); \
	cat $(1)/run.check; \
	grep -E '^- Verilator: .*(finish|walltime)' $(1)/run.log || true; \
	echo "simulation $$((middle - start)) s, check $$((end - middle)) s"; \
	test $$status -eq 0 || { echo "FAIL sweep run $(1)"; exit 1; }
endef

# the same stimulus over a third of a sweep, full tables and every kind of phase
sim-sweep-short: $(SWEEP_SIM) $(SWEEP_BUILD)/short/commands.txt
	$(call sweep_run,$(SWEEP_BUILD)/short,16000,$(SWEEP_SHORT_REQUIRE),0)

# two whole sweeps of every table with full tables, churn and lookups at the rated load (outside CI)
sim-sweep: $(SWEEP_SIM) $(SWEEP_BUILD)/full/commands.txt
	$(call sweep_run,$(SWEEP_BUILD)/full,83966,$(SWEEP_FULL_REQUIRE),2)

# a wrong result, a scrub read left out, an aging delete said written where the lookup cancelled it and the
# aging delete of an idle binding given to a quarantined one, as aging that ignores the flag would write it, must
# each fail the check of the short run, on the line that was changed. The short run writes no aging delete, so
# there a cancelled one is given to the quarantined binding and said written.
SWEEP_PLANT = python3 -c 'import os, sys; sys.path.insert(0, "model"); from ermine_model.crc import crc6; \
  kind, source, target = sys.argv[1:]; lines = open(source).read().splitlines(); \
  keys = lambda name: [" ".join(l.split()) for l in open(os.path.join(os.path.dirname(source), name))]; \
  idle = set(keys("idle.txt")); \
  picks = {"result": [i for i, l in enumerate(lines) if l.startswith("result 1 ")][5000:5001], \
           "scrub": [i for i, l in enumerate(lines) if l.startswith("scrub ")][9000:9001], \
           "aging": [i for i, l in enumerate(lines) if l.startswith("aging ") and l.endswith(" 0")][:1], \
           "quarantine": ([i for i, l in enumerate(lines) if l.startswith("aging ") and l.endswith(" 1") \
                           and " ".join(l.split()[3:5]) in idle] \
                          + [i for i, l in enumerate(lines) if l.startswith("aging ") and l.split()[3] != "prefix"])[:1]}[kind]; \
  assert picks, "nothing to plant for " + kind; n = picks[0]; f = lines[n].split(); \
  body = (int(f[2], 16) >> 6) ^ (1 << 9) if kind == "result" else 0; \
  lines[n] = " ".join(f[:2] + ["%09x" % (body << 6 | crc6(body, 30))]) if kind == "result" else \
    (None if kind == "scrub" else " ".join(f[:3] + keys("quarantined.txt")[0].split() + ["1"]) \
     if kind == "quarantine" else " ".join(f[:-1] + ["1"])); \
  open(target, "w").write("\n".join(l for l in lines if l is not None) + "\n")'
SWEEP_PLANTS := result:lane.1.result.5000 scrub:out.of.the.sweep aging:write.1,.expected.0 \
  quarantine:aging.delete.of.a.quarantined.binding.written

sim-sweep-selftest: $(SWEEP_BUILD)/short/commands.txt
	@test -s $(SWEEP_BUILD)/short/run.events || { echo "sim-sweep-selftest: run sim-sweep-short first"; exit 1; }
	@short=$(SWEEP_BUILD)/short; \
	for item in $(SWEEP_PLANTS); do \
	  plant=$${item%%:*}; mkdir -p $$short/$$plant; \
	  for file in log status timing; do cp $$short/run.$$file $$short/$$plant/run.$$file; done; \
	  cp $$short/commands.txt $$short/pool.txt $$short/cancel.txt $$short/idle.txt $$short/quarantined.txt \
	    $$short/phases.txt $$short/$$plant/; \
	  $(SWEEP_PLANT) $$plant $$short/run.events $$short/$$plant/run.events; \
	done; \
	printf '%s\n' $(foreach item,$(SWEEP_PLANTS),$(firstword $(subst :, ,$(item)))) | xargs -P 3 -I{} sh -c \
	  "$(SWEEP_CHECK) $$short/{} $$short/{}/run > $$short/{}/run.check 2>&1; echo \$$? > $$short/{}/run.code"; \
	status=0; \
	for item in $(SWEEP_PLANTS); do \
	  plant=$${item%%:*}; message=$${item#*:}; \
	  if [ "$$(cat $$short/$$plant/run.code)" = 1 ] && grep -q "$$message" $$short/$$plant/run.check; then \
	    echo "sweep self-test $$plant: caught, $$(grep -m1 "$$message" $$short/$$plant/run.check)"; \
	  else echo "sweep self-test $$plant: MISSED"; status=1; fi; \
	done; \
	exit $$status
