set build $::env(FLOW_BUILD)
set stage_start [clock seconds]
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)

# a standard-cell library first, so the session works in ps and fF; the bank macro has one view for both corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {[info exists fast_corner] && $fast_corner} {
  define_corners ss ff
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
  }
  read_liberty -corner ss $::env(MACRO_LIB)
  read_liberty -corner ff $::env(MACRO_LIB)
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_liberty $::env(MACRO_LIB)
}

# a constraint that names nothing stops the flow; scan_en stays free, so shift paths get repaired too
proc read_constraints {} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(FUNC_SDC)} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    utl::error FLW 30 $message
  }
  if {[regexp {[^\n]*(not found|no valid objects)[^\n]*} $text line]} {
    utl::error FLW 31 "$::env(FUNC_SDC) names what the netlist lacks: $line"
  }
  unset_case_analysis [get_ports scan_en]
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  source flow/layer_rc.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_dont_use $::env(PLACE_DONT_USE_CELLS)
  set_dont_use [get_lib_cells *_ASAP7_75t_R]

  global firm_masters
  set firm_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      dict set firm_masters [$inst getName] [$inst getMaster]
    }
  }
}

# registers on scripted (FIRM) sites keep the width they had when the stage began, so that they stay
# on their sites; repair may still swap their VT, which keeps the outline
proc restore_firm_widths {} {
  global firm_masters
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $firm_masters $name]} {
      continue
    }
    set master [dict get $firm_masters $name]
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
      $inst swapMaster $master
      incr restored
    }
  }
  utl::info FLW 64 "$restored registers on scripted sites restored to their width"
}

proc legalize {} {
  restore_firm_widths
  detailed_placement
}

# the port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read; read
# it again once the parasitics are in, as sign-off reads it on the extraction (before them the pick was 7 ps late)
proc repick_reference {} {
  read_constraints
  set_propagated_clock [all_clocks]
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc set_route_adjustments {} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# the asynchronous resets carry a set_max_delay in place of an input delay
proc check_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[string trim $text] ne ""} {
    utl::error FLW 32 "check_setup is not clean"
  }
}

# every supply pin on its net; legal rows also reach the grid
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    utl::error FLW 33 "[llength $loose] supply pins off VDD and VSS, such as [lrange $loose 0 4]"
  }
}

proc check_slvt_share {} {
  set slvt [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"]]
  set share [expr {100.0 * $slvt / [llength [get_cells *]]}]
  if {$share > $::env(SLVT_MAX_PCT)} {
    utl::error FLW 42 "SLVT cells are [format %.1f $share]% of the cells, over $::env(SLVT_MAX_PCT)%"
  }
}

proc elapsed {step} {
  global stage_start
  utl::info FLW 50 "$step at [expr {[clock seconds] - $stage_start}] s"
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
  puts $out "hold_ps [format %.1f [worst_slack -min]]"
  puts $out "slvt_pct [format %.1f [expr {100.0 * [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"]] / max(1, $cells)}]]"
  close $out
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLOW_BUILD)/reports/$name.paths.txt
  puts "$name: $cells cells, [format %.1f $area] um2"
}

# a wire's opcode and point counts. extraction rewrites every wire of its session's database and drops the
# router's end extensions (run r3's corner-spacing and V1 enclosure faults), so a stage that writes a
# routed database times on the spef of another session and checks that every wire is as it found it
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set signatures [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $signatures
}

proc check_wires_kept {before} {
  set changed {}
  set after [wire_signatures]
  dict for {name signature} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $signature} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    utl::error FLW 65 "[llength $changed] routed nets changed or lost their wires, such as [lrange $changed 0 4]"
  }
  utl::info FLW 66 "[dict size $before] routed nets kept their wires"
}
