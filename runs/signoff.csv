name,figure,value
cozad_ntt,bench_cycles,7006
cozad_ntt,bench_ntt_cycles,364
cozad_ntt,cell_area_um2,11835.9
cozad_ntt,core_area_um2,23227.6
cozad_ntt,die_area_um2,23909
cozad_ntt,excepted_endpoints,3846
cozad_ntt,exceptions,12
cozad_ntt,hold_slack_ns,0.003698
cozad_ntt,max_delays_ns,12.5
cozad_ntt,period_ns,0.8333
cozad_ntt,power_mw,107.017
cozad_ntt,setup_slack_ns,0.007398
cozad_ntt,synth_cells,73109
cozad_ntt,timed_endpoints,35672
cozad_ntt,wire_length_um,666167
cozad_ntt_eco,bench_cycles,7006
cozad_ntt_eco,bench_ntt_cycles,364
cozad_ntt_eco,cell_area_um2,11835.9
cozad_ntt_eco,core_area_um2,23227.6
cozad_ntt_eco,die_area_um2,23909
cozad_ntt_eco,excepted_endpoints,3848
cozad_ntt_eco,exceptions,12
cozad_ntt_eco,hold_slack_ns,0.003698
cozad_ntt_eco,max_delays_ns,12.5
cozad_ntt_eco,period_ns,0.8333
cozad_ntt_eco,power_mw,107.017
cozad_ntt_eco,setup_slack_ns,0.007395
cozad_ntt_eco,synth_cells,72398
cozad_ntt_eco,timed_endpoints,35676
cozad_ntt_eco,wire_length_um,666255
