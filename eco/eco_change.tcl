source flow/setup.tcl
package require json
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set_layers
set_route_adjustments

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# the database keeps the brackets of hierarchical names escaped
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 90 "net $name is not in the database"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 91 "cell $name is not in the database"
  }
  return $inst
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 92 "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# the released layout as it stands
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set wires_before [wire_signatures]

# the router is notified of every edit, and crashes on a routed database unless incremental routing is open
global_route -start_incremental

# netlist edits from eco_netlist.py
set edits [json::json2dict [read_file $::env(ECO_EDITS)]]
foreach name [dict get $edits nets] {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 93 "new net $name is already in the database"
  }
  odb::dbNet_create $block $name
}
set added {}
foreach cell [dict get $edits add] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    utl::error FLW 94 "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin name} [dict get $cell pins] {
    connect_pin $inst $pin [find_net $name]
  }
  lappend added $inst
}
foreach connection [dict get $edits connect] {
  lassign $connection cell pin name
  connect_pin [find_inst $cell] $pin [find_net $name]
}
foreach name [dict get $edits remove] {
  odb::dbInst_destroy [find_inst $name]
}
set emptied 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
connect_supplies
check_supplies
utl::info FLW 95 "[llength $added] cells added, [llength [dict get $edits remove]] removed, $emptied nets left without pins removed"

# each new cell starts at the mean of the drivers of its inputs and the loads of its outputs; new cells that
# feed each other settle over a few rounds
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE" || [$other isOutputSignal] == $output} {
        continue
      }
      lassign [$owner getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set centre [pin_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}

# only the new cells move in legalization
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  utl::info FLW 96 "[$inst getName] [[$inst getMaster] getName] at [lmap v [$inst getLocation] {expr {$v / 1000.0}}]"
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved} {
  utl::error FLW 97 "$moved released cells moved in legalization"
}
elapsed "netlist and placement"

# a net is rerouted when its pins changed
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set report [open $build/eco_cells.txt w]
puts $report [join [lmap inst $added {$inst getName}] \n]
close $report
set report [open $build/eco_nets.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report
utl::info FLW 98 "[dict size $touched] nets with changed pins rerouted"

# the wires of every other net, for the check after the splice
set report [open $build/eco_wires_before.txt w]
dict for {name signature} $wires_before {
  if {![dict exists $touched $name] && [$block findNet $name] ne "NULL"} {
    puts $report [list $name {*}$signature]
  }
}
close $report
write_db $build/5_3_eco_placed.odb
write_def $build/5_3_eco_placed.def
