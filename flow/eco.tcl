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

# VT twins share their pins, so the extracted wires still hold
check_wires_kept $wires_before
set slew_pins [report_eco eco_swap]
elapsed "VT swap"

# the stage reroutes nothing, so a miss that the swaps leave stands for sign-off to report
if {[worst_slack -max] < 0 || [worst_slack -min] < 0 || $slew_pins > 0} {
  utl::warn FLW 63 "VT swaps leave misses: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, $slew_pins slew pins"
}
write_db $build/5_3_eco.odb
