# an ECO on the released database (doc/eco.rst). its patches in eco/ apply to a copy of the sources, and
# eco/eco_netlist.py and eco/eco_change.tcl carry the change into a copy of the released layout. the ECO brings
# its patches, its endpoint list and its sign-off configuration; release 2.0 has none
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH := $(ECO_DIR)/synth
ECO_BUILD := $(ECO_DIR)/flow
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG ?= signoff/cozad_ntt_eco.toml
ECO_ENDPOINTS ?= eco/endpoints.txt
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
ECO_SOURCES = $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/unit/*)) design.json

.PHONY: eco-src eco-synth

$(ECO_STAMPS)/src.hash: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk,)
$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.hash
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@sed -i -e 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#' $@
	@echo "$(ECO_SRC): $(words $(ECO_PATCHES)) patches applied"

eco-src: $(ECO_SRC)/design.json

# the 1.0 synthesis script and libraries on the patched RTL
$(ECO_STAMPS)/synth.hash: $(ECO_SRC)/design.json $(FLOW_BUILD)/lib/done FORCE
	$(call stamp,$(ECO_RTL_FILES) flow/synth.tcl $(FLOW_BUILD)/lib/done,$(call settings,$(SYNTH_VARS)))
$(ECO_SYNTH)/1_synth.v: $(ECO_STAMPS)/synth.hash
	@mkdir -p $(ECO_SYNTH)/reports $(ECO_SYNTH)/logs
	@ln -sfn $(abspath $(FLOW_BUILD)/lib) $(ECO_SYNTH)/lib
	@echo "eco synth: $(ECO_SYNTH)/logs/synth.log"
	@FLOW_BUILD=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/synth.tcl > $(ECO_SYNTH)/logs/synth.log 2>&1 \
	  || { tail -30 $(ECO_SYNTH)/logs/synth.log; exit 1; }
	@grep -A3 "Chip area\|Number of cells" $(ECO_SYNTH)/reports/synth_stat.txt | head -12

eco-synth: $(ECO_SYNTH)/1_synth.v

# both netlists as yosys json, for eco/eco_netlist.py
ECO_LIBERTY = $(sort $(wildcard $(FLOW_BUILD)/lib/*.lib)) $(MACRO_LIB)
ECO_JSON = yosys -q -p "$(foreach lib,$(ECO_LIBERTY),read_liberty -lib $(lib);) read_verilog $(1); hierarchy -top $(DESIGN_NAME); write_json $(2)"

$(ECO_STAMPS)/netlist.hash: $(FLOW_BUILD)/6_final.odb $(ECO_SYNTH)/1_synth.v FORCE
	$(call stamp,$(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.def $(ECO_SYNTH)/1_synth.v $(FLOW_BUILD)/lib/done \
	  eco/eco_netlist.py $(ECO_ENDPOINTS),)
$(ECO_BUILD)/edits.json: $(ECO_STAMPS)/netlist.hash
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "eco netlist: $(ECO_BUILD)/logs/eco_netlist.log"
	@$(call ECO_JSON,$(FLOW_BUILD)/6_final.v,$(ECO_BUILD)/released.json)
	@$(call ECO_JSON,$(ECO_SYNTH)/1_synth.v,$(ECO_BUILD)/patched.json)
	@$(PYTHON) eco/eco_netlist.py --old $(ECO_BUILD)/released.json --new $(ECO_BUILD)/patched.json \
	  --def $(FLOW_BUILD)/6_final.def --liberty $(wildcard $(FLOW_BUILD)/lib/*.lib) --endpoints $(ECO_ENDPOINTS) \
	  --out $@ > $(ECO_BUILD)/logs/eco_netlist.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco_netlist.log; exit 1; }
	@grep "^changed\|^  \|^new register\|^added_cells" $(ECO_BUILD)/logs/eco_netlist.log

# the change on a copy of the released database: edits and placement, routing of the changed nets in a session
# that holds every other wire, the splice of their wiring into the placed DEF, then the 1.0 final stage
ECO_ROUTE_ROUNDS = 5
ECO_ROUTE_ITERATIONS = 12
# corner faults that the rounds leave are cleared by lengthening the rerouted line ends (eco/eco_corners.py),
# each pass followed by the rule check
ECO_CORNER_PASSES = 2
export ECO_ROUTE_ITERATIONS

$(ECO_STAMPS)/layout.hash: $(ECO_BUILD)/edits.json FORCE
	$(call stamp,$(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/edits.json eco/eco_change.tcl eco/eco_route.tcl \
	  eco/eco_splice.py eco/eco_check.tcl eco/eco_offenders.py eco/eco_corners.py eco/eco_finish.tcl eco/eco_layout.sh \
	  flow/setup.tcl flow/layer_rc.tcl $(FUNC_SDC),$(call settings,$(ROUTE_VARS) ECO_ROUTE_ROUNDS ECO_ROUTE_ITERATIONS ECO_CORNER_PASSES))
$(ECO_BUILD)/5_3_eco.odb: $(ECO_STAMPS)/layout.hash
	@env ECO_BUILD=$(ECO_BUILD) ECO_START=$(FLOW_BUILD)/6_final.odb ECO_EDITS=$(ECO_BUILD)/edits.json \
	  ECO_BEFORE=$(ROUTED_DB) OPENROAD="$(OPENROAD)" PYTHON=$(PYTHON) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
	  ECO_CORNER_PASSES=$(ECO_CORNER_PASSES) bash eco/eco_layout.sh

$(ECO_STAMPS)/final.hash: $(ECO_BUILD)/5_3_eco.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/layer_rc.tcl flow/final.tcl $(FUNC_SDC),$(call settings,$(FINAL_VARS)))
$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/final.hash
	@echo "eco final: $(ECO_BUILD)/logs/final.log"
	@env FLOW_BUILD=$(ECO_BUILD) ROUTED_DB=$(ECO_BUILD)/5_3_eco.odb $(OPENROAD) flow/final.tcl \
	  > $(ECO_BUILD)/logs/final.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/final.log; exit 1; }
	@cat $(ECO_BUILD)/reports/final.txt

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEF) --reference-dir $(ECO_BUILD)
	@echo "eco gds: $(ECO_BUILD)/logs/gds.log"
	@klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_BUILD)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/logs/gds.log; exit 1; }

.PHONY: eco eco-layout

eco-layout: $(ECO_BUILD)/6_final.gds

eco: eco-layout

# sign-off of the ECO and the project's own checks on its layout and on the patched RTL
ECO_SIGNOFF_OUT ?= build/signoff/eco
ECO_SIGNOFF_ARGS ?=

.PHONY: eco-signoff

eco-signoff: eco-layout eco-synth
	@failed=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_ARGS) || failed=1; \
	$(OPENROAD_PYTHON) scripts/check_register_sites.py $(FLOW_BUILD)/3_1_registers.odb $(ECO_BUILD)/6_final.odb \
	  > $(ECO_BUILD)/logs/final_register_sites.log 2>&1 || failed=1; \
	tail -2 $(ECO_BUILD)/logs/final_register_sites.log; \
	XCHECK_OUT=$(ECO_DIR)/xcheck bash scripts/sim_x_check.sh $(ECO_SRC)/rtl || failed=1; \
	$(MAKE) --no-print-directory signoff-scripts FINAL=$(ECO_BUILD)/6_final CHECKS=$(ECO_DIR)/checks || failed=1; \
	exit $$failed
