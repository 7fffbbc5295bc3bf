source flow/setup.tcl
read_def $::env(ECO_PLACED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_layers
set_route_adjustments

# the nets to route
set touched [dict create]
set channel [open $::env(ECO_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  dict set touched $name 1
}
close $channel
if {[info exists ::env(ECO_EXTRA_NETS)] && [file exists $::env(ECO_EXTRA_NETS)]} {
  set channel [open $::env(ECO_EXTRA_NETS)]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
      dict set touched $name 1
    }
  }
  close $channel
}

# the router's patches on each net, which the wire paths leave out
set patches [dict create]
set channel [open $::env(ECO_PLACED_DEF)]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets} {
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net_name [string map {\\ ""} $name]
    } elseif {[regexp {NEW (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2]} {
      dict lappend patches $net_name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
}
close $channel

# nets whose wires the router must redo
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 104 "net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# 2 um bins that a box touches
proc bins {x1 y1 x2 y2} {
  set found {}
  for {set i [expr {$x1 / 2000}]} {$i <= $x2 / 2000} {incr i} {
    for {set j [expr {$y1 / 2000}]} {$j <= $y2 / 2000} {incr j} {
      lappend found $i,$j
    }
  }
  return $found
}

# a master's box where the cell is placed; rows hold cells at R0 and MX
proc placed_box {inst x1 y1 x2 y2} {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
    MX { return [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]] }
    MY { return [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]] }
    R180 { return [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]] }
  }
  utl::error FLW 107 "[$inst getName] has orientation [$inst getOrient]"
}

# the shapes of the new cells' pins and obstructions, with room for spacing around them
set keepouts [dict create]
set margin 45
set channel [open $::env(ECO_CELLS)]
foreach name [split [string trim [read $channel]] \n] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lassign [placed_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set keepout [list [$layer getName] [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
      [expr {$y2 + $margin}]]
    foreach bin [bins {*}[lrange $keepout 1 end]] {
      dict lappend keepouts $bin $keepout
    }
  }
}
close $channel

proc in_keepout {layers x1 y1 x2 y2} {
  global keepouts
  foreach bin [bins $x1 $y1 $x2 $y2] {
    if {![dict exists $keepouts $bin]} {
      continue
    }
    foreach keepout [dict get $keepouts $bin] {
      lassign $keepout name kx1 ky1 kx2 ky2
      if {$name in $layers && $x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
        return 1
      }
    }
  }
  return 0
}

# every other routed net becomes a special net with its exact shapes, so the router routes around it and
# never rips it up
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set shapes 0
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set boxes {}
  set vias {}
  set crossing 0
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend vias [list $via [$point x] [$point y]]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {[in_keepout $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set crossing 1
      }
    }
  }
  set name [string map {\\ ""} [$net getName]]
  if {[dict exists $patches $name]} {
    foreach patch [dict get $patches $name] {
      lassign $patch layer x1 y1 x2 y2
      lappend boxes [list [$tech findLayer $layer] $x1 $y1 $x2 $y2]
      if {[in_keepout [list $layer] $x1 $y1 $x2 $y2]} {
        set crossing 1
      }
    }
  }

  # a wire over a new cell on a layer of the cell's own shapes is routed again, since the router does
  # not check held shapes against cells
  if {$crossing} {
    odb::dbWire_destroy $wire
    dict set touched [$net getName] 1
    lappend released [$net getName]
    continue
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $swire {*}$box NONE
  }
  foreach via $vias {
    odb::dbSBox_create $swire {*}$via NONE
  }
  incr held
  incr shapes [expr {[llength $boxes] + [llength $vias]}]
}
utl::info FLW 100 "$held routed nets held as special nets with $shapes shapes, [dict size $touched] nets to route"
utl::info FLW 106 "[llength $released] nets over the new cells released: $released"
set channel [open $build/eco_route_released.txt w]
puts $channel [join $released \n]
close $channel
elapsed "held nets"

global_route -congestion_report_file $build/reports/eco_scratch_congestion.rpt
elapsed "global route"
detailed_route -output_drc $build/reports/eco_route.drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -or_seed 1 -verbose 1
elapsed "detailed route"
write_def $build/eco_scratch_routed.def

# held nets in a violation are released for the next round, which routes them again
set offenders {}
set violations 0
set channel [open $build/reports/eco_route.drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
  if {[regexp {srcs:(.*)} $line -> sources]} {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isSpecial] && $name ni {VDD VSS} && $name ni $offenders} {
        lappend offenders $name
      }
    }
  }
}
close $channel
set channel [open $build/eco_route_offenders.txt w]
puts $channel [join $offenders \n]
close $channel
utl::info FLW 105 "$violations violations after routing, [llength $offenders] held nets among their sources"
