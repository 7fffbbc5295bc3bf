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

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
legalize
estimate_parasitics -placement
elapsed "clock tree"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
elapsed "setup repair"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
