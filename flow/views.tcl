source flow/setup.tcl
read_db $build/6_final.odb

# every cell with a signal pin needs a timing view at this corner
set missing {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
  if {("SIGNAL" in $types || "CLOCK" in $types) && [get_lib_cells -quiet [$master getName]] eq ""} {
    lappend missing [$master getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 72 "[llength $missing] cells have no timing view, such as [lrange $missing 0 4]"
}

# asap7 has one extraction rule set, so every corner reads the one spef
read_spef $build/6_final.spef

# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1

# a constraint that names nothing stops the session, as in the flow
set sdc $::env(VIEW_SDC)
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  utl::error FLW 70 $message
}
if {[regexp {[^\n]*(not found|no valid objects)[^\n]*} $text line]} {
  utl::error FLW 71 "$sdc names what the netlist lacks: $line"
}
set_propagated_clock [all_clocks]

set name $::env(DESIGN_NAME)
set handoff $::env(HANDOFF)
if {[info exists ::env(VIEW_MODE)]} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_sdc -no_timestamp -digits 3 $handoff/${name}_$::env(VIEW_MODE).sdc
} else {
  # write_timing_model relates arcs only to clocks defined on ports, so the model SDC drops the generated
  # axi_clk and clk reaches the AXI registers through their gate. Paths between the AXI registers and
  # the clk registers then read one clk cycle short, so this session reports no slack.
  # The model SDC has no set_driving_cell either, which write_timing_model would add to every arc.
  set corner $::env(VIEW_CORNER)
  write_timing_model -library_name ${name}_$corner -cell_name $name $handoff/${name}_$corner.lib
  utl::info FLW 73 "$corner model written"
}
