set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)

# a standard-cell library first, so the session works in ps and fF
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)

# scan_en and test_mode stay free in the flow, so shift paths get repaired too
proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use [get_lib_cells *_ASAP7_75t_R]
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc report_stage {name} {
  set report $::env(FLOW_BUILD)/reports/$name.txt
  set out [open $report w]
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $out "cells [format %d $cells]"
  puts $out "cell_area_um2 [format %.1f $area]"
  puts $out "wns_ps [format %.1f [worst_slack -max]]"
  puts $out "tns_ps [format %.1f [total_negative_slack -max]]"
  close $out
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLOW_BUILD)/reports/$name.paths.txt
  puts "$name: $cells cells, [format %.1f $area] um2"
}
