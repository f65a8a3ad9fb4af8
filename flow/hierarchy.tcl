yosys -import

set top $::env(TOP)
set primitives [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# the elaborated hierarchy, for the unit split of the flat netlist
yosys read_slang --keep-hierarchy -v $primitives -v flow/synth_cells.sv -f $::env(RTL_LIST) --top $top
yosys hierarchy -check -top $top
yosys write_json $::env(HIERARCHY)
