set fast_corner 1
source flow/setup.tcl
read_db $build/3_3_detail.odb
read_constraints
set_layers
estimate_parasitics -placement

# the bank clock pins leave the macro tree and hang on the register tree afterwards
set block [ord::get_db_block]
set bank_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*u_bank\.)} [$inst getName] -> prefix] && [$inst findITerm CLK] ne "NULL"} {
    dict lappend bank_flops $prefix $inst
  }
}
set hangers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![regexp {^(.*u_bank\.)} [$macro getName] -> prefix]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$macro findITerm $pin]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e12
    foreach inst [dict get $bank_flops $prefix] {
      if {[[$inst findITerm CLK] getNet] ne $net} {
        continue
      }
      lassign [$inst getLocation] ix iy
      set distance [expr {hypot($ix - $x, $iy - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $inst
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 40 "no register of [$macro getName] shares its $pin net"
    }
    lappend hangers [list $iterm $nearest]
    $iterm disconnect
  }
}

repair_clock_inverters
# balance_levels keeps the gated branches, axi_clk among them, level with the free clock
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable \
  -repair_clock_nets -balance_levels

# the tree builder delays each clock gate to the registers' latency without counting the tree behind it;
# the axi gate moves to the root, so that axi_clk lands near the free clock
set gate_clock [[$block findInst $::env(LATE_CLOCK_GATE)] findITerm CLK]
set net [$gate_clock getNet]
$gate_clock disconnect
$gate_clock connect [[$block findBTerm clk] getNet]
while {[llength [$net getITerms]] == 1} {
  set driver [[lindex [$net getITerms] 0] getInst]
  set next [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set net $next
}

foreach hanger $hangers {
  lassign $hanger iterm flop
  $iterm connect [[$flop findITerm CLK] getNet]
}
utl::info FLW 41 "[llength $hangers] bank clock pins on the register tree"

# each bank's clock pins leave the register leaf for a buffer of their own, fed from the leaf's input net,
# so that the leaf keeps its slew and the banks keep the leaf's arrival
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)]
set bank_index 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set leaf_net [[$macro findITerm rclk] getNet]
  set parent_net ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent_net [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if {$parent_net eq ""} {
    utl::error FLW 61 "no buffer drives the clock leaf of [$macro getName]"
  }
  set name bank_clock_[incr bank_index]
  set buffer [odb::dbInst_create $block $clock_buffer ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  set pin_box [[$macro findITerm rclk] getBBox]
  set macro_box [$macro getBBox]
  if {[$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - [$clock_buffer getWidth] - round(0.5 * $dbu)}]
  } else {
    set x [expr {[$macro_box xMax] + round(0.5 * $dbu)}]
  }
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  foreach pin {rclk wclk} {
    set iterm [$macro findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
}
utl::info FLW 62 "$bank_index bank clock buffers"

# the tree builder clusters sinks without seeing the bank macros, and a sink with a macro row between it and its
# leaf driver is reached only by a detour (run r3's clknet_leaf_45_clk_regs ran 83 um around the row); such a sink
# moves to the nearest leaf of the same gate or root and depth that reaches it directly, and keeps its arrival
set clock_buffers [concat $::env(CTS_ROOT_BUFFER) $::env(CTS_BUFFERS)]

# abutting macros form one row
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_rows {}
foreach box [lsort -integer -index 1 [lsort -integer -index 0 $macro_boxes]] {
  lassign $box left bottom right top
  lassign [lindex $macro_rows end] row_left row_bottom row_right row_top
  if {[llength $macro_rows] && $left <= $row_right && $bottom < $row_top && $top > $row_bottom} {
    lset macro_rows end [list $row_left [expr {min($bottom, $row_bottom)}] [expr {max($right, $row_right)}] [expr {max($top, $row_top)}]]
  } else {
    lappend macro_rows $box
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a row that spans the box between the two points one way and lies inside it the other way leaves no direct route;
# one that only clips the box, as a straight line past a macro's corner does, leaves a staircase around it
proc cut_off {from to rows} {
  lassign $from x0 y0
  lassign $to x1 y1
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set bottom [expr {min($y0, $y1)}]
  set top [expr {max($y0, $y1)}]
  foreach row $rows {
    lassign $row row_left row_bottom row_right row_top
    if {$row_bottom <= $bottom && $row_top >= $top && $row_left > $left && $row_right < $right} {
      return 1
    }
    if {$row_left <= $left && $row_right >= $right && $row_bottom > $bottom && $row_top < $top} {
      return 1
    }
  }
  return 0
}

# leaves and their gate or root
set leaves [dict create]
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getMaster] getName] ni $clock_buffers} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set depth 1
  set inst $driver
  while {1} {
    set input_net [[$inst findITerm A] getNet]
    set upstream [net_driver $input_net]
    if {$upstream eq ""} {
      set origin [$input_net getName]
      break
    }
    if {[[$upstream getMaster] getName] ni $clock_buffers} {
      set origin [$upstream getName]
      break
    }
    set inst $upstream
    incr depth
  }
  dict set leaves $net [dict create place [center $driver] group [list $origin $depth] sinks $sinks]
}

# sinks cut off from their driver
set moves {}
set cut_leaves 0
dict for {net leaf} $leaves {
  set cut_sinks 0
  foreach iterm [dict get $leaf sinks] {
    set place [center [$iterm getInst]]
    if {![cut_off [dict get $leaf place] $place $macro_rows]} {
      continue
    }
    incr cut_sinks
    set target ""
    set best 1e12
    dict for {other candidate} $leaves {
      if {[dict get $candidate group] ne [dict get $leaf group]} {
        continue
      }
      lassign [dict get $candidate place] x y
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$distance < $best && ![cut_off [list $x $y] $place $macro_rows]} {
        set best $distance
        set target $other
      }
    }
    if {$target eq ""} {
      utl::warn FLW 44 "[[$iterm getInst] getName] is cut off from [$net getName] by a macro row, and no leaf of its gate reaches it"
      continue
    }
    lappend moves [list $iterm $net $target]
  }
  if {$cut_sinks} {
    incr cut_leaves
  }
}

set loads [dict create]
dict for {net leaf} $leaves {
  dict set loads $net [llength [dict get $leaf sinks]]
}
foreach move $moves {
  lassign $move iterm from to
  utl::info FLW 45 "[[$iterm getInst] getName] moves from [$from getName] to [$to getName]"
  $iterm disconnect
  $iterm connect $to
  dict incr loads $from -1
  dict incr loads $to
}
set largest 0
dict for {net load} $loads {
  if {$load > $largest} {
    set largest $load
    set largest_net [$net getName]
  }
}
utl::info FLW 43 "[llength $moves] sinks of $cut_leaves leaves cut off by a macro row moved; the largest leaf, $largest_net, has $largest sinks"

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

legalize
estimate_parasitics -placement
repick_reference
elapsed "clock tree"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
elapsed "setup repair"
# hold buffers stay off paths within the setup margin, so that a port's hold buffer goes on the branch to its
# registers rather than ahead of the range check (run r5 put one before the port buffer of host_in_data, 25 ps)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
elapsed "hold repair"
legalize
check_placement -verbose
connect_supplies
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

check_slvt_share

estimate_parasitics -placement
report_stage cts
report_clock_skew > $build/reports/cts.skew.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/cts.hold.txt
write_db $build/4_cts.odb
