source flow/setup.tcl
source flow/scan.tcl

read_verilog $build/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# area with scan flops, from the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt] && ![scan_excluded [$inst getName]]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [area $master]}]
}
if {[llength $macros] != 8} {
  utl::error FLW 20 "expected eight bank macros, found [llength $macros]"
}

# bank row: four facing pairs, a channel for registers and hold buffers in each
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set inputs 0
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk* [$mterm getName]]} {
    incr inputs
  }
}
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set flop_width [um [[$db findMaster $::env(SCAN_FLOP)] getWidth]]
set buffer_area [area [$db findMaster $::env(HOLD_BUFFER)]]
set buffer_strip [expr {$inputs * $::env(HOLD_BUFFERS_PER_INPUT) * $buffer_area / ($macro_height * $::env(HOLD_BUFFER_DENSITY))}]
set register_strip [expr {$::env(BANK_REGISTER_COLUMNS) * ($flop_width + $site_width)}]
set channel [snap [expr {2 * ($register_strip + $buffer_strip)}] $site_width]
set rank_strip [expr {$::env(RANK_COLUMNS) * ($flop_width + $site_width) + $::env(RANK_GAP)}]
set row_width [expr {8 * $macro_width + 4 * $channel + 2 * $rank_strip}]
utl::info FLW 21 "$inputs macro inputs: hold-buffer strip [format %.2f $buffer_strip] um, channel [format %.2f $channel] um"

# outline at the starting utilization, widened for the bank row and heightened for the south tier
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set core_width [expr {sqrt($core_area * $::env(ASPECT_RATIO))}]
set core_width [expr {max($core_width, $row_width)}]
set core_width [expr {max($core_width, ($::env(NORTH_TIER) + $::env(BANK_ROW) + $::env(SOUTH_TIER_MIN)) * $::env(ASPECT_RATIO))}]
set core_width [snap $core_width $site_width]
set core_height [snap [expr {$core_width / $::env(ASPECT_RATIO)}] $row_height]
utl::info FLW 23 "the netlist at $::env(CORE_UTILIZATION)% gives a core of [format %.3f $core_width] x [format %.3f $core_height] um"

# the outline was fixed at RTL freeze from the figures above
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::info FLW 22 "core [format %.3f $core_width] x [format %.3f $core_height] um, cells [format %.1f $cell_area] um2,\
 macros [format %.1f $macro_area] um2, utilization [format %.1f $utilization]%"

# tiers
set south_height [expr {$core_height - $::env(NORTH_TIER) - $::env(BANK_ROW)}]
set bank_bottom [expr {$margin + $south_height}]
set macro_y [expr {floor(($bank_bottom + ($::env(BANK_ROW) - $macro_height) / 2) / 0.048) * 0.048}]

# macros by bank number, the west one of each pair mirrored to face its partner
proc bank_number {inst} {
  if {[regexp {banks\[(\d+)\]} [$inst getName] -> number]} {
    return $number
  }
  return [$inst getName]
}
set ordered {}
foreach inst $macros {
  lappend ordered [list [bank_number $inst] $inst]
}
set ordered [lsort -dictionary -index 0 $ordered]
set span [expr {8 * $macro_width + 4 * $channel}]
set x [expr {$margin + [snap [expr {($core_width - $span) / 2}] $site_width]}]
set index 0
foreach entry $ordered {
  set inst [lindex $entry 1]
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient
  $inst setPlacementStatus FIRM
  if {$index % 2 == 0} {
    set channel_left [expr {$x + $macro_width}]
    set x [expr {$x + $macro_width + $channel}]
  } else {
    # the placer leaves the channel to the pair's registers and hold buffers
    set blockage [odb::dbBlockage_create $block [expr {round($channel_left * $dbu)}] [expr {round($bank_bottom * $dbu)}] \
      [expr {round($x * $dbu)}] [expr {round(($bank_bottom + $::env(BANK_ROW)) * $dbu)}]]
    $blockage setSoft
    set x [expr {$x + $macro_width}]
  }
  incr index
}

# pins
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

proc track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set m4_offset 0.012
set m4_pitch 0.048
set m5_offset 0.012
set m5_pitch 0.048
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# through bus, each bit at one height on both edges
set bus_in [ports_matching {l2_in*}]
set bus_out [ports_matching {l2_out*}]
set bus_pitch [expr {2 * $m4_pitch}]
set bus_y [track [expr {$bank_bottom + ($::env(BANK_ROW) - [llength $bus_in] * $bus_pitch) / 2}] $m4_offset $m4_pitch]
foreach in $bus_in out $bus_out {
  place_pin -pin_name $in -layer M4 -location [list 0 $bus_y] -pin_size {0.192 0.024} -force_to_die_boundary
  place_pin -pin_name $out -layer M4 -location [list $die_width $bus_y] -pin_size {0.192 0.024} -force_to_die_boundary
  set bus_y [expr {$bus_y + $bus_pitch}]
}

# host streams and machine check over the east half of the north edge
set north [ports_matching {host_in_valid host_in_ready host_in_data* host_out_valid host_out_ready host_out_data* mc_*}]
set east_half [expr {$margin + $core_width / 2}]
set step [expr {max(2, min(4, int(($core_right - $east_half) / [llength $north] / $m5_pitch))) * $m5_pitch}]
set x [track [expr {$core_right - [llength $north] * $step}] $m5_offset $m5_pitch]
foreach name $north {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size {0.024 0.192} -force_to_die_boundary
  set x [expr {$x + $step}]
}

# south edge: each chain's ends at its own slice, the rest centred on clk
set used {}
proc claim {x} {
  global used m5_offset m5_pitch
  set index [expr {round(($x - $m5_offset) / $m5_pitch)}]
  for {set distance 0} {1} {incr distance} {
    foreach candidate [list [expr {$index + $distance}] [expr {$index - $distance}]] {
      if {$candidate ni $used && $candidate - 1 ni $used && $candidate + 1 ni $used} {
        lappend used $candidate
        return [expr {$m5_offset + $candidate * $m5_pitch}]
      }
    }
  }
}
set south [ports_matching {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* s_axi_aresetn axi_clk_en rst_n clk scan_en test_mode}]
set step [expr {2 * $m5_pitch}]
set x [expr {$margin + $core_width / 2 - [lsearch $south clk] * $step}]
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list [claim $x] 0] -pin_size {0.024 0.192} -force_to_die_boundary
  set x [expr {$x + $step}]
}
set chains $::env(SCAN_CHAINS)
set slice [expr {$core_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {$margin + ($chain + 0.25) * $slice}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [claim $x] 0] -pin_size {0.024 0.192} -force_to_die_boundary
  set x [expr {$margin + ($chain + 0.75) * $slice}]
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [claim $x] 0] -pin_size {0.024 0.192} -force_to_die_boundary
}

# scan flops, taps and supplies
swap_scan_flops
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)
connect_supplies

report_stage floorplan
write_db $build/2_1_floorplan.odb
