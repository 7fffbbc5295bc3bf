source flow/setup.tcl
read_db $build/5_3_eco.odb

# fill cells carry only the rails, so they go in after routing; decaps would meet signal wires on M1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies
check_supplies

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_abstract_lef -bloat_occupied_layers $build/6_final.lef

read_constraints
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage final
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/final.hold.txt
