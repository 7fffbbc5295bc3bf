source flow/setup.tcl

# the drive step times the raw view as a cell behind each characterization driver, as the chip will time it,
# for the driver's delay and transition at every input pin. It has no derates, so a chip that derates its
# own driver reads the views on the safe side.
if {[info exists ::env(VIEW_STEP)] && $::env(VIEW_STEP) eq "drive"} {
  read_lef $build/6_final.lef
  read_liberty $::env(VIEW_RAW_MODEL)
  read_verilog $::env(VIEW_WRAPPER)
  link_design $::env(DESIGN_NAME)_wrapper

  create_clock -name drive -period 1000
  set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in {clk VDD VSS}} continue
    set port
  }]
  set_input_delay 0 -clock [get_clocks drive] $inputs

  set out [open $::env(VIEW_DRIVE) w]
  foreach cell $::env(VIEW_DRIVERS) {
    set_driving_cell -lib_cell $cell $inputs
    sta::find_timing
    foreach port $inputs {
      set pin [get_pins u_block/[get_full_name $port]]
      puts $out "$cell [get_full_name $port] [lmap side {arrival_max_rise arrival_max_fall arrival_min_rise \
        arrival_min_fall slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {get_property $pin $side}]"
    }
  }
  close $out
  utl::info FLW 76 "$::env(VIEW_CORNER) raw model timed behind [llength $::env(VIEW_DRIVERS)] drivers"
  exit
}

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
  source scripts/port_fanout.tcl

  set corner $::env(VIEW_CORNER)
  if {$::env(VIEW_STEP) eq "raw"} {
    write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_RAW_MODEL)

    # a netlist with the block as its one cell, for the drive step
    set buses [dict create]
    set directions [dict create]
    foreach port [get_ports *] {
      set bus [get_full_name $port]
      if {$bus in {VDD VSS}} {
        continue
      }
      set bit {}
      regexp {^(.+)\[([0-9]+)\]$} $bus -> bus bit
      dict lappend buses $bus {*}$bit
      dict set directions $bus [get_property $port direction]
    }
    set out [open $::env(VIEW_WRAPPER) w]
    puts $out "module ${name}_wrapper ([join [dict keys $buses] {, }]);"
    dict for {bus bits} $buses {
      set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
      puts $out "  [dict get $directions $bus] $range$bus;"
    }
    puts $out "  $name u_block ([join [lmap bus [dict keys $buses] {string cat . $bus ( $bus )}] {, }]);"
    puts $out "endmodule"
    close $out
    utl::info FLW 73 "$corner raw model written"
    exit
  }

  # write_timing_model leaves out the derates and writes one clock-to-output table, the late one. Each arc is
  # therefore timed again in a session of its own, derates in, from an ideal clk edge at the port with no
  # uncertainty: every input at a zero delay behind each characterization driver, through the extracted net
  # as the chip's driver will see it, and every output at a zero delay under each load of the raw view's
  # tables. After write_timing_model, a new load changed no delay in the same session.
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
  set_output_delay 0 -clock [get_clocks clk] $outputs

  set out [open $::env(VIEW_MEASURE) w]
  puts $out "period [get_property [get_clocks clk] period]"
  set sides {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
  foreach cell $::env(VIEW_DRIVERS) {
    set_driving_cell -lib_cell $cell $inputs
    foreach port $inputs {
      # an input that reaches no endpoint reads a slack of 0
      if {[fanout $port] == 0} {
        puts $out "input [get_full_name $port] $cell INF INF INF INF"
      } else {
        puts $out "input [get_full_name $port] $cell [lmap side $sides {get_property $port $side}]"
      }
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
