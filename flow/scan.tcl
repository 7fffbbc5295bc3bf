proc scan_excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 10 "port $name not found"
  }
  return [$bterm getNet]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ASAP7 scan_replace fails, so each DFFHQN becomes the SDFH of its size here
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
      continue
    }
    set name [$inst getName]
    if {[scan_excluded $name]} {
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }

  # clock gates whose test enable synthesis tied low
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq "NULL" || [tied_low $net]} {
      $enable disconnect
      $enable connect $scan_enable
      incr gates
    }
  }
  utl::info FLW 11 "$swapped flops swapped to scan flops, $gates clock gates on scan_en"
}

# a port buffer beside each scan pin, which the chains only now reach
proc buffer_port {bus index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "$bus\[$index\]"]
  set outer [$bterm getNet]
  set inner [odb::dbNet_create $block "${bus}_${index}_buffered"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] "${bus}_${index}_buffer"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  }
  set core [$block getCoreArea]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# the registers clocked through a gate, whose tree comes later than the free clock's
proc flops_behind {gate} {
  set found {}
  set todo [list [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        dict set found $inst 1
      } elseif {[string match ICG* $master]} {
        lappend todo [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# chains by location: equal slices west to east, each up its west half and down its east half;
# a chain starts with its late-clocked registers, so it never passes from the free clock into the gated one
proc stitch_scan_chains {count} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set late_flops [flops_behind $::env(LATE_CLOCK_GATE)]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set slice [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $slice] / 2}]
    set up [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $slice $half end]]
    set early {}
    set late {}
    foreach entry [concat $up $down] {
      if {[dict exists $late_flops [lindex $entry 0]]} {
        lappend late $entry
      } else {
        lappend early $entry
      }
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach entry [concat $late $early] {
      set inst [lindex $entry 0]
      if {[scan_excluded [$inst getName]]} {
        utl::error FLW 12 "[$inst getName] is excluded from scan but is a scan flop"
      }
      set serial [$inst findITerm SI]
      $serial disconnect
      $serial connect $previous
      set previous [output_net $inst QN]
    }
    set out [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    $out disconnect
    $out connect $previous
    buffer_port scan_in $chain
    buffer_port scan_out $chain
  }
  utl::info FLW 13 "$total scan flops on $count chains"
}
