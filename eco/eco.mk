# release 2.1, interface revision 3 made in metal on the 2.0 database (doc/eco.rst). the patches in eco/ apply to a
# copy of the sources, and the edit list goes onto the 2.0 spare cells
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH := $(ECO_DIR)/synth
ECO_BUILD := $(ECO_DIR)/flow
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG ?= signoff/cozad_ntt_eco.toml
ECO_EDITS ?= eco/edits.txt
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

# the release 2.1 bench, mutants and coverage, run in ci on every landing
.PHONY: eco-bench-ci eco-xcheck

eco-bench-ci: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/eco-bench-ci

eco-xcheck: $(ECO_SRC)/design.json
	XCHECK_OUT=$(ECO_DIR)/xcheck bash scripts/sim_x_check.sh $(ECO_SRC)/rtl

# the unit benches and their self-test on the patched copy; the copy holds no model, so the checkout is on PYTHONPATH
.PHONY: eco-unit

eco-unit: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory unit unit-selftest THREADS=$(THREADS) UNIT_RTL=$(ECO_SRC)/rtl UNIT_TB=$(ECO_SRC)/tb UNIT=$(ECO_DIR)/unit \
	  UNIT_ID=435A_4E03 UNIT_ID_FAULT=435A_4E02 PYTHONPATH=$(CURDIR) ENGINE_OUT=$(CURDIR)/$(ECO_DIR)/unit/engine \
	  KECCAK_OUT=$(CURDIR)/$(ECO_DIR)/unit/keccak

# the release's synthesis script and libraries on the patched RTL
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

# the edit list on the spares of the 2.0 final database, routed in the ECO scripts' session that holds every other
# wire (eco/eco_layout.sh), with the settings of the 2.0 flow's ECO stage. The router's own incremental routing
# over the whole database reworked markers across the die and stopped at a pin far from the change (run e4)
.PHONY: eco eco-layout eco-route

# the mapping alone, on a copy, for a reading of the edit list and its spares before the ECO is routed
$(ECO_STAMPS)/map.hash: $(FLOW_BUILD)/6_final.odb FORCE
	$(call stamp,$(FLOW_BUILD)/6_final.odb $(ECO_EDITS) eco/map_spares.py,)
$(ECO_BUILD)/reports/eco_mapping_plan.txt: $(ECO_STAMPS)/map.hash
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	@rm -f $@ $(ECO_BUILD)/6_0_mapped.odb
	@$(OPENROAD_PYTHON) eco/map_spares.py --db $(FLOW_BUILD)/6_final.odb --edits $(ECO_EDITS) \
	  --out $(ECO_BUILD)/6_0_mapped.odb --report $@ > $(ECO_BUILD)/logs/eco_map.log 2>&1; status=$$?; \
	  grep -v "^\[" $(ECO_BUILD)/logs/eco_map.log; exit $$status

.PHONY: eco-map

eco-map: $(ECO_BUILD)/reports/eco_mapping_plan.txt

$(ECO_STAMPS)/metal.hash: $(FLOW_BUILD)/6_final.odb FORCE
	$(call stamp,$(FLOW_BUILD)/6_final.odb $(ECO_EDITS) eco/map_spares.py eco/eco_metal.py eco/eco_layout.sh \
	  eco/eco_change.tcl eco/eco_route.tcl eco/eco_splice.py eco/eco_check.tcl eco/eco_offenders.py eco/eco_corners.py \
	  eco/eco_finish.tcl flow/setup.tcl flow/layer_rc.tcl $(FUNC_SDC),$(call settings,$(ROUTE_VARS) ECO_ROUTE_ROUNDS \
	  ECO_ROUTE_ITERATIONS ECO_CORNER_PASSES))
$(ECO_BUILD)/5_3_metal.odb: $(ECO_STAMPS)/metal.hash
	@rm -rf $(ECO_BUILD)/layout $@ && mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/layout
	@echo "eco plan: $(ECO_BUILD)/logs/eco_plan.log"
	@for step in plan start; do \
	  ECO_BUILD=$(ECO_BUILD) ECO_START=$(FLOW_BUILD)/6_final.odb ECO_EDITS=$(ECO_EDITS) \
	    $(OPENROAD_PYTHON) eco/eco_metal.py $$step > $(ECO_BUILD)/logs/eco_$$step.log 2>&1 \
	    || { grep -v "^\[INFO ODB" $(ECO_BUILD)/logs/eco_$$step.log | tail -20; exit 1; }; \
	  grep "FLW-011" $(ECO_BUILD)/logs/eco_$$step.log; \
	done
	@env ECO_BUILD=$(ECO_BUILD)/layout ECO_START=$(ECO_BUILD)/5_0_start.odb ECO_EDITS=$(ECO_BUILD)/eco_edits.json \
	  ECO_BEFORE=$(FLOW_BUILD)/6_final.odb OPENROAD="$(OPENROAD)" PYTHON=$(PYTHON) \
	  ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_CORNER_PASSES=$(ECO_CORNER_PASSES) bash eco/eco_layout.sh
	@cp $(ECO_BUILD)/layout/eco_nets.txt $(ECO_BUILD)/eco_changed_nets.txt
	@cp $(ECO_BUILD)/layout/eco_rerouted.txt $(ECO_BUILD)/eco_rerouted.txt
	@cp $(ECO_BUILD)/layout/5_3_eco.odb $@

eco-route: $(ECO_BUILD)/5_3_metal.odb

# the 2.0 final stage, which finds every site filled and so adds no fill
$(ECO_STAMPS)/final.hash: $(ECO_BUILD)/5_3_metal.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/layer_rc.tcl flow/final.tcl $(FUNC_SDC),$(call settings,$(FINAL_VARS)))
$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/final.hash
	@echo "eco final: $(ECO_BUILD)/logs/final.log"
	@env FLOW_BUILD=$(ECO_BUILD) ROUTED_DB=$(ECO_BUILD)/5_3_metal.odb $(OPENROAD) flow/final.tcl \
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
	$(MAKE) --no-print-directory signoff-scripts FINAL=$(ECO_BUILD)/6_final CHECKS=$(ECO_DIR)/checks \
	  SPARE_USED=$(ECO_MAPPING) || failed=1; \
	$(MAKE) --no-print-directory -k check-spare-map check-spare-map-selftest || failed=1; \
	$(MAKE) --no-print-directory eco-masks eco-picture || failed=1; \
	exit $$failed

# the mapping on the ECO's final database against the 2.0 one, and the check's faults on bad edit lists, reports
# and databases made from the 2.0 one
ECO_MAPPING = $(ECO_BUILD)/reports/eco_mapping.txt

.PHONY: check-spare-map check-spare-map-selftest

check-spare-map:
	@$(OPENROAD_PYTHON) scripts/check_spare_map.py --before $(FLOW_BUILD)/6_final.odb --after $(ECO_BUILD)/6_final.odb \
	  --edits $(ECO_EDITS) --report $(ECO_MAPPING) 2>&1 | grep -v "^\["; exit $${PIPESTATUS[0]}

check-spare-map-selftest:
	@OPENROAD_PYTHON="$(OPENROAD_PYTHON)" bash scripts/check_spare_map_selftest.sh $(FLOW_BUILD)/6_final.odb \
	  $(ECO_DIR)/checks/selftest/spare_map

# the drawn layers that the ECO changed, each a mask, and a picture of the spares and wires that it used
.PHONY: eco-masks eco-picture

eco-masks: $(ECO_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.gds
	@$(PYTHON) scripts/mask_layers.py $(FLOW_BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp | tee $(ECO_BUILD)/reports/eco_masks.txt

eco-picture: $(ECO_BUILD)/6_final.odb
	@mkdir -p $(ECO_DIR)/checks
	@FLOW_BUILD=$(ECO_DIR)/checks PICTURE_DB=$(ECO_BUILD)/6_final.odb PICTURE=$(ECO_DIR)/checks/die.png $(OPENROAD) \
	  flow/spare_picture.tcl > $(ECO_DIR)/checks/eco_picture.log 2>&1 || { tail -5 $(ECO_DIR)/checks/eco_picture.log; exit 1; }
	@$(PYTHON) scripts/eco_picture.py $(ECO_DIR)/checks/die.png $(ECO_BUILD)/6_final.def $(ECO_BUILD)/eco_changed_nets.txt \
	  $(ECO_BUILD)/eco_rerouted.txt $(ECO_DIR)/checks/eco.png --zoom $(ECO_DIR)/checks/eco_zoom.png
