set fast_corner 1
source flow/setup.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers

# parasitics of the routed wires, one rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef -corner ss $build/eco_before.spef
read_spef -corner ff $build/eco_before.spef
report_stage eco_before

# where every cell stands before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# the wires of every net whose pins were added, resized or moved are rerouted
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 60 "[dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/reports/eco.congestion.rpt
connect_supplies
check_supplies
check_slvt_share

detailed_route -output_drc $build/reports/eco.drc.rpt \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -or_seed 1 -verbose 1
write_db $build/5_3_eco.odb
