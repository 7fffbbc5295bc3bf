set fast_corner 1
source flow/setup.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers

set_route_adjustments
pin_access
global_route -congestion_iterations 100 -verbose -congestion_report_file $build/reports/global_route.congestion.rpt
elapsed "global route"

# repair on global-route parasitics, then reroute only what moved; slew and load keep a margin,
# since extraction gave long nets more than their global routes
estimate_parasitics -global_routing
repick_reference
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
elapsed "repair"
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/global_route.repair.rpt

# the new buffers' nets were estimated until now; a second round sees their routes
estimate_parasitics -global_routing
repick_reference
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
elapsed "second repair"
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/global_route.second.rpt
check_placement -verbose
connect_supplies
check_supplies
check_slvt_share

estimate_parasitics -global_routing
repick_reference
report_stage global_route
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/global_route.hold.txt
write_guides $build/route.guide
write_db $build/5_1_global_route.odb
