yosys -import

set build $::env(FLOW_BUILD)
set vt $::env(SYNTH_VT)VT
set seq_lib [glob $build/lib/asap7sc7p5t_SEQ_${vt}_SS_*.lib]
set lib_args {}
foreach lib [glob $build/lib/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_${vt}_SS_*.lib] {
  lappend lib_args -liberty $lib
}

# cells and macros as black boxes
foreach lib [glob $build/lib/*.lib] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -overwrite -setattr liberty_cell -lib $::env(MACRO_LIB)

read_slang -D SYNTHESIS --ignore-assertions --top $::env(DESIGN_NAME) \
  --blackboxed-module $::env(MACRO_NAME) --blackboxed-module $::env(CLOCK_GATE) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN_NAME)

# each bank keeps its own macro-pin registers; merged, one flop would drive macros in two pairs
foreach register $::env(KEEP_REGISTERS) {
  setattr -set keep 1 c:$register
}

# registers keep their rtl names and encodings, since a widened memory packs several array words
# under one name and a recoded state machine changes what its bits mean
memory_map
synth -flatten -top $::env(DESIGN_NAME) -noabc -nofsm -run :fine
synth -top $::env(DESIGN_NAME) -noabc -run fine:

# flops take their register names, such as u_keccak.state_q[7], before a purge can prefer an alias
yosys rename -wire -move-to-cell {t:$_DFF*} {t:$_SDFF*}
chformal -remove
delete t:\$print
opt -purge

# clock gates ahead of flop mapping; the floorplan joins their SE pins to scan_en
clockgate -pos $::env(CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# the prepared libraries carry the dont_use marks; abc fails on some -dont_use lists
dfflibmap -liberty $seq_lib
opt
setundef -zero

set constr [open $build/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_IN_FF)"
close $constr
set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args -constr $build/abc.constr \
  -D $::env(CLOCK_PERIOD)]

# the input cone of the narrow wire, back to ports and registers, first and without the wide cells, then the rest
set narrow_dont_use {}
foreach cell $::env(NARROW_DONT_USE) {
  lappend narrow_dont_use -dont_use ${cell}_ASAP7_75t_$::env(SYNTH_VT)
}
set narrow "w:$::env(NARROW_WIRE) %ci*:-[join $::env(NARROW_STOP_CELLS) ,]"
select -assert-min 100 {*}$narrow
abc {*}$abc_args {*}$narrow_dont_use {*}$narrow
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat -liberty $seq_lib {*}$lib_args -liberty $::env(MACRO_LIB) \
  -liberty [glob $build/lib/asap7sc7p5t_SEQ_RVT_SS_*.lib]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
