`verilator_config
// the behavioural block ram is a testbench model
lint_off -file "*/sim/unit/lookup/DP16KD.sv"
lint_off -file "sim/unit/lookup/DP16KD.sv"
