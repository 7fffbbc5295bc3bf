read_db $::env(FLOW_BUILD)/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set name $::env(DESIGN_NAME)
set lef $::env(HANDOFF)/$name.lef
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc microns {value} {
  global dbu
  string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .
}

# the chip reaches a signal pin on its own layer from outside the outline, so the obstruction
# leaves the pin and its spacing free; a supply strap is left free for the chip's vias from M8
set holes [dict create]
foreach bterm [$block getBTerms] {
  set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set clearance [expr {$signal ? [$layer getSpacing] : 0}]
      lassign $outline x0 y0 x1 y1
      dict lappend holes [$layer getName] [list \
        [expr {max($x0, [$box xMin] - $clearance)}] [expr {max($y0, [$box yMin] - $clearance)}] \
        [expr {min($x1, [$box xMax] + $clearance)}] [expr {min($y1, [$box yMax] + $clearance)}]]
    }
  }
}

# the outline less the holes, in horizontal slabs; a free span that goes on unchanged grows upward
proc obstruction {outline holes} {
  lassign $outline x0 y0 x1 y1
  set levels [list $y0 $y1]
  foreach hole $holes {
    lappend levels [lindex $hole 1] [lindex $hole 3]
  }
  set levels [lsort -integer -unique $levels]
  set open [dict create]
  set rects {}
  foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole left low right high
      if {$low <= $bottom && $high >= $top} {
        lappend cuts [list $left $right]
      }
    }
    set spans {}
    set x $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut left right
      if {$left > $x} {
        lappend spans [list $x $left]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < $x1} {
      lappend spans [list $x $x1]
    }

    set next [dict create]
    foreach span $spans {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $bottom}]
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $bottom]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $y1]
  }
  return $rects
}

# every occupied layer blocked over the outline, then opened at the pins
set bloated $lef.bloated
write_abstract_lef -bloat_occupied_layers $bloated
set in [open $bloated]
set lines [split [read $in] \n]
close $in
file delete $bloated

set whole "RECT  [join [lmap value $outline {microns $value}]] ;"
set text {}
set layer ""
set obstruction 0
foreach line $lines {
  regexp {^\s*(\S*)\s*(\S*)} $line -> word second
  if {$word eq "OBS"} {
    set obstruction 1
  } elseif {$obstruction && $word eq "END"} {
    set obstruction 0
  }
  if {$obstruction && $word eq "LAYER"} {
    set layer $second
  } elseif {$obstruction && $word eq "RECT" && [dict exists $holes $layer]} {
    if {[string trim $line] ne $whole} {
      utl::error FLW 80 "the $layer obstruction is not the whole outline: [string trim $line]"
    }
    foreach rect [obstruction $outline [dict get $holes $layer]] {
      lappend text "     RECT  [join [lmap value $rect {microns $value}]] ;"
    }
    dict unset holes $layer
    continue
  }
  lappend text $line
}
if {[dict size $holes]} {
  utl::error FLW 81 "pins on [dict keys $holes] have no obstruction to open"
}

set out [open $lef w]
puts -nonewline $out [join $text \n]
close $out
utl::info FLW 82 "[llength [$block getBTerms]] pins in $lef"
