FLOW_BUILD ?= build/flow
export FLOW_BUILD
include flow/config.mk

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null || ls rtl/*.sv)
export RTL_FILES
export FUNC_SDC = constraints/func.sdc
export SHIFT_SDC = constraints/shift.sdc
export LIB_FILES = $(LIB_SOURCES)
export FAST_LIB_FILES = $(FAST_LIB_SOURCES)

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON = openroad -python -no_splash -exit -threads $(THREADS)
STAMPS = $(FLOW_BUILD)/stamps
LOGS = $(FLOW_BUILD)/logs
LIB_VARS = DONT_USE_CELLS
SYNTH_VARS = DESIGN_NAME MACRO_NAME KEEP_REGISTERS SYNTH_VT CLOCK_PERIOD CLOCK_GATE CLOCK_GATE_MIN_FLOPS ABC_DRIVER_CELL ABC_LOAD_IN_FF \
  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS NARROW_WIRE NARROW_STOP_CELLS NARROW_DONT_USE
PLACE_VARS = VT_LIST DONT_USE_CELLS PLACE_DONT_USE_CELLS CORE_UTILIZATION ASPECT_RATIO CORE_WIDTH CORE_HEIGHT CORE_MARGIN NORTH_TIER BANK_ROW SOUTH_TIER_MIN \
  HOLD_BUFFER HOLD_BUFFERS_PER_INPUT HOLD_BUFFER_DENSITY BANK_REGISTER_COLUMNS RANK_COLUMNS RANK_GAP MACRO_ROW_HALO \
  TAP_CELL TAP_DISTANCE SCAN_CHAINS SCAN_FLOP SCAN_EXCLUDE LATE_CLOCK_GATE PLACE_SITE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLOCK_ROUTING_LAYER CLOCK_WIRE_LAYER ROUTING_ADJUSTMENT PLACE_DENSITY PORT_BUFFER TIMING_REWEIGHT_OVERFLOW \
  SPARE_COLUMNS SPARE_ROWS SPARE_DISTANCE
CTS_VARS = $(PLACE_VARS) SLVT_MAX_PCT CTS_ROOT_BUFFER CTS_BUFFERS BANK_CLOCK_BUFFER SETUP_MARGIN HOLD_MARGIN
ROUTE_VARS = $(CTS_VARS) ROUTE_LAYER_ADJUSTMENTS SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH DETAIL_ROUTE_ITERATIONS
FINAL_VARS = $(ROUTE_VARS) FILL_CELLS GDS_ALLOW_EMPTY ECO
settings = $(foreach name,$(1),$(name)=$($(name)))

# a stage reruns when the hash of its inputs changes, whatever their dates
define stamp
@mkdir -p $(@D) $(LOGS) $(FLOW_BUILD)/reports
@set -o pipefail; { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
@echo "$(1): $(LOGS)/$(1).log"
@/usr/bin/time -f "$(1) %e s %M KB" -a -o $(LOGS)/times.txt $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
endef

.PHONY: FORCE flow-check-selftest flow-wire-check-selftest flow-synth flow-floorplan flow-pdn flow-registers flow-global flow-detail flow-cts \
  flow-global-route flow-detail-route flow-eco flow-final flow-gds ci-flow flow-check global-check-selftest

$(STAMPS)/lib.hash: FORCE
	$(call stamp,$(LIB_SOURCES) scripts/prepare_liberty.py,$(call settings,$(LIB_VARS)))
$(FLOW_BUILD)/lib/done: $(STAMPS)/lib.hash
	$(call run,lib,python3 scripts/prepare_liberty.py --out $(FLOW_BUILD)/lib --dont-use "$(DONT_USE_CELLS)" $(LIB_SOURCES))
	@sha256sum $(FLOW_BUILD)/lib/*.lib > $@

$(STAMPS)/synth.hash: $(FLOW_BUILD)/lib/done FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(FLOW_BUILD)/lib/done,$(call settings,$(SYNTH_VARS)))
$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth.hash
	$(call run,synth,yosys -c flow/synth.tcl)
	@grep -A3 "Chip area\|Number of cells" $(FLOW_BUILD)/reports/synth_stat.txt | head -12

$(STAMPS)/floorplan.hash: $(FLOW_BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/setup.tcl flow/layer_rc.tcl flow/scan.tcl flow/floorplan.tcl $(FUNC_SDC),$(call settings,$(PLACE_VARS)))
$(FLOW_BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)
	@cat $(FLOW_BUILD)/reports/floorplan.txt

$(STAMPS)/pdn.hash: $(FLOW_BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/layer_rc.tcl flow/pdn.tcl,$(call settings,$(PLACE_VARS)))
$(FLOW_BUILD)/2_2_pdn.odb: $(STAMPS)/pdn.hash
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(STAMPS)/registers.hash: $(FLOW_BUILD)/2_2_pdn.odb FORCE
	$(call stamp,$< scripts/place_registers.py,$(call settings,$(PLACE_VARS)))
$(FLOW_BUILD)/3_1_registers.odb: $(STAMPS)/registers.hash
	$(call run,registers,$(OPENROAD_PYTHON) scripts/place_registers.py $(FLOW_BUILD)/2_2_pdn.odb $@)

$(STAMPS)/global.hash: $(FLOW_BUILD)/3_1_registers.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/layer_rc.tcl flow/scan.tcl flow/global.tcl $(FUNC_SDC),$(call settings,$(PLACE_VARS)))
$(FLOW_BUILD)/3_2_global.odb: $(STAMPS)/global.hash
	$(call run,global,$(OPENROAD) flow/global.tcl)
	@cat $(FLOW_BUILD)/reports/global.txt

$(STAMPS)/spares.hash: $(FLOW_BUILD)/3_2_global.odb FORCE
	$(call stamp,$< scripts/place_spares.py scripts/place_registers.py,$(call settings,$(PLACE_VARS)))
$(FLOW_BUILD)/3_2_spares.odb: $(STAMPS)/spares.hash
	$(call run,spares,$(OPENROAD_PYTHON) scripts/place_spares.py $(FLOW_BUILD)/3_2_global.odb $@)
	@grep "spare groups\|farthest" $(LOGS)/spares.log

$(STAMPS)/detail.hash: $(FLOW_BUILD)/3_2_spares.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/layer_rc.tcl flow/detail.tcl $(FUNC_SDC),$(call settings,$(PLACE_VARS)))
$(FLOW_BUILD)/3_3_detail.odb: $(STAMPS)/detail.hash
	$(call run,detail,$(OPENROAD) flow/detail.tcl)
	$(call run,register_sites,$(OPENROAD_PYTHON) scripts/check_register_sites.py $(FLOW_BUILD)/3_1_registers.odb $@)
	@cat $(FLOW_BUILD)/reports/detail.txt

$(STAMPS)/cts.hash: $(FLOW_BUILD)/3_3_detail.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/layer_rc.tcl flow/cts.tcl $(FUNC_SDC),$(call settings,$(CTS_VARS)))
$(FLOW_BUILD)/4_cts.odb: $(STAMPS)/cts.hash
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
	@cat $(FLOW_BUILD)/reports/cts.txt

$(STAMPS)/global_route.hash: $(FLOW_BUILD)/4_cts.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/layer_rc.tcl flow/global_route.tcl $(FUNC_SDC),$(call settings,$(ROUTE_VARS)))
$(FLOW_BUILD)/5_1_global_route.odb: $(STAMPS)/global_route.hash
	$(call run,global_route,$(OPENROAD) flow/global_route.tcl)
	@cat $(FLOW_BUILD)/reports/global_route.txt

$(STAMPS)/detail_route.hash: $(FLOW_BUILD)/5_1_global_route.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/layer_rc.tcl flow/detail_route.tcl,$(call settings,$(ROUTE_VARS)))
$(FLOW_BUILD)/5_2_route.odb: $(STAMPS)/detail_route.hash
	$(call run,detail_route,$(OPENROAD) flow/detail_route.tcl)
	@grep "Total wire length\|Total number of vias\|violations" $(LOGS)/detail_route.log | tail -4

ECO_VARS = ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_BUFFER ECO_CLOCK_BUFFER ECO_CLOCK_SLEW
$(STAMPS)/eco.hash: $(FLOW_BUILD)/5_2_route.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/layer_rc.tcl flow/eco_extract.tcl flow/eco_typical.tcl flow/eco.tcl $(FUNC_SDC),$(call settings,$(ROUTE_VARS) $(ECO_VARS)))
$(FLOW_BUILD)/5_3_eco.odb: $(STAMPS)/eco.hash
	$(call run,eco_extract,$(OPENROAD) flow/eco_extract.tcl)
	$(call run,eco_typical,$(OPENROAD) flow/eco_typical.tcl)
	@grep "FLW-0085" $(LOGS)/eco_typical.log
	$(call run,eco,$(OPENROAD) flow/eco.tcl)
	@cat $(FLOW_BUILD)/reports/eco_before.txt $(FLOW_BUILD)/reports/eco_swap.txt
	@grep "FLW-008[6789]" $(LOGS)/eco.log

# routing of the 2.0 edit list's buffers: rounds of the router on the changed nets in a session that holds every
# other wire, then at most two passes that lengthen the rerouted line ends at corner faults (eco/eco_corners.py)
ECO_ROUTE_ROUNDS = 5
ECO_ROUTE_ITERATIONS = 12
ECO_CORNER_PASSES = 2
export ECO_ROUTE_ITERATIONS

# the buffers of the edit list, placed and routed with every other wire kept (eco/eco_layout.sh); with no edits
# the swapped database passes on as it is
$(STAMPS)/eco_layout.hash: $(FLOW_BUILD)/5_3_eco.odb FORCE
	$(call stamp,$< $(FLOW_BUILD)/eco_edits.json eco/eco_layout.sh eco/eco_change.tcl eco/eco_route.tcl eco/eco_splice.py \
	  eco/eco_check.tcl eco/eco_offenders.py eco/eco_corners.py eco/eco_finish.tcl flow/setup.tcl flow/layer_rc.tcl \
	  $(FUNC_SDC),$(call settings,$(ROUTE_VARS) ECO_ROUTE_ROUNDS ECO_ROUTE_ITERATIONS ECO_CORNER_PASSES))
$(FLOW_BUILD)/5_4_eco_layout.odb: $(STAMPS)/eco_layout.hash
	@if grep -q '"add": \[\]' $(FLOW_BUILD)/eco_edits.json; then \
	  echo "eco layout: no edits"; cp $(FLOW_BUILD)/5_3_eco.odb $@; \
	else \
	  rm -rf $(FLOW_BUILD)/eco_layout && env ECO_BUILD=$(FLOW_BUILD)/eco_layout ECO_START=$(FLOW_BUILD)/5_3_eco.odb \
	    ECO_EDITS=$(FLOW_BUILD)/eco_edits.json ECO_BEFORE=$(FLOW_BUILD)/5_3_eco.odb OPENROAD="$(OPENROAD)" PYTHON=$(PYTHON) \
	    ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_CORNER_PASSES=$(ECO_CORNER_PASSES) bash eco/eco_layout.sh \
	  && cp $(FLOW_BUILD)/eco_layout/5_3_eco.odb $@; \
	fi

# the ECO stage's wire check must fail on wires that extraction rewrote
flow-wire-check-selftest: $(FLOW_BUILD)/5_2_route.odb
	$(OPENROAD) flow/wire_check_selftest.tcl > $(LOGS)/wire_check_selftest.log 2>&1 || { tail -5 $(LOGS)/wire_check_selftest.log; exit 1; }
	@grep "rejects" $(LOGS)/wire_check_selftest.log

# the ECO stage runs with ECO = 1
ROUTED_DB = $(if $(filter 1,$(ECO)),$(FLOW_BUILD)/5_4_eco_layout.odb,$(FLOW_BUILD)/5_2_route.odb)
export ROUTED_DB

$(STAMPS)/final.hash: $(ROUTED_DB) FORCE
	$(call stamp,$< flow/setup.tcl flow/layer_rc.tcl flow/final.tcl $(FUNC_SDC),$(call settings,$(FINAL_VARS)))
$(FLOW_BUILD)/6_final.odb: $(STAMPS)/final.hash
	$(call run,final,$(OPENROAD) flow/final.tcl)
	@cat $(FLOW_BUILD)/reports/final.txt

# the layout technology's LEF paths count from the DEF's folder
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEF) --reference-dir $(FLOW_BUILD)
	$(call run,gds,klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)

# IR-drop sources for sign-off; the committed copy is compared with this one
$(FLOW_BUILD)/power_sources.toml: $(FLOW_BUILD)/2_2_pdn.odb scripts/power_sources.py
	$(call run,power_sources,$(OPENROAD_PYTHON) scripts/power_sources.py $< $@)

flow-synth: $(FLOW_BUILD)/1_synth.v
flow-floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
flow-pdn: $(FLOW_BUILD)/2_2_pdn.odb
flow-registers: $(FLOW_BUILD)/3_1_registers.odb
flow-global: $(FLOW_BUILD)/3_2_global.odb
flow-detail: $(FLOW_BUILD)/3_3_detail.odb
flow-cts: $(FLOW_BUILD)/4_cts.odb
flow-global-route: $(FLOW_BUILD)/5_1_global_route.odb
flow-detail-route: $(FLOW_BUILD)/5_2_route.odb
flow-eco: $(FLOW_BUILD)/5_4_eco_layout.odb
flow-final: $(FLOW_BUILD)/6_final.odb
flow-gds: $(FLOW_BUILD)/6_final.gds

# CI stops at global placement. Legality, the register sites after legalization and all that follows are judged
# by the detailed stage and sign-off
GLOBAL_DB = $(FLOW_BUILD)/3_2_global.odb
SELFTEST = $(FLOW_BUILD)/selftest

flow-check: $(GLOBAL_DB)
	$(call run,check_global,env CHECK_DB=$< $(OPENROAD) flow/check_global.tcl)
	@grep FLW-0034 $(LOGS)/check_global.log
	$(call run,check_floorplan,$(OPENROAD_PYTHON) scripts/check_floorplan.py $< --global)
	@grep -v "^\[" $(LOGS)/check_floorplan.log
	$(call run,check_layout_targets,$(OPENROAD_PYTHON) scripts/check_layout_targets.py $< --ceiling $(PLACED_UTILIZATION_MAX))
	@grep -v "^\[" $(LOGS)/check_layout_targets.log
	$(call run,global_register_sites,$(OPENROAD_PYTHON) scripts/check_register_sites.py $(FLOW_BUILD)/3_1_registers.odb $<)
	@tail -2 $(LOGS)/global_register_sites.log | head -1

# both checks must reject the power-grid database, whose cells are unplaced and whose chains are unstitched
flow-check-selftest: $(FLOW_BUILD)/2_2_pdn.odb $(FLOW_BUILD)/3_1_registers.odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/2_2_pdn.odb > $(LOGS)/selftest_floorplan.log 2>&1; \
	  then echo "check_floorplan.py passed a bad database"; exit 1; fi
	@grep -c "^FAIL" $(LOGS)/selftest_floorplan.log | sed 's/^/check_floorplan.py rejects the unplaced database: /'
	@if $(OPENROAD_PYTHON) scripts/check_register_sites.py $(FLOW_BUILD)/3_1_registers.odb $(FLOW_BUILD)/2_2_pdn.odb \
	  > $(LOGS)/selftest_sites.log 2>&1; then echo "check_register_sites.py passed a bad database"; exit 1; fi
	@tail -2 $(LOGS)/selftest_sites.log | head -1 | sed 's/^/check_register_sites.py rejects the unplaced database: /'
	@{ cat $(FUNC_SDC); echo 'set_false_path -to [get_ports no_such_port]'; } > $(FLOW_BUILD)/selftest.sdc
	@{ cat $(FUNC_SDC); echo 'set_false_path -through [get_pins no_such_cell/A]'; } > $(FLOW_BUILD)/selftest_pin.sdc
	@printf 'source flow/setup.tcl\nread_db $$build/2_2_pdn.odb\nread_constraints\n' > $(FLOW_BUILD)/selftest.tcl
	@for fault in "" _pin; do \
	  if FUNC_SDC=$(FLOW_BUILD)/selftest$$fault.sdc $(OPENROAD) $(FLOW_BUILD)/selftest.tcl > $(LOGS)/selftest_sdc$$fault.log 2>&1; \
	    then echo "read_constraints passed $(FLOW_BUILD)/selftest$$fault.sdc"; exit 1; fi; \
	  grep "ERROR FLW-0031" $(LOGS)/selftest_sdc$$fault.log | sed 's/^/read_constraints rejects a bad SDC: /' | grep . || exit 1; \
	done

# one supply pin cut, one bank moved onto its neighbour with a fixed cell inside it, and the machine-check outputs
# left without a delay
define plant_faults
read_db $$::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$$block getInsts] {
  set pin [$$inst findITerm VDD]
  if {![[$$inst getMaster] isBlock] && $$pin ne "NULL"} {
    break
  }
}
set net [$$pin getNet]
$$pin disconnect
write_db $(SELFTEST)/supply.odb
$$pin connect $$net

set banks {}
foreach inst [$$block getInsts] {
  if {[[$$inst getMaster] isBlock]} {
    lappend banks [list [lindex [$$inst getLocation] 0] $$inst]
  }
}
lassign [lsort -integer -index 0 $$banks] west neighbour
set bank [lindex $$neighbour 1]
$$bank setPlacementStatus PLACED
$$bank setLocation {*}[[lindex $$west 1] getLocation]
$$bank setPlacementStatus FIRM
foreach inst [$$block getInsts] {
  if {[$$inst getPlacementStatus] eq "FIRM" && ![[$$inst getMaster] isBlock]} {
    break
  }
}
$$inst setPlacementStatus PLACED
$$inst setLocation {*}[[lindex $$west 1] getLocation]
$$inst setPlacementStatus FIRM
write_db $(SELFTEST)/bank.odb
endef

global-check-selftest: export PLANT_FAULTS = $(plant_faults)
global-check-selftest: $(GLOBAL_DB)
	@mkdir -p $(SELFTEST)
	@printf '%s\n' "$$PLANT_FAULTS" > $(SELFTEST)/plant_faults.tcl
	@CHECK_DB=$< $(OPENROAD) $(SELFTEST)/plant_faults.tcl > $(SELFTEST)/plant_faults.log 2>&1 || { tail $(SELFTEST)/plant_faults.log; exit 1; }
	@sed '/\$$check_outputs$$/d' $(FUNC_SDC) > $(SELFTEST)/unconstrained.sdc
	@if cmp -s $(FUNC_SDC) $(SELFTEST)/unconstrained.sdc; then echo "no output delay to remove"; exit 1; fi
	@if CHECK_DB=$< FUNC_SDC=$(SELFTEST)/unconstrained.sdc $(OPENROAD) flow/check_global.tcl > $(SELFTEST)/unconstrained.log 2>&1; \
	  then echo "check_global.tcl passed outputs without a delay"; exit 1; fi
	@grep -m1 "unconstrained endpoints" $(SELFTEST)/unconstrained.log | sed 's/^/check_global.tcl rejects an unconstrained output: /' | grep .
	@if CHECK_DB=$(SELFTEST)/supply.odb $(OPENROAD) flow/check_global.tcl > $(SELFTEST)/supply.log 2>&1; \
	  then echo "check_global.tcl passed a cut supply pin"; exit 1; fi
	@grep "ERROR FLW-0033" $(SELFTEST)/supply.log | sed 's/^/check_global.tcl rejects a cut supply pin: /' | grep .
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(SELFTEST)/bank.odb --global > $(SELFTEST)/bank.log 2>&1; \
	  then echo "check_floorplan.py passed a bank on its neighbour and a fixed cell in a bank"; exit 1; fi
	@grep "^FAIL .* clear of" $(SELFTEST)/bank.log | sed 's/^/check_floorplan.py rejects a bank on its neighbour: /' | grep .
	@grep "^FAIL .* overlaps" $(SELFTEST)/bank.log | sed 's/^/check_floorplan.py rejects a fixed cell in a bank: /' | grep .

ci-flow: flow-check flow-check-selftest global-check-selftest $(FLOW_BUILD)/3_2_spares.odb
