source flow/setup.tcl
read_db $build/5_1_global_route.odb
read_guides $build/route.guide
set_layers

detailed_route -output_drc $build/reports/detail_route.drc.rpt -output_maze $build/reports/detail_route.maze.log \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -or_seed 1 -drc_report_iter_step 1 -verbose 1
elapsed "detailed route"

# ASAP7's technology LEF has no antenna rules, so this only confirms it
check_antennas -report_file $build/reports/detail_route.antenna.rpt
write_db $build/5_2_route.odb
