source flow/setup.tcl
source flow/scan.tcl
read_db $build/3_1_registers.odb
read_constraints
set_layers

# port buffers; scan_en and test_mode are free here, so buffer_ports takes them too
buffer_ports

elapsed "port buffers"
global_placement -timing_driven -density $::env(PLACE_DENSITY)
elapsed "global placement"

# chains follow the placement
stitch_scan_chains $::env(SCAN_CHAINS)

estimate_parasitics -placement
repair_design
elapsed "repair"
connect_supplies
check_supplies
check_endpoints
report_stage global
write_db $build/3_2_global.odb
