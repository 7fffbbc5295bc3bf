source flow/setup.tcl
source flow/scan.tcl
read_db $build/3_1_registers.odb
read_constraints
set_layers

# one tie cell for each load, before remove_buffers: a shared tie net ran across the die to 131 pins at 5.9 ns of slew
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# synthesis buffers out, port buffers in; buffer_ports passes over test_mode, held by case analysis
remove_buffers
buffer_ports
insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets test_mode] -buffer_name test_mode_buffer \
  -net_name test_mode_buffered

elapsed "port buffers"
# one timing-driven pass, after remove_buffers: two passes over the synthesis buffers took 20 minutes
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -timing_driven_net_reweight_overflow $::env(TIMING_REWEIGHT_OVERFLOW)
elapsed "global placement"

# chains follow the placement
stitch_scan_chains $::env(SCAN_CHAINS)

estimate_parasitics -placement
repair_design
restore_firm_widths
elapsed "repair"
connect_supplies
check_supplies
check_endpoints
report_stage global
write_db $build/3_2_global.odb
