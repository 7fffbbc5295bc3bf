source flow/setup.tcl
if {[string match *.def $::env(ECO_CHECK_DB)]} {
  read_def $::env(ECO_CHECK_DB)
} else {
  read_db $::env(ECO_CHECK_DB)
}
set block [ord::get_db_block]

# the box of the rerouted nets' wires, 2 um wider, unless a box is given
if {[file exists $::env(ECO_CHECK_BOX)]} {
  set channel [open $::env(ECO_CHECK_BOX)]
  set box [string trim [read $channel]]
  close $channel
} else {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set box {}
  set channel [open $::env(ECO_REROUTED)]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set edges [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$box eq {}} {
          set box $edges
        } else {
          set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
            [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
      }
    }
  }
  close $channel
  lassign $box x1 y1 x2 y2
  set box [list [expr {$x1 - 2000}] [expr {$y1 - 2000}] [expr {$x2 + 2000}] [expr {$y2 + 2000}]]
  set channel [open $::env(ECO_CHECK_BOX) w]
  puts $channel $box
  close $channel
}

# the router's own rule check, since the routing session leaves the corner spacing between its new wires
# and the held ones unchecked
drt::check_drc -output_file $::env(ECO_CHECK_REPORT) -box $box
utl::info FLW 108 "rule check over $box"
