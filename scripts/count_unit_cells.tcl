yosys -import

# the settings and libraries of flow/synth.tcl, with each unit kept as a module of its own
set libs $::env(UNIT_LIB_DIR)
set out $::env(UNIT_CELLS_DIR)
file mkdir $out
set vt $::env(SYNTH_VT)VT
set seq_lib [glob $libs/asap7sc7p5t_SEQ_${vt}_SS_*.lib]
set lib_args {}
foreach lib [glob $libs/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_${vt}_SS_*.lib] {
  lappend lib_args -liberty $lib
}

foreach lib [glob $libs/*.lib] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -overwrite -setattr liberty_cell -lib $::env(MACRO_LIB)

read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $::env(DESIGN_NAME) \
  --blackboxed-module $::env(MACRO_NAME) --blackboxed-module $::env(CLOCK_GATE) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN_NAME)

# units stay whole, and their own submodules flatten into them
setattr -mod -set keep_hierarchy 1 $::env(DESIGN_NAME)/t:* %M

# a kept register such as *u_bank.rdata_q lives in the module of its instance
foreach register $::env(KEEP_REGISTERS) {
  regexp {^(.*)\.([^.]+)$} $register -> instance name
  setattr -set keep 1 c:$instance %M c:*$name %i
}

memory_map
synth -flatten -top $::env(DESIGN_NAME) -noabc -nofsm -run :fine
synth -top $::env(DESIGN_NAME) -noabc -run fine:

yosys rename -wire -move-to-cell {t:$_DFF*} {t:$_SDFF*}
chformal -remove
delete t:\$print
opt -purge

clockgate -pos $::env(CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

dfflibmap -liberty $seq_lib
opt
setundef -zero

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_IN_FF)"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args -constr $out/abc.constr -D $::env(CLOCK_PERIOD)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -q -o $out/unit_stat.txt stat -hierarchy -top $::env(DESIGN_NAME) -liberty $seq_lib {*}$lib_args \
  -liberty $::env(MACRO_LIB) -liberty [glob $libs/asap7sc7p5t_SEQ_RVT_SS_*.lib]
check -assert -mapped

# cells of each unit instance by kind, from the local counts of each module
set kinds {
  flops DFF* icg ICG* xor {XOR* XNOR*} majority {MAJ* FA* HA*} and_or {AO* OA*}
  simple {AND* OR* NAND* NOR*} inverters INV* buffers BUF* ties TIE*
}
set channel [open $out/unit_stat.txt]
set units {}
set unit ""
foreach line [split [read $channel] \n] {
  if {[regexp {^=== (.*) ===$} $line -> module]} {
    set unit [expr {$module eq "design hierarchy" ? "" : [regsub {^[^$]*\$[^.]*\.} $module ""]}]
    continue
  }
  if {$unit eq "" || ![regexp {^\s+\d+\s+\S+\s+(\d+|-)\s+\S+\s+(\w+)$} $line -> count type]} {
    continue
  }
  if {$count eq "-" || $type in {wires ports cells submodules memories processes}} {
    continue
  }
  set kind [expr {[string match *_ASAP7_* $type] ? "other" : "macros"}]
  foreach {name patterns} $kinds {
    foreach pattern $patterns {
      if {[string match ${pattern}_ASAP7_* $type]} {
        set kind $name
      }
    }
  }
  dict update units $unit counts {
    dict incr counts $kind $count
  }
}
close $channel

set columns [concat cells [dict keys $kinds] other macros]
set report [open $out/unit_cells.txt w]
puts $report [format "%-18s %s" unit [join [lmap column $columns {format %10s $column}] ""]]
set total {}
foreach unit [lsort -dictionary [dict keys $units]] {
  set counts [dict get $units $unit]
  set cells 0
  dict for {kind count} $counts {
    if {$kind ne "macros"} {
      incr cells $count
    }
  }
  dict set counts cells $cells
  set row {}
  foreach column $columns {
    set value [expr {[dict exists $counts $column] ? [dict get $counts $column] : 0}]
    lappend row [format %10d $value]
    dict incr total $column $value
  }
  puts $report [format "%-18s %s" $unit [join $row ""]]
}
puts $report [format "%-18s %s" total [join [lmap column $columns {format %10d [dict get $total $column]}] ""]]
close $report
