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
  source scripts/port_fanout.tcl

  set corner $::env(VIEW_CORNER)
  if {$::env(VIEW_STEP) eq "raw"} {
    # the transition that the SDC's driving cell gives at each input, for timing the arcs without the cell
    set out [open $::env(VIEW_SLEWS) w]
    foreach port [all_inputs -no_clocks] {
      set pin [sta::get_port_pin $port]
      puts $out "[get_full_name $port] [lmap side {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} \
        {get_property $pin $side}]"
    }
    close $out
    write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_RAW_MODEL)
    utl::info FLW 73 "$corner raw model written"
    exit
  }

  # write_timing_model leaves out the derates and writes one clock-to-output table, the late one. Each arc is
  # therefore timed again in a session of its own, derates in, from an ideal clk edge at the port with no
  # uncertainty: every input at a zero delay with the transition that the SDC's driving cell gave it in the
  # raw session, but without the cell's delay, which the chip times itself; and every output at a zero delay
  # under each load of the raw view's tables. After write_timing_model, a new load changed no delay in the same session.
  # scripts/write_timing_views.py turns the slacks into the late and the early view.
  set_clock_uncertainty -setup 0 [get_clocks clk]
  set_clock_uncertainty -hold 0 [get_clocks clk]
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    if {[get_full_name $port] in {clk VDD VSS}} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  # a delay without -add_delay replaces the budget and its reference pin
  set_input_delay 0 -clock [get_clocks clk] $inputs
  set handle [open $::env(VIEW_SLEWS)]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line name max_rise max_fall min_rise min_fall
    set port [get_ports $name]
    set_input_transition -rise -max $max_rise $port
    set_input_transition -fall -max $max_fall $port
    set_input_transition -rise -min $min_rise $port
    set_input_transition -fall -min $min_fall $port
  }
  close $handle
  set_output_delay 0 -clock [get_clocks clk] $outputs

  set out [open $::env(VIEW_MEASURE) w]
  puts $out "period [get_property [get_clocks clk] period]"
  set sides {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
  foreach port $inputs {
    # an input that reaches no endpoint reads a slack of 0
    if {[fanout $port] == 0} {
      puts $out "input [get_full_name $port] INF INF INF INF"
    } else {
      puts $out "input [get_full_name $port] [lmap side $sides {get_property $port $side}]"
    }
  }
  # the loads of the raw view's clock-to-output tables
  set handle [open $::env(VIEW_RAW_MODEL)]
  set loads {}
  foreach {match index} [regexp -all -inline {index_1\("([^"]*)"\)} [read $handle]] {
    lappend loads {*}[split [string map {" " ""} $index] ,]
  }
  close $handle
  set loads [lsort -real -unique $loads]
  if {![llength $loads]} {
    utl::error FLW 75 "the raw $corner view has no table index"
  }
  foreach load $loads {
    set_load $load $outputs
    # the delay calculator keeps each driver's reduced parasitics with the load it first saw, so the
    # extraction is read again for each load
    read_spef $build/6_final.spef
    foreach port $outputs {
      set pin [sta::get_port_pin $port]
      set slews [lmap side {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {get_property $pin $side}]
      puts $out "output [get_full_name $port] $load [lmap side $sides {get_property $port $side}] $slews"
    }
  }
  # the least and greatest arrival of clk at a register or bank clock pin, as the model's clock-tree paths
  set clock_pins [all_registers -clock_pins]
  set tree {}
  foreach side {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
    set values [lmap pin $clock_pins {get_property $pin $side}]
    lappend tree [tcl::mathfunc::[string range $side 8 10] {*}$values]
  }
  puts $out "clock_tree [llength $clock_pins] $tree"
  close $out
  utl::info FLW 74 "$corner arcs timed with derates: [llength $inputs] inputs, [llength $outputs] outputs"
}
