SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
SIGNOFF_CONFIG := signoff/cozad_ntt.toml

.PHONY: all model-test map-proof cases unit unit-bfu unit-rom unit-keccak unit-axi unit-l2 unit-bank xcheck bench bench-ci mutants coverage early ci signoff

all: ci

# reference model and bank map
model-test:
	$(PYTHON) -m pytest -q tests/model

map-proof:
	$(PYTHON) scripts/prove_bank_map.py

cases:
	$(PYTHON) tests/gen_cases.py --check

# sign-off groups that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

bench-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/bench-ci

# constraints and taps of the placed database in every mode and corner
early: flow-global
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_2_global.odb -j $(THREADS) --out build/signoff/early

ci: model-test map-proof cases unit xcheck bench-ci ci-flow early

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# unit benches
UNIT := build/unit
VERILATOR_UNIT = verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style
ICG_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

unit: unit-bfu unit-rom unit-keccak unit-axi unit-l2 unit-bank

unit-bfu:
	@mkdir -p $(UNIT)
	$(PYTHON) tb/unit/bfu_vectors.py $(UNIT)/bfu_vectors.hex
	$(VERILATOR_UNIT) --top-module bfu_unit_tb -Mdir $(UNIT)/bfu -o bfu tb/unit/bfu_unit_tb.sv rtl/bfu*.sv > $(UNIT)/bfu.log
	$(UNIT)/bfu/bfu +vectors=$(UNIT)/bfu_vectors.hex

unit-rom:
	@mkdir -p $(UNIT)
	$(PYTHON) scripts/gen_twiddle_rom.py --check
	$(VERILATOR_UNIT) --top-module twiddle_rom_tb -Mdir $(UNIT)/rom -o rom tb/unit/twiddle_rom_tb.sv rtl/twiddle_rom.sv > $(UNIT)/rom.log
	$(UNIT)/rom/rom

unit-keccak:
	bash tb/unit/run_keccak_units.sh

unit-axi:
	@mkdir -p $(UNIT)
	iverilog -g2012 -Wno-timescale -s axi_regs_unit_tb -o $(UNIT)/axi.vvp tb/unit/axi_regs_unit_tb.sv \
	  rtl/clk_rst.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/axi_regs.sv $(ICG_MODEL) 2> $(UNIT)/axi.log
	vvp -n $(UNIT)/axi.vvp | tail -3

unit-l2:
	@mkdir -p $(UNIT)
	iverilog -g2012 -s l2_thru_unit_tb -o $(UNIT)/l2.vvp tb/unit/l2_thru_unit_tb.sv rtl/l2_thru.sv
	vvp -n $(UNIT)/l2.vvp | tail -2

unit-bank:
	@mkdir -p $(UNIT)
	iverilog -g2012 -s fakeregfile_unit_tb -o $(UNIT)/bank.vvp tb/unit/fakeregfile_unit_tb.sv tb/fakeregfile_128x64.sv
	vvp -n $(UNIT)/bank.vvp | tail -2

# four-state simulation: no control output unknown after reset
xcheck:
	bash scripts/sim_x_check.sh

-include flow/flow.mk
