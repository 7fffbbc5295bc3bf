source flow/setup.tcl
read_db $::env(ROUTED_DB)

# fill cells carry only the rails, so they go in after routing; decaps would meet signal wires on M1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies
check_supplies

# scan stitching took each scan_out port off the tie net that synthesis named after it; a netlist written
# with that name would drive the port from the tie cell too
set block [ord::get_db_block]
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]unported
    utl::info FLW 65 "net [$net getName] renamed $name"
    $net rename $name
  }
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_abstract_lef -bloat_occupied_layers $build/6_final.lef

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
repick_reference
report_stage final
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/final.hold.txt

# picture of the routed design, supplies and fill hidden
file mkdir $build/runtime
file attributes $build/runtime -permissions 0700
set ::env(XDG_RUNTIME_DIR) $build/runtime
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $build/reports/final.png
