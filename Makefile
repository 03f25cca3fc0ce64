# mayenne-crf build

SHELL := /bin/bash
.DEFAULT_GOAL := all
CONFIG := signoff/mayenne_crf.toml
BUILD := build
THREADS ?= 8

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

include tools/tools.mk
include flow/flow.mk
include flow/metal_eco.mk
include flow/fill.mk
include flow/fill_analysis.mk

# The flow names the synthesized netlist by its full path
# The empty recipe makes make read that path's date again after synthesis.
# Without it the flow kept the netlist of the previous synthesis after an
# RTL change in a build folder that held one.
$(abspath $(BUILD)/synth/$(TOP).v): $(BUILD)/synth/$(TOP).v ; @:

.PHONY: all check bench early signoff drc-extra ir-map ci clean

all: place

# sign-off checks on the sources alone
bench:
	signoff run $(CONFIG) --only lock,design,bench

# constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF)

# every check on the routed design, and the project's own scripts
signoff: $(FINAL_DEF)
	FLOW_RESULTS=$(FLOW_RESULTS) bash scripts/signoff.sh

# DRC with the kit's extra rules too, on the layout that sign-off judged
# The extra rules run on one core for over an hour on this die, so the
# whole run leaves them out, and this target runs them on their own. The
# density rules have run in the whole run already.
DRC_EXTRA_DIR := $(BUILD)/drc_extra
drc-extra:
	mkdir -p $(DRC_EXTRA_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/; s/^density = true$$/density = false/' $(CONFIG) > $(DRC_EXTRA_DIR)/mayenne_crf.toml
	grep -qx "extra_rules = true" $(DRC_EXTRA_DIR)/mayenne_crf.toml
	results=$(FLOW_RESULTS); \
	if test -s $$(dirname $$results)/eco/6_final.def; then results=$$(dirname $$results)/eco; fi; \
	if test -s $$(dirname $$results)/fill/6_final.def; then results=$$(dirname $$results)/fill; fi; \
	signoff run $(DRC_EXTRA_DIR)/mayenne_crf.toml -D flow=$$results --only drc --out $(DRC_EXTRA_DIR)/run \
	  > $(DRC_EXTRA_DIR)/drc.log 2>&1; \
	tail -n 5 $(DRC_EXTRA_DIR)/drc.log
	grep -q "^PASS  drc" $(DRC_EXTRA_DIR)/drc.log

# the full-load IR map of VDD in the README, from the whole run's voltages
ir-map:
	python3 scripts/ir_map.py $(BUILD)/signoff/mayenne_crf/ir/VDD.voltage.csv $(BUILD)/ir_map_vdd.png \
	  --supply 1.2 --net VDD --bin 10
	convert $(BUILD)/ir_map_vdd.png -resize 480x doc/images/ir_map_vdd.png

# No asynchronous reset behind the weight macros' inputs, on the synthesized
# netlist unless NETLIST names another. It stands in for the reset-domain
# paths that sign-off's crossing check does not judge.
WEIGHT_RESET_NETLIST = $(if $(filter-out file,$(origin NETLIST)),$(NETLIST),$(BUILD)/synth/$(TOP).v)
WEIGHT_RESET_DIR := $(BUILD)/weight_reset
WEIGHT_RESET_LEFS := $(LIB_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(LIB_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(SRAMS),$(LIB_REF)/sg13g2_sram/lef/$(sram).lef)

.PHONY: weight-reset-check
weight-reset-check:
	@mkdir -p $(WEIGHT_RESET_DIR)
	@echo "weight-reset-check: $(WEIGHT_RESET_NETLIST)"
	@{ NETLIST=$(WEIGHT_RESET_NETLIST) LEF_FILES="$(WEIGHT_RESET_LEFS)" LIBERTY_FILES="$(CELL_LIB) $(SRAM_LIBS)" \
	  timeout 900 openroad -no_init -no_splash -threads 1 -exit scripts/weight_reset_check.tcl 2>&1; \
	  echo $$? > $(WEIGHT_RESET_DIR)/rc; } | grep -v "^\[INFO ODB-0227\]" | tee $(WEIGHT_RESET_DIR)/weight_reset_check.log
	@test "$$(cat $(WEIGHT_RESET_DIR)/rc)" = 0 \
	  && tail -n 1 $(WEIGHT_RESET_DIR)/weight_reset_check.log | grep -qx "WEIGHT RESET CHECK PASS" \
	  || { tail -n 1 $(WEIGHT_RESET_DIR)/weight_reset_check.log | grep -qx "WEIGHT RESET CHECK FAIL" \
	  || echo "WEIGHT RESET CHECK FAIL"; exit 1; }

# the checks that run on every landing
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
