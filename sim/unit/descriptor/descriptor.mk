DESCRIPTOR_UNIT_BUILD ?= build/unit/descriptor

DESCRIPTOR_RTL := rtl/pkg/ermine_pkg.sv rtl/cdc/synchronizer.sv rtl/link/descriptor_lane.sv \
  rtl/link/descriptor_receiver.sv rtl/link/descriptor_clock_manager.sv rtl/link/descriptor_link.sv

DESCRIPTOR_MODELS := sim/models/DELAYF.sv sim/models/IDDRX2F.sv sim/models/ECLKSYNCB.sv sim/models/CLKDIVF.sv

.PHONY: unit-descriptor unit-descriptor-icarus lint-descriptor

unit-descriptor:
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 \
	  --top-module descriptor_link_tb --Mdir $(DESCRIPTOR_UNIT_BUILD) -o descriptor_link_tb \
	  $(DESCRIPTOR_RTL) $(DESCRIPTOR_MODELS) sim/unit/descriptor/descriptor_link_tb.sv
	$(DESCRIPTOR_UNIT_BUILD)/descriptor_link_tb | tee $(DESCRIPTOR_UNIT_BUILD)/run.log
	grep -q '^PASS descriptor_link_tb' $(DESCRIPTOR_UNIT_BUILD)/run.log

lint-descriptor:
	verilator --lint-only -Wall --top-module descriptor_link flow/lint.vlt $(DESCRIPTOR_RTL) flow/ecp5_cells.sv

unit-descriptor-icarus:
	mkdir -p $(DESCRIPTOR_UNIT_BUILD)
	iverilog -g2012 -s descriptor_link_tb -o $(DESCRIPTOR_UNIT_BUILD)/descriptor_link_tb.vvp \
	  $(DESCRIPTOR_RTL) $(DESCRIPTOR_MODELS) sim/unit/descriptor/descriptor_link_tb.sv
	vvp -n $(DESCRIPTOR_UNIT_BUILD)/descriptor_link_tb.vvp | tee $(DESCRIPTOR_UNIT_BUILD)/run_icarus.log
	grep -q '^PASS descriptor_link_tb' $(DESCRIPTOR_UNIT_BUILD)/run_icarus.log
