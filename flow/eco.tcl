set fast_corner 1
source flow/setup.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
set_route_adjustments
set block [ord::get_db_block]

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc read_parasitics {name} {
  global build
  read_spef -corner ss $build/$name.spef
  read_spef -corner ff $build/$name.spef
  repick_reference
}

proc report_eco {name} {
  global build
  report_stage $name
  report_check_types -max_slew -violators > $build/reports/$name.slew.txt
  set pins [regexp -all -line {VIOLATED} [read_file $build/reports/$name.slew.txt]]
  utl::info FLW 61 "$name: $pins pins over their slew limit"
  return $pins
}

set wires_before [wire_signatures]
read_parasitics eco_before
set slew_pins [report_eco eco_before]

# setup first by VT swaps alone, which need no new wires
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# a swap notifies the global router, which crashes on a routed database unless incremental routing
# is open. the resizer's own VT swaps rerouted the swapped cells' nets globally and dropped their
# wires (215 nets in run r3), so the swaps go through replace_cell and the routing stays open
# a path's pins include its clock path, and a faster clock buffer moves every register below it (run r6 swapped 68
# clock-tree cells, the root among them, and hold fell from +2.1 to -0.8 ps), so clock cells keep their VT
proc swap_to_slvt {inst} {
  if {![regsub {_ASAP7_75t_L$} [get_property $inst ref_name] {_ASAP7_75t_SL} twin]} {
    return 0
  }
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return 0
  }
  replace_cell $inst $twin
  return 1
}
global_route -start_incremental

# drivers of nets over their slew limit
foreach line [split [read_file $build/reports/eco_before.slew.txt] \n] {
  if {[regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
    set net [get_nets -of_objects [get_pins $name]]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        swap_to_slvt [$pin instance]
      }
    }
  }
}

# every LVT cell on a path within the margin, until no such path has one left
for {set pass 0} {$pass < 20} {incr pass} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && $inst ne ""} {
        incr changed [swap_to_slvt $inst]
      }
    }
  }
  if {$changed == 0} {
    break
  }
}
# a swap that leaves a path under the hold margin goes back
set reverted 0
for {set pass 0} {$pass < 20} {incr pass} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN)] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq "" || [sta::sta_to_db_inst $inst] eq "NULL"} {
        continue
      }
      set before [dict get $masters_before [[sta::sta_to_db_inst $inst] getName]]
      if {[get_property $inst ref_name] ne $before} {
        replace_cell $inst $before
        incr changed
      }
    }
  }
  incr reverted $changed
  if {$changed == 0} {
    break
  }
}
utl::info FLW 83 "$reverted swaps taken back for hold"

set swapped 0
foreach inst [$block getInsts] {
  if {[dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
utl::info FLW 62 "$swapped cells swapped to another VT"
check_slvt_share

# hold misses that the swaps leave: buffers and inverters on the data path go to their RVT twin, the slowest VT,
# one cell a path and a pass, from the endpoint back, while the setup slack through the cell keeps its margin (run
# r11 left -1.9 ps at FF on a bank's write address, with 585 ps of setup slack on the same path). other gates keep
# their VT, since the RVT fast views lack arcs of the slow ones for XOR, XNOR and half adders (STA-1111)
set ::rvt_tried [dict create]
proc swap_to_rvt {inst} {
  set name [get_full_name $inst]
  if {[dict exists $::rvt_tried $name]} {
    return 0
  }
  dict set ::rvt_tried $name 1
  set before [get_property $inst ref_name]
  if {![regsub {_ASAP7_75t_(L|SL)$} $before {_ASAP7_75t_R} twin] || [get_lib_cells -quiet */$twin] eq ""} {
    return 0
  }
  set cell [lindex [get_lib_cells */$before] 0]
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    return 0
  }
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isSequential] || [$db_inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  replace_cell $inst $twin
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN)} {
      replace_cell $inst $before
      return 0
    }
  }
  return 1
}
set slowed 0
for {set pass 0} {$pass < 20} {incr pass} {
  set changed 0
  # the cells of each path first: a swap times the design again, which leaves the found paths stale
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN)] {
    set insts {}
    foreach pin [lreverse [[$path_end path] pins]] {
      set inst [$pin instance]
      if {$inst ne "NULL" && $inst ne "" && [sta::sta_to_db_inst $inst] ne "NULL"} {
        lappend insts $inst
      }
    }
    lappend paths $insts
  }
  foreach insts $paths {
    foreach inst $insts {
      if {[swap_to_rvt $inst]} {
        incr changed
        break
      }
    }
  }
  incr slowed $changed
  if {$changed == 0} {
    break
  }
}
# the timer read -754 ps of setup after these swaps in run e3's session, where a fresh session read +6.0 ps on
# the same database: the parasitics are read again, which times the whole design anew
read_parasitics eco_before
utl::info FLW 86 "$slowed cells swapped to RVT for hold, hold now [format %.1f [worst_slack -min]] ps"

# VT twins share their pins, so the extracted wires still hold
check_wires_kept $wires_before
set slew_pins [report_eco eco_swap]
elapsed "VT swap"

# a timing miss that the swaps leave stands for sign-off to report
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  utl::warn FLW 63 "VT swaps leave misses: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
}

# slew that no swap mends: a buffer takes the loads over the limit, and a clock sink over sign-off's typical-corner
# bar gets a buffer of its own (run r11: a bank read-data flop driving 45 um to one load, 341 ps at SS against 320;
# the one register of a gated leaf placed 36 um from the other 18, 61.85 ps at TT against 60). the cells and
# their nets go to the edit list of the ECO layout step (eco/eco_layout.sh), which reroutes only the changed nets
proc json_string {text} {
  if {[regexp {["\\]} $text]} {
    utl::error FLW 90 "name $text needs escaping in the edit list"
  }
  return "\"$text\""
}
set edit_nets {}
set edit_cells {}
set edit_connections {}
proc add_buffer {master net loads} {
  global edit_nets edit_cells edit_connections
  set index [expr {[llength $edit_cells] + 1}]
  set new_net eco_slew_net_$index
  lappend edit_nets [json_string $new_net]
  lappend edit_cells "\{\"name\": [json_string eco_slew_buffer_$index], \"master\": [json_string $master],\
    \"pins\": \{\"A\": [json_string $net], \"Y\": [json_string $new_net]\}\}"
  foreach load $loads {
    lappend edit_connections "\[[json_string [get_full_name [$load instance]]], [json_string [get_property $load lib_pin_name]],\
      [json_string $new_net]\]"
  }
  utl::info FLW 87 "eco_slew_buffer_$index ($master) on [get_full_name [get_nets -of_objects [lindex $loads 0]]] for\
    [llength $loads] loads: [lmap load $loads {get_full_name $load}]"
}

set over_loads [dict create]
foreach line [split [read_file $build/reports/eco_swap.slew.txt] \n] {
  if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
    continue
  }
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  if {[get_property $pin direction] eq "output"} {
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      dict set over_loads [get_full_name $net] [get_full_name $load] $load
    }
  } else {
    dict set over_loads [get_full_name $net] [get_full_name $pin] $pin
  }
}
dict for {net loads} $over_loads {
  if {[[sta::sta_to_db_net [get_nets $net]] getSigType] eq "CLOCK"} {
    utl::warn FLW 88 "clock net $net over the slew limit at SS or FF is left to sign-off"
    continue
  }
  add_buffer $::env(ECO_SLEW_BUFFER) $net [dict values $loads]
}

# on each clock net, the sink farthest from the driver leaves the net: the others' slew falls with the wire
set clock_nets [dict create]
foreach line [split [read_file $build/reports/eco_typical.clock_slew.txt] \n] {
  if {[llength $line] == 3} {
    dict lappend clock_nets [lindex $line 2] [lindex $line 0]
  }
}
dict for {net names} $clock_nets {
  set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
  lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] dx dy
  set farthest {}
  set distance -1
  foreach name $names {
    lassign [[sta::sta_to_db_inst [[get_pins $name] instance]] getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > $distance} {
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      set farthest [get_pins $name]
    }
  }
  add_buffer $::env(ECO_CLOCK_BUFFER) $net [list $farthest]
}

set out [open $build/eco_edits.json w]
puts $out "\{\"nets\": \[[join $edit_nets {, }]\],"
puts $out " \"add\": \[[join $edit_cells ",\n  "]\],"
puts $out " \"connect\": \[[join $edit_connections ",\n  "]\],"
puts $out " \"remove\": \[\]\}"
close $out
utl::info FLW 89 "[llength $edit_cells] buffers for slew in the edit list"
write_db $build/5_3_eco.odb
