rtl/pkg/ermine_pkg.sv
rtl/lookup/lookup_pkg.sv
rtl/update/update_pkg.sv
rtl/pkg/management_pkg.sv
rtl/lookup/lookup_hash_fill.sv
rtl/lookup/lookup_hash_table.sv
rtl/lookup/lookup_lutram.sv
rtl/update/update_encode.sv
rtl/update/update_fifo.sv
rtl/update/update_schedule.sv
rtl/update/update_free_list.sv
rtl/update/update_mac_plan.sv
rtl/update/update_trie_plan.sv
rtl/update/update_engine.sv
