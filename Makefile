# mayenne-crf build

SHELL := /bin/bash
.DEFAULT_GOAL := all
CONFIG := signoff/mayenne_crf.toml
BUILD := build
THREADS ?= 8

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

include tools/tools.mk
include flow/flow.mk

# The flow names the synthesized netlist by its full path
$(abspath $(BUILD)/synth/$(TOP).v): $(BUILD)/synth/$(TOP).v

.PHONY: all check bench early signoff ir-map ci clean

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

# the full-load IR map of VDD in the README, from the whole run's voltages
ir-map:
	python3 scripts/ir_map.py $(BUILD)/signoff/mayenne_crf/ir/VDD.voltage.csv $(BUILD)/ir_map_vdd.png \
	  --supply 1.2 --net VDD --bin 10
	convert $(BUILD)/ir_map_vdd.png -resize 480x doc/images/ir_map_vdd.png

# the checks that run on every landing
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
