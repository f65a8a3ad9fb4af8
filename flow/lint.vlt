`verilator_config
lint_off -file "*/flow/ecp5_cells.sv"
lint_off -file "flow/ecp5_cells.sv"

// packages hold constants for the whole product, so the shell image leaves some unused
lint_off -rule UNUSEDPARAM -file "*/rtl/*/*_pkg.sv"
lint_off -rule UNUSEDPARAM -file "rtl/*/*_pkg.sv"
