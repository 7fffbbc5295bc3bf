# clock pins of registers and macros over sign-off's clock-pin slew bar, which applies at the typical corner, where
# the flow's sessions time only the slow and fast corners. one corner in this session, on the extraction of the
# routed database; the tree's own buffers and gates are not sinks and are left out, as sign-off leaves them out
set typical {}
foreach lib $::env(LIB_FILES) {
  if {![regsub {_SS_nldm_[0-9]+} [file tail $lib] {_TT_nldm_*} pattern]} {
    continue
  }
  set found [glob -nocomplain -directory [file dirname $lib] $pattern]
  if {[llength $found] != 1} {
    puts "ERROR: [llength $found] typical views for [file tail $lib]"
    exit 1
  }
  lappend typical {*}$found
}
set ::env(LIB_FILES) $typical
source flow/setup.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/eco_before.spef
repick_reference

proc tree_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set out [open $build/reports/eco_typical.clock_slew.txt w]
set pins 0
set over 0
set worst 0.0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [tree_cell [$iterm getInst]]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    incr pins
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::env(ECO_CLOCK_SLEW)} {
      puts $out "[get_full_name $pin] [format %.2f $slew] [$net getName]"
      incr over
    }
  }
}
close $out
if {$pins == 0} {
  utl::error FLW 84 "no clock sinks found on nets of type CLOCK"
}
utl::info FLW 85 "typical corner: $over of $pins clock sinks over $::env(ECO_CLOCK_SLEW) ps, worst [format %.2f $worst] ps"
