# release 2.1: interface revision 3, made in metal and vias on the 2.0 database with its spare cells (doc/eco.rst)
include = ["signoff/cozad_ntt.limits.toml", "signoff/cozad_ntt.sources.toml"]
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/synth/1_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"
# the IR-drop sources follow the power grid of the build
[[rebuilt]]
committed = "signoff/cozad_ntt.sources.toml"
built = "build/flow/power_sources.toml"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode, timed like the host streams
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# every port in scan shift at 100 MHz keeps at least its functional budget
[[timing.port]]
name = ["host_*", "l2_*", "s_axi_*", "axi_clk_en", "mc_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.300]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan and the chains are stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the clk-domain reset pin is asynchronous; assertion and release both pass the five-flop synchronizer u_clk_rst.u_core_sync"

[[crossing]]
scheme = "synchroniser"
from = ["s_axi_aresetn"]
modes = ["func"]
reason = "the AXI reset pin is asynchronous; assertion and release both pass the two-flop synchronizer u_clk_rst.u_axi_sync on axi_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers from the pins so that scan controls every reset"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[3]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]",
  "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
  "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
  "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register has a writable bit in these positions, and writes to them are ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"


[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 2.1 is a metal-only ECO on the signed-off 2.0 layout: every cell, fill included, keeps its master and place"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500
