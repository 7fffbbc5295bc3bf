# clocks
create_clock -name clk -period 833.3 [get_ports clk]
# axi_clk is clk gated to every second cycle by u_axi_gate, rising on the edges that follow axi_clk_en
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} \
  [get_pins u_clk_rst.u_axi_gate.u_icg/GCLK]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the bank macros have only a typical view, so they get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# scan held off in functional operation
set_case_analysis 0 [get_ports scan_en]
# test mode held off, so the reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# host streams
set host_inputs [get_ports {host_in_valid host_in_data[*] host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data[*]}]
set_input_delay {*}$clk_outside -max 375 $host_inputs
set_input_delay {*}$clk_outside -min 0 $host_inputs
set_output_delay {*}$clk_outside -max 375 $host_outputs
set_output_delay {*}$clk_outside -min 0 $host_outputs

# machine check
set check_outputs [get_ports {mc_done mc_error_recovered mc_error_fatal}]
set_output_delay {*}$clk_outside -max 300 $check_outputs
set_output_delay {*}$clk_outside -min 0 $check_outputs

# axi clock phase
set_input_delay {*}$clk_outside -max 375 [get_ports axi_clk_en]
set_input_delay {*}$clk_outside -min 0 [get_ports axi_clk_en]

# through bus
set_input_delay {*}$clk_outside -max 400 [get_ports {l2_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {l2_in[*]}]
set_output_delay {*}$clk_outside -max 420 [get_ports {l2_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {l2_out[*]}]

# scan ports keep a clk budget with scan off, so the chain ends stay timed
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$clk_outside -max 375 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max 375 $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs

# axi4-lite slave
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
  s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
  s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 667 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 667 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# asynchronous resets
# the resets take a zero delay on their synchronizer's clock only so that the max delays below have a start clock
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0 [get_ports s_axi_aresetn]
# rst_n enters the core reset synchronizer, so its arrival is bounded to one clk period
set_max_delay -ignore_clock_latency 833.3 -from [get_ports rst_n]
# the synchronizer's first stage resolves any hold miss on rst_n
set_false_path -hold -from [get_ports rst_n]
# s_axi_aresetn enters the axi reset synchronizer, so its arrival is bounded to one axi_clk period
set_max_delay -ignore_clock_latency 1666.7 -from [get_ports s_axi_aresetn]
# the synchronizer's first stage resolves any hold miss on s_axi_aresetn
set_false_path -hold -from [get_ports s_axi_aresetn]
