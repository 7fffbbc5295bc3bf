source flow/setup.tcl
read_db $build/5_2_route.odb

# one rule set for both corners; extraction rewrites the wires, so this session writes no database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco_before.spef
