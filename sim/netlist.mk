include sim/tb.mk

.DEFAULT_GOAL := netlist-smoke
.PHONY: netlist-smoke netlist-smoke-selftest

NETLIST_INPUT ?= build/synth/ermine_top_netlist.v
NETLIST_BUILD ?= build/netlist
NETLIST_CELLS := $(shell yosys-config --datdir)/ecp5
NETLIST_BINARY := $(NETLIST_BUILD)/ermine_tb

# the project's TRELLIS_IO comes first and Verilator keeps the first of two definitions, because the tool's
# model compares T with z, which Verilator rejects as a top-level tristate; the tool's DP16KD is a black
# box, so cells_sim.v is not read and the block RAM model of sim/models is used
NETLIST_SOURCES := sim/netlist_io.sv $(TB_PACKAGE) $(filter-out sim/models/BB.sv,$(SIM_MODELS)) \
  $(NETLIST_CELLS)/common_sim.vh $(NETLIST_CELLS)/ccu2c_sim.vh $(NETLIST_INPUT) $(TB_MODELS) $(TB_TOP) \
  sim/netlist_fault.sv

# the flat netlist gives about 230 MB of C++, of which the default optimization compiled 3 of 17 objects in
# 12 minutes, and -O0 all of them in about 2
NETLIST_FLAGS := --binary --timing -j 12 --top-module ermine_tb -DNETLIST $(TB_DEFINES) -I$(NETLIST_CELLS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MODDUP -Wno-SPECIFYIGN \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
NETLIST_RUN := +test=power_up +traffic_ns=3000 +limit_ns=150000

$(NETLIST_BINARY): $(NETLIST_SOURCES) $(TB_INCLUDES) sim/netlist.mk
	mkdir -p $(NETLIST_BUILD)
	verilator $(NETLIST_FLAGS) --Mdir $(NETLIST_BUILD)/obj -o ../ermine_tb $(NETLIST_SOURCES) \
	  > $(NETLIST_BUILD)/build.log 2>&1 || { grep -E '%Error' $(NETLIST_BUILD)/build.log | head -n 20; exit 1; }

# the run passes only with its final count line and no failure
netlist-smoke: $(NETLIST_BINARY)
	$(NETLIST_BINARY) $(NETLIST_RUN) > $(NETLIST_BUILD)/smoke.log 2>&1 || true
	grep -E '^(PASS|FAIL) |ERROR|walltime' $(NETLIST_BUILD)/smoke.log | head -n 20 || true
	grep -qx '1 passed, 0 failed' $(NETLIST_BUILD)/smoke.log

netlist-smoke-selftest: $(NETLIST_BINARY)
	$(NETLIST_BINARY) $(NETLIST_RUN) +stuck_result_lane > $(NETLIST_BUILD)/stuck.log 2>&1 || true
	grep -E '^(PASS|FAIL) |walltime' $(NETLIST_BUILD)/stuck.log | head -n 5 || true
	if grep -qx '1 passed, 0 failed' $(NETLIST_BUILD)/stuck.log; then \
	  echo "netlist-smoke-selftest: FAILED, the stuck result lane passed"; exit 1; fi
	grep -qE '^0 passed, [1-9][0-9]* failed$$' $(NETLIST_BUILD)/stuck.log || \
	  { echo "netlist-smoke-selftest: FAILED, the run gave no result line"; exit 1; }
	echo "netlist-smoke-selftest: the stuck result lane fails the smoke test as it must"
