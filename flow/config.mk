# mayenne_crf flow settings

ifndef PROJECT_DIR
PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
export PROJECT_DIR
export FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = mayenne_crf
export DESIGN_NICKNAME = mayenne_crf
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/mayenne_crf.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# Leave scan_en and test_mode free, so that shift paths get hold repair
export TEST_CONTROLS_FREE = 1

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_512x16_c2_bm_bist \
               RM_IHPSG13_2P_512x32_c2_bm_bist \
               RM_IHPSG13_2P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Liberty and wires at sign-off's corners
# Sign-off reads the platform's cell Liberty, so the flow names the same
# files. Repair then works on the delays that sign-off measures, with the
# wire capacitance at max RC for slow and min RC for fast, and the cuts'
# resistance of the technology LEF.
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Outline
# The north-east quarter of the bounding box belongs to the link
# serializer, so the block is an L. Every figure below is in microns.
export BLOCK_WIDTH = 3048
export BLOCK_HEIGHT = 2880.36
export NOTCH_WIDTH = 1524
export NOTCH_HEIGHT = 1440.18
export BLOCK_MARGIN = 10
export TARGET_UTILIZATION = 53

outline = $(shell awk -v w=$(BLOCK_WIDTH) -v h=$(BLOCK_HEIGHT) -v nw=$(NOTCH_WIDTH) \
  -v nh=$(NOTCH_HEIGHT) -v m=$(1) 'BEGIN { \
  printf "%g %g %g %g %g %g %g %g %g %g %g %g", \
  m, m, w-m, m, w-m, h-nh-m, w-nw-m, h-nh-m, w-nw-m, h-m, m, h-m }')
export DIE_AREA = $(call outline,0)
export CORE_AREA = $(call outline,$(BLOCK_MARGIN))

# Floorplan
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl
export SUPPLY_TAPS_FILE = $(RESULTS_DIR)/supply_taps.toml

# Macro channels
# The halo is kept free of cells on every side of each SRAM. The channels
# between facing pin edges also hold the logic that those pins serve.
# The accumulators' nets run north past the accumulator and queue macros,
# which overflowed global routing in 40 um gaps and along the west edge, so
# the south-west column stands off the west edge and its gaps are wider.
export MACRO_GAP = 60
export WEST_CHANNEL = 30
export QUEUE_GAP = 80
export LABELER_CHANNEL = 200
export MERGE_CHANNEL = 180
export EAST_COLUMN = 80

# Routing layers
# TopMetal2 belongs to the chip grid.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Repair keeps 10% below each pin's capacitance limit, because wires
# extracted after routing came out above the estimate: one driver reached 318
# fF against 300 at the slow corner.
export CAP_MARGIN = 10

# Placement
# Timing-driven placement took sign-off's setup slack on the base layout
# from +0.171 to +0.655 ns, with global routing still free of overflow.
# Routability-driven placement stays off, because global routing ends
# without overflow without it. It was not tried on this block.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# At 0.62 the labeler's logic packed against the notch's inner corner and
# global routing overflowed there; 0.56 spreads it into the free core.
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS = 8
export SCAN_FABRIC_CHAIN = 7
export SCAN_FABRIC_CLOCK = hclk

# Spare cells
# Sixty clusters of 14 gates and flops give about 1% of the logic cells,
# placed after the scan chains are stitched.
export SPARE_CLUSTERS = 60

# Clock tree
# The fanout limit of 8 binds the tree too. CTS_ARGS replaces every other
# tree setting, so the cluster size is given there.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export TREE_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# Routing
# The antenna repair after global routing runs in its hook, with a margin
# on the ratios, in place of the stock one.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# Fill
# Decap cells break rule M1.b, so only fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Final report at both corners of the routed design's own extraction
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
