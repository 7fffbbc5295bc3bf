# release 1.1: interface revision 2 as an ECO on the 1.0 database. the patches in eco/ apply to a copy of the
# sources, and eco/eco_netlist.py and eco/eco_change.tcl carry the change into a copy of the 1.0 layout
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH := $(ECO_DIR)/synth
ECO_BUILD := $(ECO_DIR)/flow
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/cozad_ntt_eco.toml
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
ECO_SOURCES = $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/unit/*)) design.json

.PHONY: eco-src eco-synth eco-bench eco-bench-ci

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

eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco-bench

eco-bench-ci: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/eco-bench-ci
