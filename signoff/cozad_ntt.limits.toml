# Cozad-NTT, one instance of the lattice-polynomial and hash unit, hardened flat on ASAP7.
# Figures from the requirements: 1.2 GHz at SS 0.63 V 100 C, about 51,000 cells.

kind = "block"
kit = "asap7"

# ceiling on synthesized size: twice the 51,000-cell estimate
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
# M8 and M9 carry the chip's power grid
top_layer = "M7"
top_supply_layer = "M9"

[power]
# full-load figure for each coefficient bank
macro_mw = { fakeregfile_128x64 = 1.5 }

# clocks: functional at 1.2 GHz with the AXI clock at half rate; scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# port budgets in functional mode, from the mean clock arrival at the port registers
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["l2_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["l2_out*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]

[[timing.port]]
name = ["axi_clk_en"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["mc_*"]
modes = ["func"]
output_ns = [0.0, 0.300]

# what drives every input and loads every output, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# 256-point forward or inverse NTT, command accepted to done, worst run: 1024/4 + 120 cycles
[[goal]]
figure = "bench_max_ntt_cycles"
max = 376

# outline fixed at RTL freeze: a 1.6:1 core at 53% starting utilization, die 195.048 x 122.580 um
[[goal]]
figure = "die_area_um2"
max = 23909
