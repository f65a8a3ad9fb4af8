SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

SIM_DIR := build/sim
RTL_LIST := flow/rtl_files.f
# ermine_pkg goes first because other packages import it and Icarus reads the files in order
RTL_PACKAGE := rtl/pkg/ermine_pkg.sv
RTL_FILES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(shell cat $(RTL_LIST)))

SIM_MODELS := $(filter-out sim/models/primitives_test.sv,$(wildcard sim/models/*.sv))
TB_PACKAGE := sim/tb/link_model_pkg.sv
TB_MODELS := sim/tb/switch_model.sv sim/tb/rgmii_phy.sv sim/tb/management_cpu.sv sim/tb/spi_flash.sv
TB_MONITORS := sim/tb/crossing_fifo_monitor.sv
TB_TOP := sim/tb/ermine_tb.sv
TB_INCLUDES := sim/tb/management_tests.svh sim/tb/quarantine_tests.svh sim/tb/link_margin_tests.svh sim/tb/flash_tests.svh \
  sim/tb/link_fault_tests.svh
SIM_SOURCES := $(TB_PACKAGE) $(SIM_MODELS) $(RTL_FILES) $(TB_MODELS) $(TB_MONITORS) $(TB_TOP)

TB_DEFINES := -Isim/tb

# every test runs in its own simulation after a power-up; the storms are the longest, so they start first
SIM_TESTS := storm flash_load reset_tx_boundary_a reset_tx_boundary_b reset_tx_cuts_a reset_tx_cuts_b power_up skew \
  clock_drop clock_stuck_high bit_slip crc_burst sync_loss sequence_jump bad_crc reset_rx_a reset_rx_b reset_tx_a \
  reset_tx_b reset_core core_in_flight reset_rgmii_rx reset_rgmii_tx double_loss_a double_loss_b status_sync_sequence \
  loaded_recovery_a loaded_recovery_b link_margin_retrain churn_recovery_a churn_recovery_b registers hash_rows \
  hash_fill_lookups mdio \
  answers inject hit_counts prefix_hit_counts reset_request scrub_tables prefix_aging refusal_queue report_reset \
  reset_replay prefix_aging_cancel quarantine_precedence quarantine_flips quarantine_relocation quarantine_single_bit \
  quarantine_double_bit quarantine_aging aging_after_quarantine quarantine_state quarantine_flags \
  link_margin_weak_lane link_margin_reset link_margin_train \
  flash_page flash_program_reset flash_erase_reset flash_refusals flash_busy flash_locked flash_silent
SIM_JOBS := 8
SIM_LIMIT_NS := 400000
SIM_ARGS :=
LONG_LIMIT_NS := 3000000
LONG_SEED := 7

VERILATOR_FLAGS := --binary --timing -j 4 --top-module ermine_tb -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
VERILATOR_BINARY := $(SIM_DIR)/verilator/ermine_tb
ICARUS_IMAGE := $(SIM_DIR)/ermine_tb.vvp

.PHONY: sim sim-long sim-icarus sim-models sim-netlist sim-coverage lint-tb sim-storm-full sim-flash-full sim-selftest \
  sim-inputs

$(VERILATOR_BINARY): $(SIM_SOURCES) $(TB_INCLUDES) sim/tb.mk
	mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_FLAGS) $(TB_DEFINES) --Mdir $(SIM_DIR)/verilator -o ermine_tb $(SIM_SOURCES) \
	  > $(SIM_DIR)/verilator_build.log 2>&1 || { tail -n 40 $(SIM_DIR)/verilator_build.log; exit 1; }

# A log without the final count line means that the simulation crashed or hung, which is a failure. Every
# test also writes the model's log, which the model replays: the storm's in its own check with the bounds,
# every other one on its own. A test whose replay finds a mismatch or cannot run fails.
EVENTS_ARG = +events=$(SIM_DIR)/$(1)/{}.events +timing=$(SIM_DIR)/$(1)/{}.timing
model_check_command = if [ -e $(1).events ]; then PYTHONPATH=model python3 -m ermine_model.check $(1).events \
  > $(1).model 2>&1 && echo 0 > $(1).model_status || echo $$? > $(1).model_status; fi

# the link loss storms are replayed by the storm check with the bounds, less the lookups of the side that is down
churn_check_command = if [ -e $(1).events ]; then $(STORM_CHECK) $(1).events $(1).timing --bound $(STORM_BOUND) \
  --outage-side $(2) --renewed $(CHURN_INPUT)-$(2)/renewed.txt > $(1).model 2>&1 && echo 0 > $(1).model_status \
  || echo $$? > $(1).model_status; fi

# The model has no rule for a refusal lost to a full refusal queue, so the replay of refusal_queue must miss
# exactly the answers that the testbench lists as lost, and nothing else.
REFUSAL_CHECK := python3 sim/tb/lost_refusals.py
refusal_check_command = if [ -e $(1).events ]; then PYTHONPATH=model python3 -m ermine_model.check $(1).events \
  > $(1).replay 2>&1; code=$$?; cat $(1).replay > $(1).model; $(REFUSAL_CHECK) $(1).replay $$code $(1).log \
  >> $(1).model 2>&1 && echo 0 > $(1).model_status || echo $$? > $(1).model_status; fi
test_check_command = case $(notdir $(1)) in churn_recovery_a) $(call churn_check_command,$(1),a);; \
  churn_recovery_b) $(call churn_check_command,$(1),b);; refusal_queue) $(call refusal_check_command,$(1));; \
  *) $(call model_check_command,$(1));; esac

define run_tests
	rm -rf $(SIM_DIR)/$(1)
	mkdir -p $(SIM_DIR)/$(1)
	printf '%s\n' $(SIM_TESTS) | xargs -P $(SIM_JOBS) -I{} sh -c \
	  '$(VERILATOR_BINARY) +test={} +limit_ns=$(2) $(3) $(BOUND_ARG) $(EVENTS_ARG) > $(SIM_DIR)/$(1)/{}.log 2>&1 || true; \
	  if [ {} = storm ]; then $(call storm_check_command,$(SIM_DIR)/$(1)/storm,$(STORM_INPUT)); \
	  elif [ {} = flash_load ]; then $(call storm_check_command,$(SIM_DIR)/$(1)/flash_load,$(FLASH_LOAD_INPUT)); \
	  else $(call test_check_command,$(SIM_DIR)/$(1)/{}); fi'
	@passed=0; failed=0; \
	for test in $(SIM_TESTS); do \
	  log=$(SIM_DIR)/$(1)/$$test.log; \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log || true); \
	  if [ -z "$$line" ]; then echo "FAIL $$test (no result line, see $$log)"; failed=$$((failed + 1)); continue; fi; \
	  status=$(SIM_DIR)/$(1)/$$test.model_status; \
	  if [ $$test != storm ] && [ $$test != flash_load ] && [ "$$(cat $$status 2>/dev/null)" != 0 ]; then \
	    grep -E '^FAIL ' $$log || true; \
	    echo "FAIL $$test (model replay, see $(SIM_DIR)/$(1)/$$test.model)"; failed=$$((failed + 1)); continue; fi; \
	  grep -E '^(PASS|FAIL) ' $$log || true; \
	  passed=$$((passed + $$(echo $$line | cut -d' ' -f1))); failed=$$((failed + $$(echo $$line | cut -d' ' -f3))); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# table storm: generated commands and lookup keys, then the model's replay of the log and the bounds
STORM_GENERATOR := tests/cases/storm/generate_storm.py
STORM_CHECK := python3 sim/tb/storm_check.py
STORM_MODEL := $(wildcard model/ermine_model/*.py)
STORM_BOUND := $(shell sed -n 's/^ *localparam int VISIBILITY_BOUND = \([0-9]*\);.*/\1/p' rtl/update/update_schedule.sv)

# the quarantine tests check every write hole against the bound
BOUND_ARG := +visibility_bound=$(STORM_BOUND)
STORM_OPTIONS := --seed 1 --macs 1024 --prefixes 160 --prefix-set mixed --hosts 64 --churn-us 100 --inject 8 --double 2 \
  --aging-period 1 --idle 24
STORM_LIMIT_NS := 1500000
STORM_INPUT := $(SIM_DIR)/storm/ci

$(STORM_INPUT)/commands.txt: $(STORM_GENERATOR) $(STORM_MODEL) sim/tb.mk
	python3 $(STORM_GENERATOR) $(STORM_INPUT) $(STORM_OPTIONS)

# arguments of a storm run: input folder, log name
storm_args = +storm_commands=$(1)/commands.txt +storm_pool=$(1)/pool.txt +storm_log=$(2).events \
  +storm_timing=$(2).timing

# The run's log must replay without a mismatch, every bound must hold, an aging delete of a key that the
# stimulus renews must be cancelled, and each planted fault must be caught. Arguments: log name, input folder.
storm_check_command = $(STORM_CHECK) $(1).events $(1).timing --bound $(STORM_BOUND) --renewed $(2)/renewed.txt \
  --selftest $(1)-selftest > $(1).check 2>&1 && echo 0 > $(1).status || echo $$? > $(1).status

define storm_result
	@test -n "$(STORM_BOUND)" || { echo "FAIL storm: no VISIBILITY_BOUND in rtl/update/update_schedule.sv"; exit 1; }
	@test -s $(1).status || { echo "FAIL storm check did not run"; exit 1; }
	@grep -E '^(lane|phase|aging deletes of|[0-9]+ (mismatches|commands)|storm (check|self-test))' $(1).check || true
	@test "$$(cat $(1).status)" = 0 || { cat $(1).check; echo "FAIL storm check, see $(1).check"; exit 1; }
endef

# A flash update through the management port beside the storm's churn at 1 M/s: an erase of one block, two
# of its pages and page 0 written, the first of each read back, and both checked by CRC. The churn outlasts
# the update.
FLASH_LOAD_OPTIONS := --seed 2 --macs 256 --prefixes 48 --prefix-set mixed --hosts 16 --churn-us 700 --inject 8 \
  --double 2 --aging-period 1 --idle 24 --flash-block 0x010000 --flash-pages 2 --flash-reads 1
FLASH_LOAD_LIMIT_NS := 2000000
FLASH_LOAD_INPUT := $(SIM_DIR)/storm/flash-load

$(FLASH_LOAD_INPUT)/commands.txt: $(STORM_GENERATOR) $(STORM_MODEL) sim/tb.mk
	python3 $(STORM_GENERATOR) $(FLASH_LOAD_INPUT) $(FLASH_LOAD_OPTIONS)

# arguments of a flash load run: input folder, log name
flash_load_args = +flash_load_commands=$(1)/commands.txt +flash_load_pool=$(1)/pool.txt +flash_load_flash=$(1)/flash.txt \
  +flash_load_log=$(2).events +flash_load_timing=$(2).timing

# tables for the link losses: bindings of every source, no churn
LOAD_INPUT := $(SIM_DIR)/storm/load
LOAD_OPTIONS := --seed 3 --macs 256 --prefixes 32 --hosts 8 --churn-us 0 --crowded 0
load_args = +load_commands=$(LOAD_INPUT)/commands.txt +load_pool=$(LOAD_INPUT)/pool.txt \
  +link_load_commands=$(LINK_LOAD_INPUT)/commands.txt +link_load_pool=$(LINK_LOAD_INPUT)/pool.txt

$(LOAD_INPUT)/commands.txt: $(STORM_GENERATOR) $(STORM_MODEL) sim/tb.mk
	python3 $(STORM_GENERATOR) $(LOAD_INPUT) $(LOAD_OPTIONS)

# a smaller load of every source for the link fault tests
LINK_LOAD_INPUT := $(SIM_DIR)/storm/link-load
LINK_LOAD_OPTIONS := --seed 4 --macs 32 --prefixes 8 --hosts 8 --churn-us 0 --crowded 0
LINK_LOAD_TESTS := double_loss_% reset_tx_cuts_% reset_tx_boundary_%

$(LINK_LOAD_INPUT)/commands.txt: $(STORM_GENERATOR) $(STORM_MODEL) sim/tb.mk
	python3 $(STORM_GENERATOR) $(LINK_LOAD_INPUT) $(LINK_LOAD_OPTIONS)

# bindings of every source with 8 that only the side that loses its link looks up, then four outages, each
# in 30 us of churn at 1 M/s
CHURN_INPUT := $(SIM_DIR)/storm/churn
CHURN_OPTIONS := --seed 3 --macs 128 --prefixes 32 --hosts 8 --churn-us 0 --crowded 0 --outages 4 --outage-us 30 \
  --side-keys 8
CHURN_LIMIT_NS := 700000
churn_args = $(foreach side,a b,+churn_$(side)_commands=$(CHURN_INPUT)-$(side)/commands.txt \
  +churn_$(side)_pool=$(CHURN_INPUT)-$(side)/pool.txt +churn_$(side)_verify=$(CHURN_INPUT)-$(side)/verify.txt) \
  +churn_limit_ns=$(CHURN_LIMIT_NS)
CHURN_FILES := $(CHURN_INPUT)-a/commands.txt $(CHURN_INPUT)-b/commands.txt

$(CHURN_INPUT)-%/commands.txt: $(STORM_GENERATOR) $(STORM_MODEL) sim/tb.mk
	python3 $(STORM_GENERATOR) $(CHURN_INPUT)-$* $(CHURN_OPTIONS) --side $*

# the simulator and every generated input, built once so that the tests and the self-test can run side by side
sim-inputs: $(STORM_INPUT)/commands.txt $(FLASH_LOAD_INPUT)/commands.txt $(LOAD_INPUT)/commands.txt \
  $(LINK_LOAD_INPUT)/commands.txt $(CHURN_FILES) \
  $(VERILATOR_BINARY)

sim: $(VERILATOR_BINARY) $(if $(filter storm,$(SIM_TESTS)),$(STORM_INPUT)/commands.txt) \
  $(if $(filter flash_load,$(SIM_TESTS)),$(FLASH_LOAD_INPUT)/commands.txt) \
  $(if $(filter loaded_% link_margin_retrain,$(SIM_TESTS)),$(LOAD_INPUT)/commands.txt) \
  $(if $(filter $(LINK_LOAD_TESTS),$(SIM_TESTS)),$(LINK_LOAD_INPUT)/commands.txt) \
  $(if $(filter churn_%,$(SIM_TESTS)),$(CHURN_FILES))
	$(call run_tests,tests,$(SIM_LIMIT_NS),$(SIM_ARGS) $(call storm_args,$(STORM_INPUT),$(SIM_DIR)/tests/storm) \
	  +storm_limit_ns=$(STORM_LIMIT_NS) $(call flash_load_args,$(FLASH_LOAD_INPUT),$(SIM_DIR)/tests/flash_load) \
	  +flash_load_limit_ns=$(FLASH_LOAD_LIMIT_NS) $(load_args) $(churn_args))
	$(if $(filter storm,$(SIM_TESTS)),$(call storm_result,$(SIM_DIR)/tests/storm))
	$(if $(filter flash_load,$(SIM_TESTS)),$(call storm_result,$(SIM_DIR)/tests/flash_load))

# full-size storms outside CI: 8,192 bindings and 1,024 prefixes, as 1,024 host routes with distinct first
# 10 bits or as the chain /0 to /32 with random prefixes, each with two stimulus seeds, 2 ms of churn against
# full-rate lookups and aging deletes after a one-second period of the testbench's clock
STORM_FULL_OPTIONS := --macs 8192 --prefixes 1024 --churn-us 2000 --crowded 6 --inject 32 --double 8 --aging-period 1 \
  --idle 24
STORM_FULL_RUNS := hosts-2 hosts-3 chain-2 chain-3
STORM_FULL_LIMIT_NS := 9000000

$(SIM_DIR)/storm/full-%/commands.txt: $(STORM_GENERATOR) $(STORM_MODEL) sim/tb.mk
	python3 $(STORM_GENERATOR) $(SIM_DIR)/storm/full-$* $(STORM_FULL_OPTIONS) --prefix-set $(word 1,$(subst -, ,$*)) \
	  --seed $(word 2,$(subst -, ,$*))

sim-storm-full: $(VERILATOR_BINARY) $(foreach run,$(STORM_FULL_RUNS),$(SIM_DIR)/storm/full-$(run)/commands.txt)
	rm -rf $(SIM_DIR)/storm-full
	mkdir -p $(SIM_DIR)/storm-full
	printf '%s\n' $(STORM_FULL_RUNS) | xargs -P 4 -I{} sh -c \
	  '$(VERILATOR_BINARY) +test=storm +limit_ns=$(SIM_LIMIT_NS) +storm_limit_ns=$(STORM_FULL_LIMIT_NS) \
	  $(call storm_args,$(SIM_DIR)/storm/full-{},$(SIM_DIR)/storm-full/{}) > $(SIM_DIR)/storm-full/{}.log 2>&1 || true; \
	  $(call storm_check_command,$(SIM_DIR)/storm-full/{},$(SIM_DIR)/storm/full-{})'
	@for run in $(STORM_FULL_RUNS); do grep -E '^(PASS|FAIL) |walltime|storm:' $(SIM_DIR)/storm-full/$$run.log || true; \
	  grep -qx '1 passed, 0 failed' $(SIM_DIR)/storm-full/$$run.log || { echo "FAIL storm-full $$run"; exit 1; }; done
	$(call storm_result,$(SIM_DIR)/storm-full/hosts-2)
	$(call storm_result,$(SIM_DIR)/storm-full/hosts-3)
	$(call storm_result,$(SIM_DIR)/storm-full/chain-2)
	$(call storm_result,$(SIM_DIR)/storm-full/chain-3)

# A whole 64 KB block of the flash erased, its 256 pages written and programmed one after the other with
# FLASH_STATUS polled in between, four of them read back, and the block checked by CRC, then page 0, all
# through the management port beside the churn at 1 M/s and lookups on both sides. Outside CI: the update
# takes about 35 ms of simulated time, a few hours of wall time. The churn is generated for longer, and the
# testbench stops it 100 us after the update. It has no double-bit errors, because the generator places them
# in the last tenth of the churn, which is not reached. The run uses the single-threaded simulator, because a
# build with --threads 3 took 599 s of wall time for flash_load against 408 s (987 us simulated, identical
# logs).
FLASH_FULL_OPTIONS := --seed 3 --macs 2048 --prefixes 256 --prefix-set mixed --hosts 64 --churn-us 48000 --crowded 6 \
  --inject 32 --aging-period 1 --idle 24 --flash-block 0x010000 --flash-pages 256 --flash-reads 4
FLASH_FULL_LIMIT_NS := 60000000
FLASH_FULL_INPUT := $(SIM_DIR)/storm/flash-full
FLASH_FULL_DIR := $(SIM_DIR)/flash-full

$(FLASH_FULL_INPUT)/commands.txt: $(STORM_GENERATOR) $(STORM_MODEL) sim/tb.mk
	python3 $(STORM_GENERATOR) $(FLASH_FULL_INPUT) $(FLASH_FULL_OPTIONS)

sim-flash-full: $(VERILATOR_BINARY) $(FLASH_FULL_INPUT)/commands.txt
	rm -rf $(FLASH_FULL_DIR)
	mkdir -p $(FLASH_FULL_DIR)
	$(VERILATOR_BINARY) +test=flash_load +limit_ns=$(SIM_LIMIT_NS) +flash_load_limit_ns=$(FLASH_FULL_LIMIT_NS) \
	  $(BOUND_ARG) $(call flash_load_args,$(FLASH_FULL_INPUT),$(FLASH_FULL_DIR)/flash_load) \
	  > $(FLASH_FULL_DIR)/flash_load.log 2>&1 || true
	$(call storm_check_command,$(FLASH_FULL_DIR)/flash_load,$(FLASH_FULL_INPUT))
	@grep -E '^(PASS|FAIL) |flash update|storm:|walltime' $(FLASH_FULL_DIR)/flash_load.log || true
	@grep -qx '1 passed, 0 failed' $(FLASH_FULL_DIR)/flash_load.log || { echo "FAIL sim-flash-full"; exit 1; }
	$(call storm_result,$(FLASH_FULL_DIR)/flash_load)

# Each check of the testbench must fail once on a bad input: a wrong expectation planted in one test, a
# corrupted line in a test's model log, a limit that the run cannot meet, or a stimulus that cannot bring about
# what the test requires (frames spaced so that none is refused, lookups that hit too late to cancel an aging
# delete). Every run below must fail.
# The link loss storms plant a scrubber that keeps reading while a side is down, and in one run a wrong
# expected result of a lookup of the final tables with one bad slot more than was caused, which only the
# model's replay of CRC_ERRORS can see. The quarantine tests are also run on the design with a fault forced
# in: a merge that ignores the flag of a MAC hit, a vote that takes two raw copies of five, aging that ignores
# the flag in the scrubber and the delete's plan, and in the plan alone. The longest runs go first.
QUARANTINE_SELFTEST_RUNS := quarantine_aging:aging_flag_ignored quarantine_precedence:flag_ignored \
  quarantine_relocation:flag_ignored quarantine_double_bit:vote_two aging_after_quarantine:aging_plan_flag_ignored \
  quarantine_flips:visibility_bound quarantine_flips:quarantine_flip quarantine_relocation:quarantine_move \
  quarantine_state:quarantine_count quarantine_flags:flags_accepted aging_after_quarantine:race_late \
  quarantine_precedence:quarantine_source quarantine_double_bit:vote_expectation
# The link margin tests are run with lanes 4 and 9 of side A swapped on the register bus, with valid bits that
# stay set while a side is held, and with failed sweeps captured as aligned.
MARGIN_SELFTEST_RUNS := link_margin_retrain:margin_valid_kept link_margin_weak_lane:margin_failed_lost \
  link_margin_weak_lane:margin_weak_rule link_margin_weak_lane:margin_growth link_margin_reset:margin_valid_kept \
  link_margin_reset:margin_count link_margin_reset:margin_read_late link_margin_train:margin_lanes_swapped \
  link_margin_train:margin_tap link_margin_train:margin_lateness link_margin_train:margin_runner_up \
  link_margin_train:margin_address
# The flash tests are run with the controller's refusal boundary moved a block up and a block down, a buffer read
# a word off, the CRC's polynomial unreflected, no poll bound, and with a wrong CRC expected of a page.
FLASH_SELFTEST_RUNS := flash_refusals:flash_boundary_up flash_refusals:flash_boundary_down flash_page:flash_buffer_offset \
  flash_page:flash_crc_polynomial flash_silent:flash_poll_unbounded flash_page:flash_crc
# The link fault tests are run with the result pattern held back while the descriptor receiver is lost, with
# the lane shift registers cleared as a transmit reset is asserted, with the sync slots of a status
# period keeping the sequence of the period before, and with the old word 2 in side A's training frames.
LINK_FAULT_SELFTEST_RUNS := reset_tx_boundary_a:pattern_old double_loss_a:lost_pattern_off \
  reset_tx_cuts_a:serializer_cleared status_sync_sequence:sync_stale
SELFTEST_RUNS := churn_recovery_a:aging_pause churn_recovery_b:binding,crc_count $(MARGIN_SELFTEST_RUNS) \
  $(QUARANTINE_SELFTEST_RUNS) $(FLASH_SELFTEST_RUNS) $(LINK_FAULT_SELFTEST_RUNS) \
  registers:register_value \
  mdio:mdio_data hit_counts:hit_count loaded_recovery_a:default_tag answers:answer_missing registers:answer_bytes \
  registers:fcs clock_drop:retrain_limit inject:error_tag \
  scrub_tables:write_back prefix_aging:aging_off prefix_aging:aging_report prefix_aging:aging_pause \
  answers:room_free refusal_queue:refusal_spaced report_reset:report_restart report_reset:report_skip \
  reset_replay:replay_limit prefix_aging_cancel:aging_hit_late
SELFTEST_MODEL_RUNS := churn_recovery_b:binding,crc_count
SELFTEST_DIR := $(SIM_DIR)/selftest

# plants in a test's log rather than its own checks: the test passes and the model's replay must mismatch
REPLAY_SELFTEST_RUNS := flash_page:flash_result_logged flash_busy:flash_status_logged \
  hash_fill_lookups:fill_late hash_fill_lookups:fill_ignored link_margin_reset:margin_capture_unlogged

# a lost refusal left off the testbench's list: the test passes and the judgement of its replay must fail
REFUSAL_SELFTEST_RUNS := refusal_queue:refusal_list

sim-selftest: $(VERILATOR_BINARY) $(LOAD_INPUT)/commands.txt $(LINK_LOAD_INPUT)/commands.txt $(CHURN_FILES)
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)
	printf '%s\n' $(SELFTEST_RUNS) $(REPLAY_SELFTEST_RUNS) $(REFUSAL_SELFTEST_RUNS) | xargs -P $(SIM_JOBS) -I{} sh -c 'test=$${0%%:*}; \
	  plant=$${0##*:}; $(VERILATOR_BINARY) +test=$$test +plant=$$plant +limit_ns=$(SIM_LIMIT_NS) $(BOUND_ARG) $(load_args) \
	  $(churn_args) +events=$(SELFTEST_DIR)/$$test-$$plant.events +timing=$(SELFTEST_DIR)/$$test-$$plant.timing \
	  > $(SELFTEST_DIR)/$$test-$$plant.log 2>&1 || true' {}
	@status=0; for run in $(SELFTEST_RUNS); do name=$$(echo $$run | tr : -); \
	  if grep -Eqx '0 passed, [1-9][0-9]* failed' $(SELFTEST_DIR)/$$name.log; then echo "testbench self-test $$run: caught"; \
	  else echo "testbench self-test $$run: MISSED"; status=1; fi; done; \
	for run in $(SELFTEST_MODEL_RUNS); do name=$$(echo $$run | tr : -); side=$$(echo $$run | sed 's/.*_\([ab]\):.*/\1/'); \
	  address=$$(test $$side = a && echo 0104 || echo 0124); \
	  $(STORM_CHECK) $(SELFTEST_DIR)/$$name.events $(SELFTEST_DIR)/$$name.timing --bound $(STORM_BOUND) \
	    --outage-side $$side > $(SELFTEST_DIR)/$$name.model 2>&1 && replay=0 || replay=$$?; \
	  if [ $$replay = 1 ] && grep -q "register_read $$address read" $(SELFTEST_DIR)/$$name.model; then \
	    echo "testbench self-test $$run, model replay: caught"; \
	  else echo "testbench self-test $$run, model replay: MISSED"; status=1; fi; done; \
	for run in $(REPLAY_SELFTEST_RUNS); do name=$$(echo $$run | tr : -); \
	  PYTHONPATH=model python3 -m ermine_model.check $(SELFTEST_DIR)/$$name.events > $(SELFTEST_DIR)/$$name.model 2>&1 \
	    && result=0 || result=$$?; \
	  if grep -qx '1 passed, 0 failed' $(SELFTEST_DIR)/$$name.log && [ $$result = 1 ]; then \
	    echo "testbench self-test model replay $$run: caught"; \
	  else echo "testbench self-test model replay $$run: MISSED (replay exit $$result)"; status=1; fi; done; \
	for run in $(REFUSAL_SELFTEST_RUNS); do name=$$(echo $$run | tr : -); \
	  PYTHONPATH=model python3 -m ermine_model.check $(SELFTEST_DIR)/$$name.events > $(SELFTEST_DIR)/$$name.replay 2>&1 \
	    && code=0 || code=$$?; \
	  $(REFUSAL_CHECK) $(SELFTEST_DIR)/$$name.replay $$code $(SELFTEST_DIR)/$$name.log > $(SELFTEST_DIR)/$$name.model 2>&1 \
	    && result=0 || result=$$?; \
	  if grep -qx '1 passed, 0 failed' $(SELFTEST_DIR)/$$name.log && [ $$result = 1 ]; then \
	    echo "testbench self-test replay judgement $$run: caught"; \
	  else echo "testbench self-test replay judgement $$run: MISSED (judgement exit $$result)"; status=1; fi; done; \
	sed -E '0,/^status 0 0 0 [0-9a-f]{8}$$/s//status 0 0 0 5a5a5a5a/' $(SELFTEST_DIR)/registers-register_value.events \
	  > $(SELFTEST_DIR)/planted.events; \
	if PYTHONPATH=model python3 -m ermine_model.check $(SELFTEST_DIR)/planted.events > $(SELFTEST_DIR)/planted.model 2>&1; \
	then echo "testbench self-test model replay of a changed register read: MISSED"; status=1; \
	else echo "testbench self-test model replay of a changed register read: caught"; fi; \
	sed -E '0,/^(aging .* prefix [0-9a-f]+ [0-9a-f]+) 1$$/s//\1 0/' $(SELFTEST_DIR)/prefix_aging-aging_report.events \
	  > $(SELFTEST_DIR)/planted-aging.events; \
	if cmp -s $(SELFTEST_DIR)/prefix_aging-aging_report.events $(SELFTEST_DIR)/planted-aging.events; \
	then echo "testbench self-test model replay of a prefix aging delete: no decision to change"; status=1; \
	elif PYTHONPATH=model python3 -m ermine_model.check $(SELFTEST_DIR)/planted-aging.events \
	  > $(SELFTEST_DIR)/planted-aging.model 2>&1; \
	then echo "testbench self-test model replay of a prefix aging delete said cancelled: MISSED"; status=1; \
	else echo "testbench self-test model replay of a prefix aging delete said cancelled: caught"; fi; \
	test $$status -eq 0

sim-long: $(VERILATOR_BINARY) $(if $(filter storm,$(SIM_TESTS)),$(STORM_INPUT)/commands.txt) \
  $(if $(filter flash_load,$(SIM_TESTS)),$(FLASH_LOAD_INPUT)/commands.txt) \
  $(if $(filter loaded_% link_margin_retrain,$(SIM_TESTS)),$(LOAD_INPUT)/commands.txt) \
  $(if $(filter $(LINK_LOAD_TESTS),$(SIM_TESTS)),$(LINK_LOAD_INPUT)/commands.txt) \
  $(if $(filter churn_%,$(SIM_TESTS)),$(CHURN_FILES))
	$(call run_tests,long,$(LONG_LIMIT_NS),+long +verilator+seed+$(LONG_SEED) $(SIM_ARGS) \
	  $(call storm_args,$(STORM_INPUT),$(SIM_DIR)/long/storm) +storm_limit_ns=$(STORM_LIMIT_NS) \
	  $(call flash_load_args,$(FLASH_LOAD_INPUT),$(SIM_DIR)/long/flash_load) +flash_load_limit_ns=$(FLASH_LOAD_LIMIT_NS) \
	  $(load_args) $(churn_args))
	$(if $(filter storm,$(SIM_TESTS)),$(call storm_result,$(SIM_DIR)/long/storm))
	$(if $(filter flash_load,$(SIM_TESTS)),$(call storm_result,$(SIM_DIR)/long/flash_load))

# four-state run of a shortened power-up; the reset tests need force, which Icarus lacks for this top

$(ICARUS_IMAGE): $(SIM_SOURCES) $(TB_INCLUDES) sim/tb.mk
	mkdir -p $(SIM_DIR)
	iverilog -g2012 -s ermine_tb $(TB_DEFINES) -o $@ $(TB_PACKAGE) $(SIM_MODELS) $(RTL_FILES) $(TB_MODELS) $(TB_TOP) \
	  > $(SIM_DIR)/icarus_build.log 2>&1 || { grep -v sorry $(SIM_DIR)/icarus_build.log | tail -n 40; exit 1; }

sim-icarus: $(ICARUS_IMAGE)
	vvp -n $(ICARUS_IMAGE) +test=power_up +traffic_ns=2000 +limit_ns=80000 > $(SIM_DIR)/icarus.log 2>&1 || true
	grep -E '^(PASS|FAIL) |ERROR' $(SIM_DIR)/icarus.log || true
	grep -qx '1 passed, 0 failed' $(SIM_DIR)/icarus.log

sim-models:
	mkdir -p $(SIM_DIR)/models
	iverilog -g2012 -s primitives_test -o $(SIM_DIR)/models/primitives.vvp sim/models/*.sv
	vvp -n $(SIM_DIR)/models/primitives.vvp > $(SIM_DIR)/models/icarus.log
	grep -qx 'PASS primitives' $(SIM_DIR)/models/icarus.log
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module primitives_test \
	  --Mdir $(SIM_DIR)/models/verilator -o primitives sim/models/*.sv > $(SIM_DIR)/models/build.log 2>&1
	$(SIM_DIR)/models/verilator/primitives > $(SIM_DIR)/models/verilator.log
	grep -qx 'PASS primitives' $(SIM_DIR)/models/verilator.log
	echo "primitive models: PASS in Icarus and Verilator"

# lint of the testbench and models only; the RTL is linted by the flow. The waived rules are the intended
# style of behavioural models: blocking edge processes, declaration initial values, the clock gate latch,
# unmodelled primitive inputs, wide testbench arithmetic, and selects in the branches of the block RAM model
# for widths that a 4-bit block never takes.
LINT_WAIVERS := -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-LATCH -Wno-ZERODLY -Wno-WIDTH -Wno-UNUSEDPARAM \
  -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-MULTIDRIVEN -Wno-SYNCASYNCNET -Wno-SELRANGE

lint-tb:
	mkdir -p $(SIM_DIR)
	verilator --lint-only --timing -Wall -Wno-fatal --top-module ermine_tb $(LINT_WAIVERS) $(TB_DEFINES) flow/lint.vlt \
	  $(SIM_SOURCES) > $(SIM_DIR)/lint_tb.log 2>&1 || true
	! grep -E '^%Error|^%Warning-[A-Z]+: sim/' $(SIM_DIR)/lint_tb.log
	echo "testbench lint: clean"

# smoke test of the synthesized netlist, outside CI. The tool's cell models are used except its DP16KD,
# which has no behaviour, so the cell files are read without cells_sim.v. Icarus runs it because Verilator
# does not take the bidirectional TRELLIS_IO model at the top level. The management port is left out
# because the PHY reset counter is not kept in the netlist.
NETLIST_FILE := build/synth/ermine_top_netlist.v
YOSYS_CELL_DIR := $(shell yosys-config --datdir)/ecp5
YOSYS_CELLS := $(YOSYS_CELL_DIR)/common_sim.vh $(YOSYS_CELL_DIR)/ccu2c_sim.vh
NETLIST_MODELS := $(filter-out sim/models/BB.sv,$(SIM_MODELS))
NETLIST_IMAGE := $(SIM_DIR)/netlist/ermine_tb.vvp

$(NETLIST_IMAGE): $(NETLIST_FILE) $(TB_PACKAGE) $(NETLIST_MODELS) $(TB_MODELS) $(TB_TOP) $(TB_INCLUDES) sim/tb.mk
	mkdir -p $(SIM_DIR)/netlist
	iverilog -g2012 -s ermine_tb -DNETLIST $(TB_DEFINES) -I$(YOSYS_CELL_DIR) -o $@ $(TB_PACKAGE) $(NETLIST_MODELS) $(YOSYS_CELLS) \
	  $(NETLIST_FILE) $(TB_MODELS) $(TB_TOP) \
	  > $(SIM_DIR)/netlist_build.log 2>&1 || { grep -v sorry $(SIM_DIR)/netlist_build.log | tail -n 40; exit 1; }

sim-netlist: $(NETLIST_IMAGE)
	vvp -n $(NETLIST_IMAGE) +test=power_up +traffic_ns=3000 +limit_ns=150000 > $(SIM_DIR)/netlist.log 2>&1 || true
	grep -E '^(PASS|FAIL) |ERROR' $(SIM_DIR)/netlist.log | head -n 20 || true
	grep -qx '1 passed, 0 failed' $(SIM_DIR)/netlist.log

# line coverage of the RTL that the top instantiates, over the whole suite, outside CI
COVERAGE_DIR := $(SIM_DIR)/coverage
COVERAGE_BINARY := $(COVERAGE_DIR)/verilator/ermine_tb

$(COVERAGE_BINARY): $(SIM_SOURCES) $(TB_INCLUDES) sim/tb.mk
	mkdir -p $(COVERAGE_DIR)
	verilator $(VERILATOR_FLAGS) $(TB_DEFINES) --coverage-line --Mdir $(COVERAGE_DIR)/verilator -o ermine_tb $(SIM_SOURCES) \
	  > $(COVERAGE_DIR)/build.log 2>&1 || { tail -n 40 $(COVERAGE_DIR)/build.log; exit 1; }

sim-coverage: $(COVERAGE_BINARY) $(STORM_INPUT)/commands.txt $(FLASH_LOAD_INPUT)/commands.txt $(LOAD_INPUT)/commands.txt \
  $(LINK_LOAD_INPUT)/commands.txt $(CHURN_FILES)
	rm -rf $(COVERAGE_DIR)/runs $(COVERAGE_DIR)/annotated
	mkdir -p $(COVERAGE_DIR)/runs
	printf '%s\n' $(SIM_TESTS) | xargs -P $(SIM_JOBS) -I{} sh -c \
	  '$(COVERAGE_BINARY) +test={} +limit_ns=$(SIM_LIMIT_NS) $(BOUND_ARG) +verilator+coverage+file+$(COVERAGE_DIR)/runs/{}.dat \
	  $(call storm_args,$(STORM_INPUT),$(COVERAGE_DIR)/runs/storm) +storm_limit_ns=$(STORM_LIMIT_NS) \
	  $(call flash_load_args,$(FLASH_LOAD_INPUT),$(COVERAGE_DIR)/runs/flash_load) \
	  +flash_load_limit_ns=$(FLASH_LOAD_LIMIT_NS) \
	  $(load_args) $(churn_args) $(call EVENTS_ARG,coverage/runs) > $(COVERAGE_DIR)/runs/{}.log 2>&1 || true'
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/runs/*.dat
	verilator_coverage --annotate $(COVERAGE_DIR)/annotated --annotate-min 1 $(COVERAGE_DIR)/merged.dat
	verilator_coverage --write-info $(COVERAGE_DIR)/merged.info $(COVERAGE_DIR)/merged.dat
	awk -F'[:,]' '/^SF:/ { file = $$2 } /^DA:/ && file ~ /rtl\// { total[file]++; if ($$3 > 0) hit[file]++ } \
	  END { for (f in total) { printf "%-40s %5d/%5d %6.1f%%\n", f, hit[f], total[f], 100 * hit[f] / total[f]; \
	  all += total[f]; covered += hit[f] } printf "RTL lines %d/%d %.1f%%\n", covered, all, 100 * covered / all }' \
	  $(COVERAGE_DIR)/merged.info | sort | tee $(COVERAGE_DIR)/summary.txt
