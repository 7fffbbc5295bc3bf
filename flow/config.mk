export DESIGN_NAME = cozad_ntt
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export THREADS ?= 4

# libraries
export CORNER = WC
export VT_LIST = LVT SLVT RVT
LIB_SOURCES = $(foreach vt,$(VT_LIST),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2201*.lib*) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_211120.lib.gz))
FAST_LIB_SOURCES = $(foreach vt,$(VT_LIST),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2201*.lib*) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_211120.lib.gz))
export MACRO_NAME = fakeregfile_128x64
export MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib
export MACRO_LEF = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS = $(foreach tag,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# the platform bars the x1p and xp sizes and the scan and gate cells for synthesis
# DFFHQx4 has no scan twin, so flops map to DFFHQN
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# after the scan swap, repair may size scan flops and clock gates
export PLACE_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
export SYNTH_VT = L
export REPAIR_VTS = L SL
export SLVT_MAX_PCT = 35

# synthesis
export CLOCK_PERIOD = 833.3
export CLOCK_GATE = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8
export KEEP_REGISTERS = *u_bank.rdata_q *u_bank.wdata_q *u_bank.raddr_q *u_bank.waddr_q
export ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
export ABC_LOAD_IN_FF = 3.898
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L
export MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_L A Y
# abc counts every input from the clock edge, so it mapped the host range check, whose data arrive 375 ps into
# the cycle, for area into chains of slow wide cells (run r9: 11 levels, 1.7 ps of slack). The check's cone is
# mapped on its own without them; barring them everywhere made the Keccak ring 37% more congested (run r10)
export NARROW_WIRE = u_host.any_lane_bad
export NARROW_STOP_CELLS = DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L
export NARROW_DONT_USE = AND3x1 AND3x2 AND3x4 AND4x1 AND4x2 AND5x1 AND5x2 OR3x1 OR3x2 OR3x4 OR4x1 OR4x2 OR5x1 OR5x2 \
  AO222x2 OA222x2 AO33x2 OA33x2 AO333x1 AO333x2 OA333x1 OA333x2

# floorplan
export CORE_UTILIZATION = 53
export ASPECT_RATIO = 1.6
# outline frozen with the RTL
export CORE_WIDTH = 192.888
export CORE_HEIGHT = 120.420
export CORE_MARGIN = 1.08
export NORTH_TIER = 35
export BANK_ROW = 34
export SOUTH_TIER_MIN = 20
export HOLD_BUFFER = BUFx2_ASAP7_75t_L
export HOLD_BUFFERS_PER_INPUT = 5
export HOLD_BUFFER_DENSITY = 0.6
export BANK_REGISTER_COLUMNS = 2
export RANK_COLUMNS = 3
export RANK_GAP = 3
export MACRO_ROW_HALO = 0.54
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export SCAN_CHAINS = 16
export SCAN_FLOP = SDFHx1_ASAP7_75t_L
export SCAN_EXCLUDE = u_clk_rst.u_core_sync.* u_clk_rst.u_axi_sync.*
export LATE_CLOCK_GATE = u_clk_rst.u_axi_gate.u_icg
export PLACE_SITE = asap7sc7p5t

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_ROUTING_LAYER = M4
export CLOCK_WIRE_LAYER = M5
export ROUTING_ADJUSTMENT = 0.25
# per-layer global-route adjustments after ROUTING_ADJUSTMENT. M2 at 0.5 and M3 at 0.35 leave room for
# pin access and cut the detailed route from 2 hours to 1 hour 17 minutes in run r3
export ROUTE_LAYER_ADJUSTMENTS = M2 0.5 M3 0.35

# placement
export PLACE_DENSITY = 0.62
export TIMING_REWEIGHT_OVERFLOW = 40
export REGISTER_SITE_LIMIT = 2.0
export PORT_BUFFER = BUFx4_ASAP7_75t_L
export PLACED_UTILIZATION_MAX = 70
# spare groups on a grid over the core, every row site within SPARE_DISTANCE um of one (scripts/place_spares.py)
export SPARE_COLUMNS = 10
export SPARE_ROWS = 6
export SPARE_DISTANCE = 15

# clock tree and repair
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export BANK_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export SETUP_MARGIN = 10
export HOLD_MARGIN = 8

# global-route repair, in percent of the Liberty limits. Extraction of run r2 read the slew of long
# and high-fanout nets up to 1.83 times their global-route estimate with the fitted wire RC, and
# 320 ps / 1.83 is 175 ps, a margin of 45%
export SLEW_MARGIN = 45
export CAP_MARGIN = 10
# a BUFx12 drove 219 um of wire to u_keccak.out_q[121] in run r3 and read 346 ps of slew extracted;
# slew grows with the square of the length, so nets are split at 150 um
export MAX_WIRE_LENGTH = 150

# routing and fill
export DETAIL_ROUTE_ITERATIONS = 64
# ECO = 1 puts the ECO stage between routing and fill. flow/eco.tcl swaps VT, which keeps every wire, and lists
# buffers for the slew that swaps cannot mend; eco/eco_layout.sh places them and reroutes only the changed nets
export ECO = 1
export ECO_SETUP_MARGIN = 3
export ECO_HOLD_MARGIN = 3
export ECO_SLEW_BUFFER = BUFx4_ASAP7_75t_L
export ECO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# sign-off's bar on the slew at clock pins of registers and macros, at the typical corner, in ps
export ECO_CLOCK_SLEW = 60
export FILL_CELLS = $(foreach tag,L SL R,FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
export GDS_ALLOW_EMPTY = fake.*
export GDS_FILES = $(foreach tag,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
