source flow/setup.tcl
source flow/scan.tcl
read_db $build/3_1_registers.odb
read_constraints
set_layers

# port buffers; buffer_ports passes over inputs under case analysis
buffer_ports
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets $port] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# chains follow the placement
stitch_scan_chains $::env(SCAN_CHAINS)

estimate_parasitics -placement
repair_design
report_stage global
write_db $build/3_2_global.odb
