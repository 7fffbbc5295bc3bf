source flow/setup.tcl
read_def $::env(ECO_ROUTED_DEF)
set block [ord::get_db_block]

# every net that was not rerouted keeps the wire it had in release 1.0
set after [wire_signatures]
set released [dict create]
set channel [open $::env(ECO_EXTRA_NETS)]
foreach name [split [read $channel] \n] {
  if {$name ne ""} {
    dict set released $name 1
  }
}
close $channel
set changed {}
set kept 0
set channel [open $::env(ECO_WIRES_BEFORE)]
while {[gets $channel line] >= 0} {
  set name [lindex $line 0]
  set signature [lrange $line 1 end]
  if {[dict exists $released $name]} {
    continue
  }
  if {![dict exists $after $name] || [dict get $after $name] ne $signature} {
    lappend changed $name
  } else {
    incr kept
  }
}
close $channel
if {[llength $changed]} {
  utl::error FLW 101 "[llength $changed] nets that were not rerouted changed their wires: [lrange $changed 0 20]"
}
utl::info FLW 102 "$kept nets kept their 1.0 wires"

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 103 "[llength $unrouted] nets have no wire, such as [lrange $unrouted 0 4]"
}
check_placement -verbose
connect_supplies
check_supplies
write_db $build/5_3_eco.odb
