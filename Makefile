SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci

include flow/settings.mk

# yosys-abc hangs with a long TMPDIR and no terminal
export TMPDIR := /tmp

BUILD := build
SEED ?= $(firstword $(SEEDS))
STAGE := python3 flow/stage.py
NETLIST := $(BUILD)/synth/$(TOP).json
NETLIST_VERILOG := $(BUILD)/synth/$(TOP)_netlist.v
PNR_DIR = $(BUILD)/pnr/seed$(SEED)$(if $(filter-out 0,$(ENGINE_REGION)),-engine)
COMMITTED_DIR := $(BUILD)/pnr/seed$(firstword $(SEEDS))
IMAGE_DIR := $(BUILD)/image

.PHONY: unit-sizes unit-sizes-compare growth-base growth-tree pins-unchanged ci full lint lint-files lint-rtl lint-lpf unit unit-rtl unit-models unit-descriptor unit-transmit \
        unit-lookup unit-hash unit-update unit-management unit-flash unit-flash-release update-protocol proof unit-scripts sim sim-icarus sim-long sim-storm-full sim-flash-full sim-sweep sim-sweep-short sim-sweep-selftest sim-inputs synth pack pnr pnr-seeds \
        bitstream flash flash-selftest clock-reference usercode-check input-delay-check input-delay-small model faults faults-selftest netlist-smoke netlist-smoke-selftest clean

$(BUILD):
	mkdir -p $(BUILD)

# lint
lint: lint-files lint-rtl lint-lpf

lint-files: | $(BUILD)
	python3 scripts/check_file_list.py $(RTL_LIST) rtl
	if grep -n -e '--timing-allow''-fail' -e '--lpf-allow''-unconstrained' Makefile flow/*.mk flow/*.tcl sim/tb.mk; then \
	  echo "lint: the flow must not relax timing or pin checks"; exit 1; fi

lint-rtl: | $(BUILD)
	$(STAGE) --name lint --stamp $(BUILD)/lint/verilator.stamp \
	  --inputs @$(RTL_LIST) flow/ecp5_cells.sv flow/lint.vlt --log $(BUILD)/lint/verilator.log -- \
	  verilator --lint-only -Wall --top-module $(TOP) flow/lint.vlt flow/ecp5_cells.sv -f $(RTL_LIST)

lint-lpf: | $(BUILD)
	$(STAGE) --name pin-check --stamp $(BUILD)/lint/pins.stamp \
	  --inputs scripts/check_lpf.py $(PIN_LPF) doc/interface.rst --log $(BUILD)/lint/pins.log -- \
	  python3 scripts/check_lpf.py $(PIN_LPF)
	$(STAGE) --name timing-check --stamp $(BUILD)/lint/timing.stamp \
	  --inputs scripts/check_timing_lpf.py $(TIMING_LPF) doc/interface.rst --log $(BUILD)/lint/timing.log -- \
	  python3 scripts/check_timing_lpf.py $(TIMING_LPF) doc/interface.rst

# simulation in sim/tb.mk
sim sim-icarus sim-long sim-storm-full sim-flash-full sim-selftest sim-inputs: | $(BUILD)
	@test -f sim/tb.mk || { echo "$@: sim/tb.mk is missing"; exit 1; }
	$(MAKE) --no-print-directory -f sim/tb.mk $@

# scrub and aging over two whole sweeps at the lookup core and update engine, outside CI. The short run covers a
# third of a sweep, and the self-test plants faults in its log
sim-sweep sim-sweep-short sim-sweep-selftest: | $(BUILD)
	$(MAKE) --no-print-directory -f sim/sweep/sweep.mk $@ SWEEP_BUILD=$(BUILD)/sim/sweep

# gate-level smoke test of the synthesized netlist, outside CI
netlist-smoke netlist-smoke-selftest: synth
	$(MAKE) --no-print-directory -f sim/netlist.mk $@ NETLIST_INPUT=$(NETLIST_VERILOG) NETLIST_BUILD=$(BUILD)/netlist

# unit testbenches and script tests
UNIT_TESTS := tests/cases/lpf tests/cases/usercode tests/cases/pins tests/cases/input_delay tests/cases/flash \
  tests/cases/crossings tests/cases/pattern model/tests

unit: unit-rtl unit-scripts

UNIT_RTL := \
  unit-models \
  unit-descriptor \
  unit-transmit \
  unit-lookup \
  unit-hash \
  unit-update \
  unit-management \
  unit-registers \
  unit-flash

unit-rtl: $(UNIT_RTL)

unit-registers: | $(BUILD)
	$(MAKE) --no-print-directory -f sim/unit/registers/registers.mk registers-unit \
	  REGISTERS_BUILD=$(BUILD)/unit/registers

unit-models: | $(BUILD)
	$(MAKE) --no-print-directory -f sim/tb.mk sim-models

unit-descriptor: | $(BUILD)
	mkdir -p $(BUILD)/unit/descriptor
	$(MAKE) --no-print-directory -f sim/unit/descriptor/descriptor.mk unit-descriptor \
	  DESCRIPTOR_UNIT_BUILD=$(BUILD)/unit/descriptor

unit-transmit: | $(BUILD)
	$(MAKE) --no-print-directory -f sim/unit/transmit/transmit.mk transmit-unit TRANSMIT_BUILD=$(BUILD)/unit/transmit

unit-lookup: | $(BUILD)
	$(MAKE) --no-print-directory -f sim/unit/lookup/lookup.mk lookup-unit LOOKUP_BUILD=$(BUILD)/unit/lookup

unit-hash: | $(BUILD)
	$(MAKE) --no-print-directory -f sim/unit/hash/hash.mk hash-unit HASH_BUILD=$(BUILD)/unit/hash

# the replay and the storms write files of their own and run side by side; the self-test reads the replay
# and the second storm, so it goes last
unit-update: | $(BUILD)
	$(MAKE) --no-print-directory -j3 -f sim/unit/update/update.mk update-replay update-storm update-prefix-storm \
	  UPDATE_BUILD=$(BUILD)/unit/update
	$(MAKE) --no-print-directory -f sim/unit/update/update.mk update-selftest UPDATE_BUILD=$(BUILD)/unit/update

# the cases that need the aging scrubber fail until it is built
update-protocol: | $(BUILD)
	$(MAKE) --no-print-directory -f sim/unit/update/update.mk update-protocol UPDATE_BUILD=$(BUILD)/unit/update

# the update file is a generated one of the primary's size unless FLASH_UPDATE_FILE names another
unit-flash: | $(BUILD)
	$(MAKE) --no-print-directory -f sim/unit/flash/flash.mk flash-unit FLASH_BUILD=$(BUILD)/unit/flash \
	  $(if $(FLASH_UPDATE_FILE),FLASH_UPDATE_FILE=$(FLASH_UPDATE_FILE))

# the release run writes its own field update file, which the flash target cuts, through the controller
unit-flash-release: | $(BUILD)
	@test -s $(IMAGE_DIR)/update.bin || { echo "unit-flash-release: $(IMAGE_DIR)/update.bin is missing, make flash cuts it"; exit 1; }
	$(MAKE) --no-print-directory -f sim/unit/flash/flash.mk flash-run FLASH_BUILD=$(BUILD)/unit/flash-release \
	  FLASH_UPDATE_FILE=$(IMAGE_DIR)/update.bin

unit-management: | $(BUILD)
	$(MAKE) --no-print-directory -f sim/unit/management/management.mk management-unit \
	  MANAGEMENT_BUILD=$(BUILD)/unit/management

# the proof and its self-tests are independent runs of a few minutes each
proof: | $(BUILD)
	$(MAKE) --no-print-directory -j4 -f formal/sby/proof.mk proof PROOF_BUILD=$(BUILD)/formal/visibility

unit-scripts:
	status=0; \
	for folder in $(UNIT_TESTS); do python3 -m unittest discover -s $$folder || status=1; done; \
	exit $$status

# synthesis
synth: | $(BUILD)
	$(STAGE) --name synth --stamp $(BUILD)/synth/synth.stamp \
	  --inputs @$(RTL_LIST) flow/synth.tcl flow/synth_cells.sv --outputs $(NETLIST) $(NETLIST_VERILOG) $(BUILD)/synth/statistics.txt \
	  --log $(BUILD)/synth/yosys.log --timeout $(SYNTH_TIMEOUT) \
	  --env TOP=$(TOP) RTL_LIST=$(RTL_LIST) NETLIST=$(NETLIST) NETLIST_VERILOG=$(NETLIST_VERILOG) \
	        STATISTICS=$(BUILD)/synth/statistics.txt -- \
	  yosys -c flow/synth.tcl

# resources per unit of the estimates table, split from the flat netlist
unit-sizes: synth
	$(STAGE) --name hierarchy --stamp $(BUILD)/synth/hierarchy.stamp \
	  --inputs @$(RTL_LIST) flow/hierarchy.tcl flow/synth_cells.sv --outputs $(BUILD)/synth/hierarchy.json \
	  --log $(BUILD)/synth/hierarchy.log --env TOP=$(TOP) RTL_LIST=$(RTL_LIST) HIERARCHY=$(BUILD)/synth/hierarchy.json -- \
	  yosys -c flow/hierarchy.tcl
	python3 scripts/unit_sizes.py $(NETLIST) $(BUILD)/synth/hierarchy.json

# the release that later trees are held to
RELEASE_BASE ?= c9eb40c

# pin and I/O lines, clock targets and clock primitives against the release, and the configuration clock against
# the flash budget. It reads the base from git, so it runs at the top of a clone and fails elsewhere. Its
# self-test must see changed copies of the tree fail first
pins-unchanged: | $(BUILD)
	python3 -m unittest discover -s tests/cases/pins
	python3 scripts/pins_unchanged.py --base $(RELEASE_BASE) --output $(BUILD)/pins-unchanged.txt

# growth of the quarantine units against a base commit. Both trees are synthesized side by side in this run
# with the flow of this tree, because the mapping moves unchanged units by up to about 100 LUT4 between runs
# and tool builds
INSERT_LIMIT ?= 11241
MERGE_LIMIT ?= 2267
GROWTH_DIR := $(BUILD)/growth
GROWTH_FLOW := flow/synth.tcl flow/hierarchy.tcl flow/synth_cells.sv

unit-sizes-compare: | $(BUILD)
	rm -rf $(GROWTH_DIR)
	mkdir -p $(GROWTH_DIR)/base/source $(GROWTH_DIR)/tree
	git archive $(RELEASE_BASE) | tar -x -C $(GROWTH_DIR)/base/source
	cp $(GROWTH_FLOW) $(GROWTH_DIR)/base/source/flow/
	git rev-parse --short $(RELEASE_BASE) > $(GROWTH_DIR)/base/commit
	$(MAKE) --no-print-directory -j2 growth-base growth-tree
	python3 scripts/unit_sizes.py $(GROWTH_DIR)/base/$(TOP).json $(GROWTH_DIR)/base/hierarchy.json \
	  --json $(GROWTH_DIR)/base/sizes.json | tee $(GROWTH_DIR)/base/sizes.txt
	python3 scripts/unit_sizes.py $(GROWTH_DIR)/tree/$(TOP).json $(GROWTH_DIR)/tree/hierarchy.json \
	  --json $(GROWTH_DIR)/tree/sizes.json | tee $(GROWTH_DIR)/tree/sizes.txt
	python3 scripts/unit_growth.py $(GROWTH_DIR)/base/sizes.json $(GROWTH_DIR)/tree/sizes.json \
	  --base-name "$$(cat $(GROWTH_DIR)/base/commit)" --tree-name "$$(git describe --always --dirty)" \
	  --limit insert=$(INSERT_LIMIT) --limit merge=$(MERGE_LIMIT) --output $(GROWTH_DIR)/growth.rst

# $(1) is base or tree, $(2) the folder that the file list and flow are read from
GROWTH_PATH := $(abspath $(GROWTH_DIR))

define growth_synthesis
	cd $(2) && python3 $(abspath flow/stage.py) --name $(1)-synth --stamp $(GROWTH_PATH)/$(1)/synth.stamp \
	  --outputs $(GROWTH_PATH)/$(1)/$(TOP).json --log $(GROWTH_PATH)/$(1)/yosys.log --timeout $(SYNTH_TIMEOUT) \
	  --env TOP=$(TOP) RTL_LIST=$(RTL_LIST) NETLIST=$(GROWTH_PATH)/$(1)/$(TOP).json \
	        NETLIST_VERILOG=$(GROWTH_PATH)/$(1)/netlist.v STATISTICS=$(GROWTH_PATH)/$(1)/statistics.txt -- \
	  yosys -c flow/synth.tcl
	cd $(2) && python3 $(abspath flow/stage.py) --name $(1)-hierarchy --stamp $(GROWTH_PATH)/$(1)/hierarchy.stamp \
	  --outputs $(GROWTH_PATH)/$(1)/hierarchy.json --log $(GROWTH_PATH)/$(1)/hierarchy.log \
	  --env TOP=$(TOP) RTL_LIST=$(RTL_LIST) HIERARCHY=$(GROWTH_PATH)/$(1)/hierarchy.json -- \
	  yosys -c flow/hierarchy.tcl
endef

growth-base:
	$(call growth_synthesis,base,$(GROWTH_DIR)/base/source)

growth-tree:
	$(call growth_synthesis,tree,.)

# packing, also the constraint check of CI
pack: synth
	$(STAGE) --name pack --stamp $(BUILD)/pack/pack.stamp \
	  --inputs $(NETLIST) $(PIN_LPF) $(TIMING_LPF) flow/pre_pack.py --outputs $(BUILD)/pack/report.json \
	  --log $(BUILD)/pack/nextpnr.log --timeout $(PACK_TIMEOUT) -- \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --json $(NETLIST) --lpf $(PIN_LPF) --lpf $(TIMING_LPF) \
	  --pre-pack flow/pre_pack.py --pack-only --report $(BUILD)/pack/report.json
	python3 scripts/pack_summary.py $(BUILD)/pack/report.json $(BUILD)/pack/nextpnr.log $(TIMING_LPF)

# place and route on one seed; the record is written even when the run fails
PNR_COMMAND = nextpnr-ecp5 $(DEVICE_FLAGS) --threads 1 --json $(NETLIST) --lpf $(PIN_LPF) --lpf $(TIMING_LPF) \
  --placer $(PLACER) --seed $(SEED) --pre-pack flow/pre_pack.py --pre-place flow/pre_place.py \
  --report $(PNR_DIR)/report.json \
  --detailed-timing-report \
  --placed-svg $(PNR_DIR)/placed.svg --textcfg $(PNR_DIR)/$(TOP).config --write $(PNR_DIR)/$(TOP)_routed.json \
  --post-route flow/post_route.py

pnr: synth
	python3 scripts/run_record.py --source $(PNR_DIR)/source.txt
	status=0; \
	$(STAGE) --name pnr-seed$(SEED) --stamp $(PNR_DIR)/pnr.stamp \
	  --inputs $(NETLIST) $(PIN_LPF) $(TIMING_LPF) flow/pre_pack.py flow/pre_place.py flow/post_route.py \
	  --outputs $(PNR_DIR)/report.json $(PNR_DIR)/post_route.json $(PNR_DIR)/$(TOP).config \
	    $(PNR_DIR)/$(TOP)_routed.json \
	  --log $(PNR_DIR)/nextpnr.log --timeout $(PNR_TIMEOUT) --time $(PNR_DIR)/elapsed.txt \
	  --env ERMINE_POST_ROUTE=$(PNR_DIR)/post_route.json ERMINE_CELL_TIMING=$(CELL_TIMING) \
	        ERMINE_HOLD_ROUTE_FACTOR=$(HOLD_ROUTE_FACTOR) ERMINE_HOLD_MARGIN=$(HOLD_MARGIN) \
	        ERMINE_ENGINE_REGION=$(ENGINE_REGION) -- \
	  $(PNR_COMMAND) || status=$$?; \
	python3 scripts/run_record.py $(PNR_DIR) --seed $(SEED) --status $$status --bounds $(CROSSING_BOUNDS) \
	  --command "$(PNR_COMMAND)" || status=1; \
	exit $$status

# the committed seed and three others, side by side
pnr-seeds: synth
	$(MAKE) --no-print-directory -k -j4 $(addprefix pnr-seed-,$(SEEDS)) || true
	python3 scripts/run_record.py --compare $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)) \
	  --output $(BUILD)/pnr/seeds.rst --limit $(PNR_TIMEOUT)

pnr-seed-%:
	$(MAKE) --no-print-directory pnr SEED=$*

# images for the flash: one routed design twice, told apart by the usercode that ecppack writes and by
# the LUTs that the USERCODE register reads, which the fallback's configuration has rewritten
ROUTED_CONFIG = $(COMMITTED_DIR)/$(TOP).config
ROUTED_DESIGN = $(COMMITTED_DIR)/$(TOP)_routed.json

bitstream: pnr
	$(STAGE) --name primary-bitstream --stamp $(IMAGE_DIR)/primary.stamp \
	  --inputs $(COMMITTED_DIR)/$(TOP).config --outputs $(IMAGE_DIR)/primary.bit \
	  --log $(IMAGE_DIR)/primary.log -- \
	  ecppack --spimode $(SPI_MODE) --freq $(CONFIG_CLOCK_MHZ) --usercode $(shell printf '%d' $(PRIMARY_USERCODE)) \
	  --input $(COMMITTED_DIR)/$(TOP).config --bit $(IMAGE_DIR)/primary.bit
	$(STAGE) --name fallback-config --stamp $(IMAGE_DIR)/fallback-config.stamp \
	  --inputs $(ROUTED_CONFIG) $(ROUTED_DESIGN) scripts/patch_usercode.py \
	  --outputs $(IMAGE_DIR)/fallback.config --log $(IMAGE_DIR)/fallback-config.log -- \
	  python3 scripts/patch_usercode.py patch $(ROUTED_CONFIG) --placement $(ROUTED_DESIGN) \
	  --expect $(PRIMARY_USERCODE) --usercode $(FALLBACK_USERCODE) --output $(IMAGE_DIR)/fallback.config
	$(STAGE) --name fallback-bitstream --stamp $(IMAGE_DIR)/fallback.stamp \
	  --inputs $(IMAGE_DIR)/fallback.config --outputs $(IMAGE_DIR)/fallback.bit \
	  --log $(IMAGE_DIR)/fallback.log -- \
	  ecppack --spimode $(SPI_MODE) --freq $(CONFIG_CLOCK_MHZ) --usercode $(shell printf '%d' $(FALLBACK_USERCODE)) \
	  --input $(IMAGE_DIR)/fallback.config --bit $(IMAGE_DIR)/fallback.bit

flash: bitstream flash-selftest usercode-check input-delay-check clock-reference
	$(call assemble,primary,fallback,flash,update)
	$(FLASH_CHECK) $(IMAGE_DIR)/flash.bin --clock-reference $(IMAGE_DIR)/clock.bit $(UPDATE_CHECK) \
	  --update $(IMAGE_DIR)/update.bin

# control register 0 as ecppack writes it for the configuration clock, and for no rate given, each from a
# configuration of the device alone
clock-reference: bitstream
	head -n 1 $(ROUTED_CONFIG) > $(IMAGE_DIR)/device.config
	grep -qx '[.]device LFE5U-[0-9]*F' $(IMAGE_DIR)/device.config
	ecppack --freq $(CONFIG_CLOCK_MHZ) --input $(IMAGE_DIR)/device.config --bit $(IMAGE_DIR)/clock.bit
	ecppack --input $(IMAGE_DIR)/device.config --bit $(IMAGE_DIR)/no-clock.bit

FLASH_CHECK = python3 scripts/check_flash.py --flash-mbit $(FLASH_MBIT) --fallback-address $(FALLBACK_ADDRESS) \
  --primary-usercode $(PRIMARY_USERCODE) --fallback-usercode $(FALLBACK_USERCODE) --database $(TRELLIS_DATABASE)
UPDATE_CHECK = --primary-bitstream $(IMAGE_DIR)/primary.bit

# a byte of the configuration frames, well inside the primary
UPDATE_PLANT := 65536

# the checker must reject an image assembled the wrong way round, images held to a rate that they do not
# carry, a primary that names the fallback for a restart as one ecpmulti run of both images makes it, and an
# update file with one byte changed or one byte short
flash-selftest: bitstream clock-reference
	$(call assemble,fallback,primary,swapped)
	if $(FLASH_CHECK) $(IMAGE_DIR)/swapped.bin --clock-reference $(IMAGE_DIR)/clock.bit; then \
	  echo "flash-selftest: FAILED, the swapped image was accepted"; exit 1; \
	else echo "flash-selftest: swapped image rejected as it should be"; fi
	$(call assemble,primary,fallback,flash,update)
	status=0; $(FLASH_CHECK) $(IMAGE_DIR)/flash.bin --clock-reference $(IMAGE_DIR)/no-clock.bit \
	  > $(IMAGE_DIR)/no-clock.log || status=$$?; cat $(IMAGE_DIR)/no-clock.log; \
	if [ $$status != 0 ] && [ $$(grep -c 'the configuration clock needs' $(IMAGE_DIR)/no-clock.log) = 2 ]; \
	then echo "flash-selftest: images held to the default rate rejected as they should be"; \
	else echo "flash-selftest: FAILED, images at $(CONFIG_CLOCK_MHZ) MHz were not rejected for the default rate"; exit 1; fi

	$(STAGE) --name multiboot-image --stamp $(IMAGE_DIR)/multiboot.stamp \
	  --inputs $(IMAGE_DIR)/primary.bit $(IMAGE_DIR)/fallback.bit scripts/flash_jump.py $(shell command -v ecpmulti) \
	  --outputs $(IMAGE_DIR)/multiboot.bin --log $(IMAGE_DIR)/multiboot.log -- \
	  bash -c 'ecpmulti --input $(IMAGE_DIR)/primary.bit --address $(FALLBACK_ADDRESS) --input $(IMAGE_DIR)/fallback.bit \
	    --flashsize $(FLASH_MBIT) --output $(IMAGE_DIR)/multiboot.body && \
	    python3 scripts/flash_jump.py $(IMAGE_DIR)/multiboot.bin --multiboot $(IMAGE_DIR)/multiboot.body \
	    --flash-mbit $(FLASH_MBIT) --jump-address $(FALLBACK_ADDRESS)'
	status=0; $(FLASH_CHECK) $(IMAGE_DIR)/multiboot.bin --clock-reference $(IMAGE_DIR)/clock.bit \
	  > $(IMAGE_DIR)/multiboot-check.log || status=$$?; cat $(IMAGE_DIR)/multiboot-check.log; \
	if [ $$status = 1 ] && [ $$(grep -c 'FAIL: primary: the image at 0x000000 names $(FALLBACK_ADDRESS) for a restart' \
	  $(IMAGE_DIR)/multiboot-check.log) = 1 ] && grep -q 'fallback names 0x000000' $(IMAGE_DIR)/multiboot-check.log; \
	then echo "flash-selftest: primary naming the fallback for a restart rejected as it should be"; \
	else echo "flash-selftest: FAILED, the primary of one ecpmulti run was not rejected for its boot address"; exit 1; fi

	cp $(IMAGE_DIR)/update.bin $(IMAGE_DIR)/update-changed.bin
	printf '\x5a' | dd of=$(IMAGE_DIR)/update-changed.bin bs=1 seek=$(UPDATE_PLANT) conv=notrunc status=none
	! cmp -s $(IMAGE_DIR)/update.bin $(IMAGE_DIR)/update-changed.bin
	head -c -1 $(IMAGE_DIR)/update.bin > $(IMAGE_DIR)/update-short.bin
	for planted in changed short; do \
	  status=0; $(FLASH_CHECK) $(IMAGE_DIR)/flash.bin --clock-reference $(IMAGE_DIR)/clock.bit $(UPDATE_CHECK) \
	    --update $(IMAGE_DIR)/update-$$planted.bin > $(IMAGE_DIR)/update-$$planted.log || status=$$?; \
	  cat $(IMAGE_DIR)/update-$$planted.log; \
	  if [ $$status = 1 ] && [ $$(grep -c 'FAIL: update file' $(IMAGE_DIR)/update-$$planted.log) = 1 ] && \
	    [ $$(grep -c 'FAIL' $(IMAGE_DIR)/update-$$planted.log) = 2 ]; \
	  then echo "flash-selftest: update file with one byte $$planted rejected as it should be"; \
	  else echo "flash-selftest: FAILED, the update file with one byte $$planted was not rejected"; exit 1; fi; \
	done

# both bitstreams unpacked and their USERCODE LUTs compared with the two usercodes, with no other
# difference allowed. The check must reject the primary offered as the fallback, and the patch must
# reject a routed design said to hold the fallback's usercode.
TRELLIS_DATABASE := $(abspath $(dir $(shell command -v ecpunpack))/../share/trellis/database)
USERCODE_CHECK = python3 scripts/patch_usercode.py check --placement $(ROUTED_DESIGN) --routed $(ROUTED_CONFIG) \
  --database $(TRELLIS_DATABASE) --primary $(IMAGE_DIR)/primary.unpacked --primary-usercode $(PRIMARY_USERCODE) \
  --fallback-usercode $(FALLBACK_USERCODE)

usercode-check: bitstream
	python3 -m unittest discover -s tests/cases/usercode
	ecpunpack --input $(IMAGE_DIR)/primary.bit --textcfg $(IMAGE_DIR)/primary.unpacked
	ecpunpack --input $(IMAGE_DIR)/fallback.bit --textcfg $(IMAGE_DIR)/fallback.unpacked
	$(USERCODE_CHECK) --fallback $(IMAGE_DIR)/fallback.unpacked
	if $(USERCODE_CHECK) --fallback $(IMAGE_DIR)/primary.unpacked; then \
	  echo "usercode-check: FAILED, the primary was accepted as the fallback"; exit 1; \
	else echo "usercode-check: primary rejected as the fallback, as it should be"; fi
	if python3 scripts/patch_usercode.py patch $(ROUTED_CONFIG) --placement $(ROUTED_DESIGN) \
	  --expect $(FALLBACK_USERCODE) --usercode $(PRIMARY_USERCODE) --output $(IMAGE_DIR)/wrong.config; then \
	  echo "usercode-check: FAILED, the patch accepted the wrong usercode"; exit 1; \
	else echo "usercode-check: patch rejected the wrong usercode, as it should be"; fi

# taps of the RGMII receive inputs read back from both images, because nextpnr lets a stray DEL_VALUE
# override the mode's value and does not time the paths from the pads. The check must first reject the
# planted fault of input-delay-small
INPUT_DELAY_CHECK = python3 scripts/check_input_delay.py --lpf $(PIN_LPF) --database $(TRELLIS_DATABASE) \
  --package $(DEVICE_PACKAGE) --taps $(INPUT_DELAY_TAPS) $(foreach port,$(INPUT_DELAY_PORTS),--port '$(port)')

input-delay-check: bitstream input-delay-small
	for image in primary fallback; do \
	  ecpunpack --input $(IMAGE_DIR)/$$image.bit --textcfg $(IMAGE_DIR)/$$image-delay.unpacked; \
	  $(INPUT_DELAY_CHECK) $(IMAGE_DIR)/$$image-delay.unpacked; \
	done

# the same check on a design of the RGMII input cells alone, placed on their balls and packed, and on a copy
# whose cells lost their mode, which must fail
INPUT_DELAY_DIR := $(BUILD)/input-delay
INPUT_DELAY_CELLS := rtl/rgmii/rgmii_input_cells.sv
INPUT_DELAY_TIMEOUT := 300

# $(1) is good or planted, $(2) the file of the input cells
define input_delay_image
	mkdir -p $(INPUT_DELAY_DIR)/$(1)
	printf '%s\n' $(2) flow/input_delay_top.sv > $(INPUT_DELAY_DIR)/$(1)/files.f
	TOP=input_delay_top RTL_LIST=$(INPUT_DELAY_DIR)/$(1)/files.f NETLIST=$(INPUT_DELAY_DIR)/$(1)/netlist.json \
	  NETLIST_VERILOG=$(INPUT_DELAY_DIR)/$(1)/netlist.v STATISTICS=$(INPUT_DELAY_DIR)/$(1)/statistics.txt \
	  timeout $(INPUT_DELAY_TIMEOUT) yosys -q -l $(INPUT_DELAY_DIR)/$(1)/yosys.log -c flow/synth.tcl
	timeout $(INPUT_DELAY_TIMEOUT) nextpnr-ecp5 $(DEVICE_FLAGS) --threads 1 --json $(INPUT_DELAY_DIR)/$(1)/netlist.json \
	  --lpf $(PIN_LPF) --lpf $(TIMING_LPF) --textcfg $(INPUT_DELAY_DIR)/$(1)/routed.config \
	  > $(INPUT_DELAY_DIR)/$(1)/nextpnr.log 2>&1 || { tail -n 20 $(INPUT_DELAY_DIR)/$(1)/nextpnr.log; exit 1; }
	ecppack --input $(INPUT_DELAY_DIR)/$(1)/routed.config --bit $(INPUT_DELAY_DIR)/$(1)/image.bit
	ecpunpack --input $(INPUT_DELAY_DIR)/$(1)/image.bit --textcfg $(INPUT_DELAY_DIR)/$(1)/image.unpacked
endef

input-delay-small: | $(BUILD)
	rm -rf $(INPUT_DELAY_DIR)
	$(call input_delay_image,good,$(INPUT_DELAY_CELLS))
	$(INPUT_DELAY_CHECK) $(INPUT_DELAY_DIR)/good/image.unpacked
	mkdir -p $(INPUT_DELAY_DIR)/planted
	grep -v 'DEL_MODE("SCLK_CENTERED")' $(INPUT_DELAY_CELLS) > $(INPUT_DELAY_DIR)/planted/cells.sv || true
	test $$(diff $(INPUT_DELAY_CELLS) $(INPUT_DELAY_DIR)/planted/cells.sv | grep -c '^<') = 1 || \
	  { echo "input-delay-small: the mode line of $(INPUT_DELAY_CELLS) was not found once"; exit 1; }
	$(call input_delay_image,planted,$(INPUT_DELAY_DIR)/planted/cells.sv)
	status=0; $(INPUT_DELAY_CHECK) $(INPUT_DELAY_DIR)/planted/image.unpacked \
	  > $(INPUT_DELAY_DIR)/planted/check.log 2>&1 || status=$$?; cat $(INPUT_DELAY_DIR)/planted/check.log; \
	if [ $$status = 1 ] && [ $$(grep -c 'so the delay is 0 taps' $(INPUT_DELAY_DIR)/planted/check.log) = $(words $(INPUT_DELAY_PORTS)) ]; \
	then echo "input-delay-small: cells without their mode rejected, as they should be"; \
	else echo "input-delay-small: FAILED, cells without their mode were not rejected for their taps"; exit 1; fi

# $(1) at address 0, $(2) at the fallback address, jump block last. ecpmulti writes the address of the next
# image into every image but the last, and a restart by PROGRAMN loads that image, so each image is
# assembled behind a copy of itself and the second copy, which names address 0, is placed. The field update
# file $(4).bin, when given, is cut from address 0 to the last byte of $(1) as placed
define assemble
	$(STAGE) --name $(3)-image --stamp $(IMAGE_DIR)/$(3).stamp \
	  --inputs $(IMAGE_DIR)/$(1).bit $(IMAGE_DIR)/$(2).bit scripts/flash_jump.py $(shell command -v ecpmulti) \
	  --outputs $(IMAGE_DIR)/$(3).bin $(if $(4),$(IMAGE_DIR)/$(4).bin) \
	  --log $(IMAGE_DIR)/$(3).log -- \
	  bash -c 'for image in $(1) $(2); do \
	    ecpmulti --input $(IMAGE_DIR)/$$image.bit --address $(FALLBACK_ADDRESS) --input $(IMAGE_DIR)/$$image.bit \
	    --flashsize $(FLASH_MBIT) --output $(IMAGE_DIR)/$(3)-$$image.body || exit 1; done && \
	    python3 scripts/flash_jump.py $(IMAGE_DIR)/$(3).bin --images $(IMAGE_DIR)/$(3)-$(1).body $(IMAGE_DIR)/$(3)-$(2).body \
	    --flash-mbit $(FLASH_MBIT) --jump-address $(FALLBACK_ADDRESS) $(if $(4),--update $(IMAGE_DIR)/$(4).bin)'
endef

# protocol models in formal/murphi
model:
	@test -f formal/murphi/Makefile || { echo "model: formal/murphi/Makefile is missing"; exit 1; }
	$(MAKE) --no-print-directory -f formal/murphi/Makefile model BUILD=$(abspath $(BUILD))/murphi

# planted faults
FAULT_OPTIONS :=

faults: | $(BUILD)
	python3 scripts/plant_faults.py run --table tests/faults/table.csv --work $(BUILD)/faults \
	  --synthesis $(BUILD)/synth $(FAULT_OPTIONS)

# the runner must fail on a fault that no check can see
faults-selftest: | $(BUILD)
	if python3 scripts/plant_faults.py run --table tests/faults/selftest.csv --work $(BUILD)/faults-selftest --minimum 1; then \
	  echo "faults-selftest: FAILED, an invisible fault was reported as caught"; exit 1; \
	else echo "faults-selftest: invisible fault reported as missed, as it should be"; fi

include flow/ci.mk
include flow/ooc.mk
include flow/full.mk

clean:
	rm -rf $(BUILD)/lint $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr $(IMAGE_DIR) $(BUILD)/faults $(GROWTH_DIR) \
	  $(BUILD)/faults-selftest $(INPUT_DELAY_DIR)
