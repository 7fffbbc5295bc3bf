SHELL := /bin/bash
PYTHON ?= python3
# releases are built at 8 threads, since placement and routing repeat exactly only at a fixed count
THREADS ?= 8
SIGNOFF_CONFIG := signoff/cozad_ntt.toml

.PHONY: all model-test map-proof cases unit unit-selftest unit-bfu unit-rom unit-keccak unit-axi unit-l2 unit-bank unit-engine xcheck xcheck-selftest bench bench-ci mutants coverage early ci ci-tests signoff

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

# the flow keeps THREADS, so that placement repeats exactly, and the simulations beside it run one at a time
# on CI_TEST_THREADS
CI_JOBS ?= 4
CI_TEST_THREADS ?= 4

# ci keeps scan flops and clock gates at their synthesized size, since sizing them in repair takes most of global
# placement's time, and ci judges no slack. the list is in the stage stamps, so make signoff places afresh
CI_SETTINGS = PLACE_DONT_USE_CELLS="$(PLACE_DONT_USE_CELLS) SDF* ICG*"

ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target $(CI_SETTINGS) ci-flow early ci-tests

.NOTPARALLEL: ci-tests
ci-tests: override THREADS = $(CI_TEST_THREADS)
ci-tests: model-test map-proof cases unit unit-selftest xcheck xcheck-selftest bench-ci eco-src eco-unit eco-xcheck \
  eco-bench-ci

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# unit benches, on rtl/ and tb/ unless UNIT_RTL and UNIT_TB name other sources
UNIT := build/unit
UNIT_RTL ?= rtl
UNIT_TB ?= tb
VERILATOR_UNIT = verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style
ICG_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

unit: unit-bfu unit-rom unit-keccak unit-axi unit-l2 unit-bank unit-engine

unit-bfu:
	@mkdir -p $(UNIT)
	$(PYTHON) $(UNIT_TB)/unit/bfu_vectors.py $(UNIT)/bfu_vectors.hex
	$(VERILATOR_UNIT) --top-module bfu_unit_tb -Mdir $(UNIT)/bfu -o bfu $(UNIT_TB)/unit/bfu_unit_tb.sv $(UNIT_RTL)/bfu*.sv > $(UNIT)/bfu.log
	$(UNIT)/bfu/bfu +vectors=$(UNIT)/bfu_vectors.hex

unit-rom:
	@mkdir -p $(UNIT)
	$(PYTHON) scripts/gen_twiddle_rom.py --check --output $(UNIT_RTL)/twiddle_rom.sv
	$(VERILATOR_UNIT) --top-module twiddle_rom_tb -Mdir $(UNIT)/rom -o rom $(UNIT_TB)/unit/twiddle_rom_tb.sv $(UNIT_RTL)/twiddle_rom.sv > $(UNIT)/rom.log
	$(UNIT)/rom/rom

unit-keccak:
	bash $(UNIT_TB)/unit/run_keccak_units.sh

unit-axi:
	@mkdir -p $(UNIT)
	iverilog -g2012 -Wno-timescale -s axi_regs_unit_tb -o $(UNIT)/axi.vvp $(UNIT_TB)/unit/axi_regs_unit_tb.sv \
	  $(UNIT_RTL)/clk_rst.sv $(UNIT_RTL)/clock_gate.sv $(UNIT_RTL)/reset_sync.sv $(UNIT_RTL)/axi_regs.sv $(ICG_MODEL) 2> $(UNIT)/axi.log
	set -o pipefail; vvp -n $(UNIT)/axi.vvp | tail -3

# the axi bench must fail on a copy of axi_regs.sv with the previous revision's ID, and on one that writes
# mask_recovered without its byte strobe
UNIT_ID ?= 435A_4E02
UNIT_ID_FAULT ?= 435A_4E01

unit-selftest:
	@rm -rf $(UNIT)/selftest && mkdir -p $(UNIT)/selftest
	@sed "s/32'h$(UNIT_ID)/32'h$(UNIT_ID_FAULT)/" $(UNIT_RTL)/axi_regs.sv > $(UNIT)/selftest/axi_id.sv
	@sed "/ctrl_mask_next = 1'b0;/{n;s/ && w_strb_q\[0\])/)/}" $(UNIT_RTL)/axi_regs.sv > $(UNIT)/selftest/axi_strobe.sv
	@for fault in id strobe; do \
	  if cmp -s $(UNIT_RTL)/axi_regs.sv $(UNIT)/selftest/axi_$$fault.sv; then echo "no place for the $$fault fault"; exit 1; fi; \
	  iverilog -g2012 -Wno-timescale -s axi_regs_unit_tb -o $(UNIT)/selftest/axi_$$fault.vvp \
	    $(UNIT_TB)/unit/axi_regs_unit_tb.sv $(addprefix $(UNIT_RTL)/,clk_rst.sv clock_gate.sv reset_sync.sv) \
	    $(UNIT)/selftest/axi_$$fault.sv $(ICG_MODEL) 2> $(UNIT)/selftest/axi_$$fault.build.log || exit 1; \
	  if vvp -n $(UNIT)/selftest/axi_$$fault.vvp > $(UNIT)/selftest/axi_$$fault.log 2>&1; then \
	    echo "the axi bench passed the $$fault fault"; exit 1; fi; \
	done
	@grep -m1 "^FAIL .*read 000 gave $(shell echo $(UNIT_ID_FAULT) | tr -d _ | tr A-F a-f)" $(UNIT)/selftest/axi_id.log \
	  | sed 's/^/previous revision ID: /' | grep .
	@grep -m1 "^FAIL .*byte strobes: read 004" $(UNIT)/selftest/axi_strobe.log \
	  | sed 's/^/mask_recovered without its strobe: /' | grep .

unit-l2:
	@mkdir -p $(UNIT)
	iverilog -g2012 -s l2_thru_unit_tb -o $(UNIT)/l2.vvp $(UNIT_TB)/unit/l2_thru_unit_tb.sv $(UNIT_RTL)/l2_thru.sv
	set -o pipefail; vvp -n $(UNIT)/l2.vvp | tail -2

unit-bank:
	@mkdir -p $(UNIT)
	iverilog -g2012 -s fakeregfile_unit_tb -o $(UNIT)/bank.vvp $(UNIT_TB)/unit/fakeregfile_unit_tb.sv $(UNIT_TB)/fakeregfile_128x64.sv
	set -o pipefail; vvp -n $(UNIT)/bank.vvp | tail -2

# the whole engine on a few commands, with the butterfly path from bank read to bank write timed
unit-engine:
	bash $(UNIT_TB)/unit/run_engine_smoke.sh

# four-state simulation: no control output unknown after reset
xcheck:
	bash scripts/sim_x_check.sh

# a copy of the RTL whose sticky fatal-error register has no reset must fail
xcheck-selftest:
	@rm -rf build/small/xcheck_bad && mkdir -p build/small/xcheck_bad && cp -r rtl build/small/xcheck_bad/
	@sed -i "0,/ fatal_q <= 1'b0;/s///" build/small/xcheck_bad/rtl/seq.sv
	@if cmp -s rtl/seq.sv build/small/xcheck_bad/rtl/seq.sv; then echo "no reset to remove"; exit 1; fi
	@if XCHECK_OUT=build/small/xcheck_bad/out bash scripts/sim_x_check.sh build/small/xcheck_bad/rtl \
	  > build/small/xcheck_bad/run.log 2>&1; then echo "sim_x_check.sh passed an unreset fatal_q"; exit 1; fi
	@grep -m1 -i "fail" build/small/xcheck_bad/run.log | sed 's/^/sim_x_check.sh rejects an unreset fatal_q: /'

# the project's own checks of the final layout
FINAL ?= $(FLOW_BUILD)/6_final
CHECKS := build/checks

.PHONY: signoff-scripts signoff-scripts-selftest check-scan-shift check-layout-targets \
  check-scan-shift-selftest check-layout-targets-selftest

# every check runs, whatever the others find
signoff-scripts:
	@$(MAKE) --no-print-directory -k check-scan-shift check-layout-targets check-spares

check-scan-shift:
	$(PYTHON) scripts/scan_shift_sim.py $(FINAL).v --out $(CHECKS)/scan

check-layout-targets:
	@$(OPENROAD_PYTHON) scripts/check_layout_targets.py $(FINAL).odb --ceiling $(PLACED_UTILIZATION_MAX) 2>&1 | grep -v "^\["; \
	  exit $${PIPESTATUS[0]}

signoff-scripts-selftest:
	@$(MAKE) --no-print-directory -k check-scan-shift-selftest check-layout-targets-selftest check-spares-selftest

# one chain cut at its input, and one scan flop with its clock stopped, which only the simulation sees
check-scan-shift-selftest:
	@mkdir -p $(CHECKS)/selftest
	@if $(PYTHON) scripts/scan_shift_sim.py $(CHECKS)/selftest/missing.v --out $(CHECKS)/selftest/missing \
	  > $(CHECKS)/selftest/scan_missing.log 2>&1; then echo "scan_shift_sim.py passed a missing netlist"; exit 1; fi
	@sed 's/\.A(scan_in\[5\])/.A(scan_cut)/' $(FINAL).v > $(CHECKS)/selftest/scan_cut.v
	@sed '0,/^\( SDFHx[0-9]_ASAP7_75t_[A-Z]* [^(]*(\.CLK(\)[^)]*)/s//\1scan_stopped)/' $(FINAL).v \
	  > $(CHECKS)/selftest/scan_stopped.v
	@for fault in cut stopped; do \
	  if cmp -s $(FINAL).v $(CHECKS)/selftest/scan_$$fault.v; then echo "no place for the $$fault fault"; exit 1; fi; \
	  if $(PYTHON) scripts/scan_shift_sim.py $(CHECKS)/selftest/scan_$$fault.v --out $(CHECKS)/selftest/scan_$$fault \
	    > $(CHECKS)/selftest/scan_$$fault.log 2>&1; then echo "scan_shift_sim.py passed the $$fault netlist"; exit 1; fi; \
	done
	@grep "^FAIL  chain 5: trace" $(CHECKS)/selftest/scan_cut.log | sed 's/^/chain cut at scan_in[5]: /' | grep .
	@grep -q "^FAIL  chain 5: not traced; simulated no delay fits" $(CHECKS)/selftest/scan_cut.log
	@grep "^FAIL  chain [0-9]*: traced .*simulated no delay fits" $(CHECKS)/selftest/scan_stopped.log \
	  | sed 's/^/scan flop clock stopped: /' | grep .

check-layout-targets-selftest:
	@mkdir -p $(CHECKS)/selftest
	@if $(OPENROAD_PYTHON) scripts/check_layout_targets.py $(CHECKS)/selftest/missing.odb --ceiling 100 \
	  > $(CHECKS)/selftest/layout_missing.log 2>&1; then echo "check_layout_targets.py passed a missing database"; exit 1; fi
	@if $(OPENROAD_PYTHON) scripts/check_layout_targets.py $(FINAL).odb --ceiling 1 --aspect 1.0 --slvt-max 0 \
	  > $(CHECKS)/selftest/layout_targets.log 2>&1; then echo "check_layout_targets.py passed impossible targets"; exit 1; fi
	@grep "^FAIL  " $(CHECKS)/selftest/layout_targets.log | sed 's/^/impossible target: /' | grep .
	@test $$(grep -c "^FAIL  " $(CHECKS)/selftest/layout_targets.log) -eq 3

# spare cells of the final layout: mix, tie-offs, open outputs, spacing and share (scripts/check_spares.py).
# After a metal-only ECO, SPARE_USED names its mapping report, whose spares are in use
SPARE_USED ?=
.PHONY: check-spares check-spares-selftest spare-table reference-spread spare-picture

check-spares:
	@mkdir -p $(CHECKS)
	@$(OPENROAD_PYTHON) scripts/check_spares.py $(FINAL).odb --table $(CHECKS)/spare_groups.csv \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) 2>&1 | grep -v "^\["; \
	  exit $${PIPESTATUS[0]}

# a missing database, and copies of the final one with a spare NAND2 removed, a spare output on a functional net
# and a spare input on another group's tie-low net, each of which must fail on its own line alone
check-spares-selftest:
	@mkdir -p $(CHECKS)/selftest && rm -f $(CHECKS)/selftest/missing.odb
	@if $(OPENROAD_PYTHON) scripts/check_spares.py $(CHECKS)/selftest/missing.odb \
	  > $(CHECKS)/selftest/spares_missing.log 2>&1; then echo "check_spares.py passed a missing database"; exit 1; fi
	@grep "^FAIL: no database" $(CHECKS)/selftest/spares_missing.log | sed 's/^/missing database: /' | grep .
	@$(OPENROAD_PYTHON) scripts/spares_selftest.py $(FINAL).odb $(CHECKS)/selftest > $(CHECKS)/selftest/spares_faults.log 2>&1 \
	  || { grep -v "^\[" $(CHECKS)/selftest/spares_faults.log; exit 1; }
	@for fault in cell output tie; do \
	  if $(OPENROAD_PYTHON) scripts/check_spares.py $(CHECKS)/selftest/spares_$$fault.odb \
	    > $(CHECKS)/selftest/spares_$$fault.log 2>&1; then echo "check_spares.py passed the $$fault fault"; exit 1; fi; \
	  test $$(grep -c "^FAIL  " $(CHECKS)/selftest/spares_$$fault.log) -eq 1 \
	    || { echo "check_spares.py gave other failures than the $$fault fault"; exit 1; }; \
	done
	@grep "^FAIL  group [0-9]*: NAND2x1_ASAP7_75t_L 2, not 3$$" $(CHECKS)/selftest/spares_cell.log \
	  | sed 's/^/spare NAND2 removed: /' | grep .
	@grep "^FAIL  spare_[0-9]*_INVx1_[0-9]*/Y: drives " $(CHECKS)/selftest/spares_output.log \
	  | sed 's/^/spare output on a functional net: /' | grep .
	@grep "^FAIL  spare_[0-9]*_NOR2x1_[0-9]*/A: on spare_[0-9]*_low (the tie-low net of group [0-9]*), not the tie-low net" \
	  $(CHECKS)/selftest/spares_tie.log | sed 's/^/spare input on the tie net of another group: /' | grep .

# the final layout with each spare group marked, from the table that check-spares writes
# doc/spare_groups.rst for the integration notes, from the final database of the run named by SPARE_RUN
spare-table:
	@test -n "$(SPARE_RUN)" || { echo "SPARE_RUN names the run that built $(FINAL).odb"; exit 1; }
	@$(OPENROAD_PYTHON) scripts/check_spares.py $(FINAL).odb --rst doc/spare_groups.rst $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  --source "the final database of run $(SPARE_RUN)" 2>&1 | grep -v "^\["; exit $${PIPESTATUS[0]}

# the host input budgets against a move of the register they count from (scripts/reference_spread.tcl)
reference-spread:
	@SPREAD_DB=$(FINAL).odb SPREAD_SPEF=$(FINAL).spef $(OPENROAD) scripts/reference_spread.tcl 2>&1 \
	  | grep -v "^\[\|^Warning"; exit $${PIPESTATUS[0]}

spare-picture: check-spares
	@FLOW_BUILD=$(CHECKS) PICTURE_DB=$(FINAL).odb PICTURE=$(CHECKS)/die.png $(OPENROAD) flow/spare_picture.tcl \
	  > $(CHECKS)/spare_picture.log 2>&1 || { tail -5 $(CHECKS)/spare_picture.log; exit 1; }
	@$(PYTHON) scripts/spare_picture.py $(CHECKS)/die.png $(CHECKS)/spare_groups.csv $(CHECKS)/spares.png

-include flow/flow.mk
-include eco/eco.mk

# wire resistance and capacitance per layer for flow/layer_rc.tcl, fitted to a routed run's extraction
# and named after that run (RC_RUN)
RC_DB ?= $(FLOW_BUILD)/5_2_route.odb
RC_SPEF ?= build/signoff/full/parasitics/SS.spef

.PHONY: layer-rc

layer-rc:
	@test -n "$(RC_RUN)" || { echo "RC_RUN names the run that routed $(RC_DB)"; exit 1; }
	$(OPENROAD_PYTHON) scripts/fit_layer_rc.py $(RC_DB) $(RC_SPEF) flow/layer_rc.tcl --run $(RC_RUN)

# cells by unit and by flow step. The flat netlist keeps no unit names on its gates, so unit-cells synthesizes the
# RTL again with the settings of flow/synth.tcl and every unit kept whole; UNIT_LIB_DIR may name another build's
# prepared libraries, and FLOW_BUILD another build's netlist and final database
UNIT_CELLS ?= build/unit_cells
UNIT_LIB_DIR ?= $(FLOW_BUILD)/lib

.PHONY: unit-cells placed-cells

unit-cells: $(UNIT_LIB_DIR)/done
	@mkdir -p $(UNIT_CELLS)
	@echo "unit-cells: $(UNIT_CELLS)/synth.log"
	@UNIT_LIB_DIR=$(UNIT_LIB_DIR) UNIT_CELLS_DIR=$(UNIT_CELLS) yosys -c scripts/count_unit_cells.tcl \
	  > $(UNIT_CELLS)/synth.log 2>&1 || { tail -30 $(UNIT_CELLS)/synth.log; exit 1; }
	@cat $(UNIT_CELLS)/unit_cells.txt

placed-cells:
	@mkdir -p $(UNIT_CELLS)
	@$(OPENROAD_PYTHON) scripts/count_placed_cells.py $(FINAL).odb --netlist $(FLOW_BUILD)/1_synth.v \
	  --out $(UNIT_CELLS)/placed_cells.txt 2>&1 | grep -v "^\["; exit $${PIPESTATUS[0]}

# sign-off from a clean checkout: the 2.0 flow to GDS, the command in every mode and corner, and the project's own
# checks; then the 2.1 ECO on the 2.0 database with the same, and the 2.1 package. Every part runs whatever the
# others find
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_THREADS ?= 12
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS ?=

signoff: flow-gds $(FLOW_BUILD)/power_sources.toml
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed=1; \
	$(OPENROAD_PYTHON) scripts/check_register_sites.py $(FLOW_BUILD)/3_1_registers.odb $(FLOW_BUILD)/6_final.odb \
	  > $(LOGS)/final_register_sites.log 2>&1 || failed=1; \
	tail -2 $(LOGS)/final_register_sites.log; \
	$(MAKE) --no-print-directory xcheck xcheck-selftest || failed=1; \
	$(MAKE) --no-print-directory signoff-scripts || failed=1; \
	$(MAKE) --no-print-directory signoff-scripts-selftest || failed=1; \
	$(MAKE) --no-print-directory eco-signoff || failed=1; \
	$(MAKE) --no-print-directory handoff || failed=1; \
	$(MAKE) --no-print-directory handoff-check || failed=1; \
	$(MAKE) --no-print-directory handoff-check-selftest || failed=1; \
	$(MAKE) --no-print-directory check-abstract-pins || failed=1; \
	$(MAKE) --no-print-directory check-abstract-pins-selftest || failed=1; \
	exit $$failed

# hand-off views for the chip, from the final layout of release 2.1 (the ECO) or, by handoff-2.0, of release 2.0
RELEASE_BUILD ?= build/eco/flow
VIEWS ?= build/views
HANDOFF ?= build/handoff
VIEW_CORNERS = ss tt ff
ss_LIBS = $(LIB_SOURCES)
tt_LIBS = $(subst _SS_nldm_,_TT_nldm_,$(LIB_SOURCES))
ff_LIBS = $(FAST_LIB_SOURCES)
func_SDC = $(FUNC_SDC)
shift_SDC = $(SHIFT_SDC)
VIEW_SESSION = FLOW_BUILD=$(RELEASE_BUILD) HANDOFF=$(HANDOFF) $(OPENROAD) flow/views.tcl
RUN_RECORDS = $(wildcard runs/*.rst runs/figures/*)
HANDOFF_FILES = $(addprefix $(HANDOFF)/$(DESIGN_NAME),.gds .lef .v .spef $(foreach corner,$(VIEW_CORNERS),_$(corner)_late.lib \
  _$(corner)_early.lib) _func.sdc _shift.sdc) \
  $(HANDOFF)/place_registers.py $(HANDOFF)/integration.rst $(HANDOFF)/spare_groups.rst $(HANDOFF)/spare_groups.csv $(addprefix $(HANDOFF)/,$(RUN_RECORDS))

.PHONY: handoff handoff-2.0 handoff-check handoff-check-selftest

handoff: $(RELEASE_BUILD)/6_final.gds $(RELEASE_BUILD)/6_final.odb $(HANDOFF)/manifest.sha256

handoff-2.0:
	@$(MAKE) --no-print-directory handoff RELEASE_BUILD=$(FLOW_BUILD) HANDOFF=build/handoff-2.0 VIEWS=build/views-2.0

# each session takes THREADS, so the views are built one at a time
.NOTPARALLEL: $(HANDOFF)/manifest.sha256

# the inputs' constraints are tables against the transition at the pin, timed behind three buffers that span
# the library's drive strengths. The SDC's own driving cell is left out of them, so that handoff-check tests
# the tables between their points.
VIEW_DRIVERS = BUFx16f_ASAP7_75t_R BUFx5_ASAP7_75t_R HB1xp67_ASAP7_75t_R

$(VIEWS)/stamps/views.hash: $(RELEASE_BUILD)/6_final.odb FORCE
	$(call stamp,$(RELEASE_BUILD)/6_final.odb $(RELEASE_BUILD)/6_final.spef $(RELEASE_BUILD)/6_final.lef flow/setup.tcl \
	  flow/views.tcl scripts/write_timing_views.py scripts/port_fanout.tcl $(FUNC_SDC) $(SHIFT_SDC) \
	  $(MACRO_LIB) $(foreach corner,$(VIEW_CORNERS),$($(corner)_LIBS)),$(call settings,DESIGN_NAME VIEW_CORNERS VIEW_DRIVERS))

# write_timing_model relates arcs only to clocks defined on ports, so the models read func.sdc with the
# generated axi_clk left out and the AXI registers clocked by clk through their gate. clk keeps no driving
# cell, since the arcs count from an ideal clk edge at the pin and the chip's own tree drives it.
$(VIEWS)/func_model.sdc: $(VIEWS)/stamps/views.hash
	@sed -e '/^\s*set_driving_cell/s/\[all_inputs\]$$/[all_inputs -no_clocks]/' \
	  -e '/^\s*create_generated_clock .*axi_clk/{:b;/\\$$/{N;bb};d}' \
	  -e 's/at_mean_arrival axi_clk\]/at_mean_arrival clk]/' $(FUNC_SDC) > $@
	@if grep -q '^[^#]*\(create_generated_clock\|axi_clk\b\)' $@ || \
	  grep '^[^#]*set_driving_cell' $@ | grep -qv '\[all_inputs -no_clocks\]$$'; then \
	  echo "$@ keeps a generated clock or a driving cell on clk"; rm $@; exit 1; fi

# one corner a session, since with several corners loaded the fast model took the slow clock-to-output.
# The raw step writes write_timing_model's view, the drive step times that view as a cell behind each driver,
# and the time step times each arc of the block again with the derates; write_timing_views.py makes the late
# and the early view of the corner from the three
$(HANDOFF)/$(DESIGN_NAME)_%_late.lib $(HANDOFF)/$(DESIGN_NAME)_%_early.lib: $(VIEWS)/func_model.sdc
	@mkdir -p $(@D) $(VIEWS)/logs
	@rm -f $(HANDOFF)/$(DESIGN_NAME)_$*_late.lib $(HANDOFF)/$(DESIGN_NAME)_$*_early.lib
	@echo "views $*: $(foreach step,raw drive time,$(VIEWS)/logs/views_$*_$(step).log)"
	@for step in raw drive time; do \
	  VIEW_STEP=$$step VIEW_SDC=$< VIEW_CORNER=$* VIEW_RAW_MODEL=$(VIEWS)/raw_$*.lib VIEW_WRAPPER=$(VIEWS)/wrapper_$*.v \
	    VIEW_DRIVERS="$(VIEW_DRIVERS)" VIEW_DRIVE=$(VIEWS)/driven_$*.txt VIEW_MEASURE=$(VIEWS)/timed_$*.txt \
	    LIB_FILES="$($*_LIBS)" $(VIEW_SESSION) > $(VIEWS)/logs/views_$*_$$step.log 2>&1 \
	    || { tail -30 $(VIEWS)/logs/views_$*_$$step.log; exit 1; }; \
	done
	@$(PYTHON) scripts/write_timing_views.py --raw $(VIEWS)/raw_$*.lib --measure $(VIEWS)/timed_$*.txt \
	  --drive $(VIEWS)/driven_$*.txt --sdc $< --corner $* \
	  --late $(HANDOFF)/$(DESIGN_NAME)_$*_late.lib --early $(HANDOFF)/$(DESIGN_NAME)_$*_early.lib

$(HANDOFF)/$(DESIGN_NAME)_%.sdc: $(VIEWS)/stamps/views.hash
	@mkdir -p $(@D) $(VIEWS)/logs
	@rm -f $@
	@echo "constraints $*: $(VIEWS)/logs/sdc_$*.log"
	@VIEW_MODE=$* VIEW_SDC=$($*_SDC) LIB_FILES="$(ss_LIBS)" $(VIEW_SESSION) > $(VIEWS)/logs/sdc_$*.log 2>&1 \
	  || { tail -30 $(VIEWS)/logs/sdc_$*.log; exit 1; }
	@grep "worst slack" $(VIEWS)/logs/sdc_$*.log | sed 's/^/constraints $*: /'

# the abstract is opened at every pin, so the chip reaches the signal pins from outside and the M7 straps from M8
$(HANDOFF)/$(DESIGN_NAME).lef: $(RELEASE_BUILD)/6_final.odb flow/abstract.tcl
	@mkdir -p $(@D) $(VIEWS)/logs
	@echo "abstract: $(VIEWS)/logs/abstract.log"
	@FLOW_BUILD=$(RELEASE_BUILD) HANDOFF=$(HANDOFF) $(OPENROAD) flow/abstract.tcl > $(VIEWS)/logs/abstract.log 2>&1 \
	  || { tail -30 $(VIEWS)/logs/abstract.log; exit 1; }

$(HANDOFF)/$(DESIGN_NAME).gds: $(RELEASE_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN_NAME).%: $(RELEASE_BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(RELEASE_BUILD)/6_final.$* $@

$(HANDOFF)/place_registers.py: scripts/place_registers.py
	@mkdir -p $(@D)
	cp $< $@

# the spare groups for the chip's ECO team, written by the spare check, which must pass. The ECO's database
# has spares in use, which its mapping report names
HANDOFF_SPARE_USED = $(if $(filter $(ECO_BUILD),$(RELEASE_BUILD)),$(ECO_BUILD)/reports/eco_mapping.txt)

$(HANDOFF)/spare_groups.csv: $(RELEASE_BUILD)/6_final.odb scripts/check_spares.py $(HANDOFF_SPARE_USED)
	@mkdir -p $(@D) $(VIEWS)/logs
	@$(OPENROAD_PYTHON) scripts/check_spares.py $< --table $@ $(if $(HANDOFF_SPARE_USED),--used $(HANDOFF_SPARE_USED)) \
	  > $(VIEWS)/logs/spare_groups.log 2>&1 \
	  || { rm -f $@; grep -v "^\[" $(VIEWS)/logs/spare_groups.log | tail -20; exit 1; }

$(HANDOFF)/integration.rst: doc/integration.rst
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/spare_groups.rst: doc/spare_groups.rst
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/runs/%: runs/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/manifest.sha256: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > manifest.sha256

# the package as the chip reads it: the abstract's pins, and each model timed as a cell against the
# netlist and SPEF under the package's functional SDC; every check runs, whatever the others find
MODEL_CHECK = $(VIEWS)/model_check

handoff-check:
	@failed=0; \
	$(PYTHON) scripts/check_abstract_lef.py $(HANDOFF)/$(DESIGN_NAME).lef --tech $(TECH_LEF) \
	  --netlist $(HANDOFF)/$(DESIGN_NAME).v || failed=1; \
	$(foreach corner,$(VIEW_CORNERS),$(PYTHON) scripts/check_timing_model.py --corner $(corner) \
	  --model $(HANDOFF)/$(DESIGN_NAME)_$(corner)_late.lib --early-model $(HANDOFF)/$(DESIGN_NAME)_$(corner)_early.lib \
	  --netlist $(HANDOFF)/$(DESIGN_NAME).v \
	  --spef $(HANDOFF)/$(DESIGN_NAME).spef --sdc $(HANDOFF)/$(DESIGN_NAME)_func.sdc \
	  --libs "$($(corner)_LIBS) $(MACRO_LIB)" --out $(MODEL_CHECK) || failed=1;) \
	exit $$failed

# the abstract of the final stage, whose obstruction covers every pin, an abstract with an M8 obstruction,
# the slow late view without the arcs of s_axi_awvalid, and write_timing_model's own slow view, without derates
# and with one clock-to-output table, read as both views; the last two reuse the netlist's slacks of handoff-check
handoff-check-selftest:
	@mkdir -p $(VIEWS)/selftest
	@if $(PYTHON) scripts/check_abstract_lef.py $(RELEASE_BUILD)/6_final.lef --tech $(TECH_LEF) --netlist $(HANDOFF)/$(DESIGN_NAME).v \
	  > $(VIEWS)/selftest/lef_covered.log 2>&1; then echo "check_abstract_lef.py passed pins under the obstruction"; exit 1; fi
	@grep -q "^FAIL  .*: no shape on the edge clear of the obstruction" $(VIEWS)/selftest/lef_covered.log
	@grep "^FAIL: " $(VIEWS)/selftest/lef_covered.log | sed 's/^/abstract of the final stage: /'
	@sed 's/^  OBS$$/&\n    LAYER M8 ;\n     RECT  0 0 10 10 ;/' $(HANDOFF)/$(DESIGN_NAME).lef > $(VIEWS)/selftest/m8.lef
	@if $(PYTHON) scripts/check_abstract_lef.py $(VIEWS)/selftest/m8.lef --tech $(TECH_LEF) --netlist $(HANDOFF)/$(DESIGN_NAME).v \
	  > $(VIEWS)/selftest/lef_m8.log 2>&1; then echo "check_abstract_lef.py passed an M8 obstruction"; exit 1; fi
	@grep "^FAIL  M8: 1 obstructions" $(VIEWS)/selftest/lef_m8.log | sed 's/^/abstract with an M8 obstruction: /' | grep .
	@awk 'index($$0, "pin(\"s_axi_awvalid\")") { print; print "      direction : input;"; skip = 1; next } \
	  skip && /^    }/ { skip = 0 } !skip' $(HANDOFF)/$(DESIGN_NAME)_ss_late.lib > $(VIEWS)/selftest/$(DESIGN_NAME)_ss_late.lib
	@if cmp -s $(HANDOFF)/$(DESIGN_NAME)_ss_late.lib $(VIEWS)/selftest/$(DESIGN_NAME)_ss_late.lib; then echo "no arc to remove"; exit 1; fi
	@mkdir -p $(VIEWS)/selftest/model && cp $(MODEL_CHECK)/netlist_ss.txt $(VIEWS)/selftest/model/
	@if $(PYTHON) scripts/check_timing_model.py --corner ss --model $(VIEWS)/selftest/$(DESIGN_NAME)_ss_late.lib \
	  --early-model $(HANDOFF)/$(DESIGN_NAME)_ss_early.lib --netlist $(HANDOFF)/$(DESIGN_NAME).v --spef $(HANDOFF)/$(DESIGN_NAME).spef --sdc $(HANDOFF)/$(DESIGN_NAME)_func.sdc \
	  --libs "$(ss_LIBS) $(MACRO_LIB)" --out $(VIEWS)/selftest/model --reuse > $(VIEWS)/selftest/model.log 2>&1; \
	  then echo "check_timing_model.py passed a model without the arcs of s_axi_awvalid"; exit 1; fi
	@grep "^FAIL  s_axi_awvalid: no \(setup\|hold\) arc" $(VIEWS)/selftest/model.log | sed 's/^/model without an arc: /' | grep .
	@mkdir -p $(VIEWS)/selftest/raw && cp $(MODEL_CHECK)/netlist_ss.txt $(VIEWS)/selftest/raw/
	@if $(PYTHON) scripts/check_timing_model.py --corner ss --model $(VIEWS)/raw_ss.lib --early-model $(VIEWS)/raw_ss.lib \
	  --netlist $(HANDOFF)/$(DESIGN_NAME).v --spef $(HANDOFF)/$(DESIGN_NAME).spef --sdc $(HANDOFF)/$(DESIGN_NAME)_func.sdc \
	  --libs "$(ss_LIBS) $(MACRO_LIB)" --out $(VIEWS)/selftest/raw --reuse > $(VIEWS)/selftest/raw.log 2>&1; \
	  then echo "check_timing_model.py passed write_timing_model's own view"; exit 1; fi
	@grep "^FAIL: 0 arcs missing and [1-9][0-9]* slacks off" $(VIEWS)/selftest/raw.log | sed 's/^/raw write_timing_model view: /' | grep .

# the chip places release 2.0 where 1.1 sat, so the abstract keeps 1.1's outline, pins, pin order, edges and
# obstructions, as the table of 1.1's abstract records them
PIN_TABLE_RELEASE ?= 1.1
PIN_TABLE_RUN ?= r9
PIN_TABLE = tests/cases/abstract_pins_$(PIN_TABLE_RELEASE).csv

.PHONY: abstract-pin-table check-abstract-pins check-abstract-pins-selftest

abstract-pin-table:
	@test -n "$(PIN_TABLE_LEF)" || { echo "PIN_TABLE_LEF names the abstract of release $(PIN_TABLE_RELEASE) (run $(PIN_TABLE_RUN))"; exit 1; }
	$(PYTHON) scripts/abstract_pin_table.py $(PIN_TABLE_LEF) --release $(PIN_TABLE_RELEASE) --run $(PIN_TABLE_RUN) \
	  --output $(PIN_TABLE)

check-abstract-pins:
	$(PYTHON) scripts/check_abstract_pins.py $(HANDOFF)/$(DESIGN_NAME).lef $(PIN_TABLE)

# a missing abstract, and the abstract with host_in_data[5] one M5 track (0.048 um) east along the north edge
check-abstract-pins-selftest:
	@mkdir -p $(VIEWS)/selftest && rm -f $(VIEWS)/selftest/missing.lef
	@if $(PYTHON) scripts/check_abstract_pins.py $(VIEWS)/selftest/missing.lef $(PIN_TABLE) \
	  > $(VIEWS)/selftest/pins_missing.log 2>&1; then echo "check_abstract_pins.py passed a missing abstract"; exit 1; fi
	@grep "^FAIL: cannot read" $(VIEWS)/selftest/pins_missing.log | sed 's/^/missing abstract: /' | grep .
	@awk '$$1 == "PIN" { pin = $$2 } $$1 == "END" && $$2 == pin { pin = "" } \
	  pin == "host_in_data[5]" && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.048); $$4 = sprintf("%.3f", $$4 + 0.048); \
	  $$0 = "        " $$0 } 1' $(HANDOFF)/$(DESIGN_NAME).lef > $(VIEWS)/selftest/pin_moved.lef
	@if cmp -s $(HANDOFF)/$(DESIGN_NAME).lef $(VIEWS)/selftest/pin_moved.lef; then echo "no host_in_data[5] to move"; exit 1; fi
	@if $(PYTHON) scripts/check_abstract_pins.py $(VIEWS)/selftest/pin_moved.lef $(PIN_TABLE) \
	  > $(VIEWS)/selftest/pins_moved.log 2>&1; then echo "check_abstract_pins.py passed a moved host_in_data[5]"; exit 1; fi
	@grep "^FAIL  pin host_in_data\[5\]: shape M5 .* moved to M5 " $(VIEWS)/selftest/pins_moved.log \
	  | sed 's/^/host_in_data[5] one track east: /' | grep .
