# Place and route rules

FLOW_PROJECT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mayenne_crf/base
FLOW_NETLIST ?= $(FLOW_PROJECT)/build/synth/mayenne_crf.v
FLOW_SDC ?= $(FLOW_PROJECT)/constraints/func.sdc
FLOW_SETTINGS = $(FLOW_PROJECT)/flow/config.mk $(wildcard $(FLOW_PROJECT)/flow/*.tcl)
FLOW_CORES ?= 8
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

FLOW_TOOL_CHECK = @test -n "$(PNR_EXE)" || { echo "flow: PNR_EXE names no place-and-route binary (tools/tools.mk)"; exit 1; }

FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
  SDC_FILE=$(FLOW_SDC) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place place-database layout-picture check-floorplan clean-flow

# Take the netlist and constraints in
# A new netlist, SDC or flow setting restarts the flow from the floorplan,
# because the stock rules do not follow the hooks.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_SETTINGS)
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/1_synth.odb
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/1_synth.odb
	cp $< $@

floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_TOOL_CHECK)
	$(FLOW_MAKE) floorplan

place-database: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_TOOL_CHECK)
	$(FLOW_MAKE) place

place: $(PLACED_DEF)

# Write the placed layout as DEF for sign-off and the picture
# The stitched netlist beside it serves the equivalence check.
$(PLACED_DEF): place-database
	DESIGN_ODB=$(FLOW_RESULTS)/3_place.odb DESIGN_DEF=$@ DESIGN_NETLIST=$(@:.def=.v) \
	  $(PNR_EXE) -no_init -exit $(FLOW_PROJECT)/flow/write_def.tcl

layout-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$(FLOW_WORK)/mayenne_crf_placed.png \
	  openroad -no_init -exit $(FLOW_PROJECT)/scripts/layout_picture.tcl

check-floorplan: $(PLACED_DEF)
	python3 $(FLOW_PROJECT)/scripts/check_floorplan.py $< $(FLOW_PROJECT)/flow/config.mk

clean-flow:
	rm -rf $(FLOW_WORK)
