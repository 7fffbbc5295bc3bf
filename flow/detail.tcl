source flow/setup.tcl
read_db $build/3_2_spares.odb
read_constraints
set_layers

# setup repair with placement parasitics; SLVT is spent here on the butterflies' adder paths
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

legalize
optimize_mirroring
check_placement -verbose
connect_supplies
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage detail
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/detail.endpoints.txt
report_design_area

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -allow_congestion -verbose -congestion_report_file $build/reports/detail.congestion.rpt
write_db $build/3_3_detail.odb

# picture of the placed design, supplies and wires hidden
file mkdir $build/runtime
file attributes $build/runtime -permissions 0700
set ::env(XDG_RUNTIME_DIR) $build/runtime
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/* false} -display_option {Instances/Physical/* false} $build/reports/detail.png
