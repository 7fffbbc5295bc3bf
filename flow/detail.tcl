source flow/setup.tcl
read_db $build/3_2_global.odb
read_constraints
set_layers

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage detail
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/detail.endpoints.txt
report_design_area

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_report_file $build/reports/detail.congestion.rpt
write_db $build/3_3_detail.odb
