# Place and route rules

FLOW_PROJECT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mayenne_crf/base
FLOW_NETLIST ?= $(FLOW_PROJECT)/build/synth/mayenne_crf.v
FLOW_SDC ?= $(FLOW_PROJECT)/constraints/func.sdc
STAGE_HOOKS = $(wildcard $(FLOW_PROJECT)/flow/cts*.tcl $(FLOW_PROJECT)/flow/route*.tcl)
# The ECO and fill sessions work on the routed database and are no settings
# of the flow.
ECO_SCRIPTS = $(FLOW_PROJECT)/flow/eco.tcl $(FLOW_PROJECT)/flow/metal_eco.tcl $(FLOW_PROJECT)/flow/fill.tcl
FLOW_SETTINGS = $(FLOW_PROJECT)/flow/config.mk $(filter-out $(STAGE_HOOKS) $(ECO_SCRIPTS),$(wildcard $(FLOW_PROJECT)/flow/*.tcl))
FLOW_CORES ?= 8
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

include $(FLOW_PROJECT)/scripts/stamps.mk

FLOW_TOOL_CHECK = @test -n "$(PNR_EXE)" || { echo "flow: PNR_EXE names no place-and-route binary (tools/tools.mk)"; exit 1; }

# The stock rules redo a stage when one of its scripts is newer, so they
# read a copy of the flow scripts that is rewritten only where the content
# changed.
FLOW_HOOKS = $(FLOW_WORK)/hooks
stage_hooks = mkdir -p $(FLOW_HOOKS); for file in $(FLOW_PROJECT)/flow/*.tcl; do \
  cmp -s $$file $(FLOW_HOOKS)/$$(basename $$file) || cp $$file $(FLOW_HOOKS)/; done

FLOW_MAKE = { $(stage_hooks); } && $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
  FLOW_DIR=$(FLOW_HOOKS) \
  WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
  SDC_FILE=$(FLOW_SDC) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place place-global place-database layout-picture doc-picture check-floorplan clean-flow

# Take the netlist and constraints in
# A new netlist, SDC or flow setting restarts the flow from the floorplan,
# because the stock rules do not follow the hooks.
FLOW_STAMPS = $(FLOW_WORK)/stamps
$(eval $(call content_stamp,$(FLOW_STAMPS)/settings,$(FLOW_SETTINGS)))
$(eval $(call content_stamp,$(FLOW_STAMPS)/sdc,$(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)))

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_STAMPS)/settings.sha256
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/1_synth.odb
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_STAMPS)/sdc.sha256
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/1_synth.odb
	cp $(FLOW_SDC) $@

floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_TOOL_CHECK)
	$(FLOW_MAKE) floorplan

place-database: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_TOOL_CHECK)
	$(FLOW_MAKE) place

place: $(PLACED_DEF)

# Global placement alone, for CI: the netlist after scan stitching and the
# placed cells, without the repair and legalization that follow
GLOBAL_DEF = $(FLOW_RESULTS)/3_3_place_gp.def

place-global: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_TOOL_CHECK)
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_3_place_gp.odb
	DESIGN_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb DESIGN_DEF=$(GLOBAL_DEF) DESIGN_NETLIST=$(GLOBAL_DEF:.def=.v) \
	  $(PNR_EXE) -no_init -exit $(FLOW_PROJECT)/flow/write_def.tcl

# Write the placed layout as DEF for sign-off and the picture
# The stitched netlist beside it serves the equivalence check.
$(PLACED_DEF): place-database
	DESIGN_ODB=$(FLOW_RESULTS)/3_place.odb DESIGN_DEF=$@ DESIGN_NETLIST=$(@:.def=.v) \
	  $(PNR_EXE) -no_init -exit $(FLOW_PROJECT)/flow/write_def.tcl

layout-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$(FLOW_WORK)/mayenne_crf_placed.png \
	  openroad -no_init -exit $(FLOW_PROJECT)/scripts/layout_picture.tcl

# The small picture in the README, scaled from the routed one, because the
# cells are not drawn at so coarse a resolution
doc-picture: final-picture
	mkdir -p $(FLOW_PROJECT)/doc/images
	convert $(FINAL_PICTURE) -resize 480x $(FLOW_PROJECT)/doc/images/layout_routed.png

check-floorplan: $(PLACED_DEF)
	python3 $(FLOW_PROJECT)/scripts/check_floorplan.py $< $(FLOW_PROJECT)/flow/config.mk

clean-flow:
	rm -rf $(FLOW_WORK)

# Timing of each mode on the placed design, estimated wires, setup at the
# slow corner and hold at the fast one
MODES := func shift mbist

.PHONY: mode-timing
mode-timing: $(PLACED_DEF)
	$(FLOW_TOOL_CHECK)
	mkdir -p $(FLOW_WORK)/timing
	for mode in $(MODES); do \
	  DESIGN_ODB=$(FLOW_RESULTS)/3_place.odb SLOW_LIBS="$(call corner_libs,slow_1p08V_125C)" \
	  FAST_LIBS="$(call corner_libs,fast_1p32V_m40C)" LAYER_RC=$(FLOW_PROJECT)/flow/layer_rc.tcl \
	  MODE=$$mode MODE_SDC=$(FLOW_PROJECT)/constraints/$$mode.sdc REPORT_DIR=$(FLOW_WORK)/timing \
	  $(PNR_EXE) -no_init -exit $(FLOW_PROJECT)/scripts/mode_timing.tcl 2>&1 | tee $(FLOW_WORK)/timing/$$mode.log | grep -A1 "mode_timing:" \
	  || exit 1; \
	done

# Clock tree, routing and final stages
# A hook of these stages is left out of the settings above, so that a change
# to it reruns the flow from its own stage and not from the floorplan.
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
FINAL_PICTURE = $(FLOW_WORK)/mayenne_crf_routed.png

# Remove the first database of a stage when the content of a hook changed
# The hooks' checksums are kept beside the database, so a newer date alone
# reruns nothing. A database without them is taken as out of date.
restart_stage = sums="$$(sha256sum $(2) /dev/null)"; \
  if [ -f $(1) ] && [ "$$sums" != "$$(cat $(1).hooks 2>/dev/null)" ]; then \
  echo "flow: hooks changed, rerunning from $(notdir $(1))"; rm -f $(1); fi; \
  mkdir -p $(dir $(1)); echo "$$sums" > $(1).hooks

.PHONY: cts global-route route final final-picture

cts: place-database
	@$(call restart_stage,$(FLOW_RESULTS)/4_1_cts.odb,$(wildcard $(FLOW_PROJECT)/flow/cts*.tcl))
	$(FLOW_MAKE) cts

global-route: cts
	@$(call restart_stage,$(FLOW_RESULTS)/5_1_grt.odb,$(wildcard $(FLOW_PROJECT)/flow/route*.tcl))
	$(FLOW_MAKE) grt

route: global-route
	$(FLOW_MAKE) route

# The final stage writes the DEF and netlist from the routed database and
# merges the GDS with the SRAM layouts
final: route
	$(FLOW_MAKE) finish
	@test -s $(FINAL_DEF) && test -s $(FINAL_GDS) && test -s $(FINAL_NETLIST) \
	  || { echo "flow: the final stage left no DEF, GDS or netlist"; exit 1; }

$(FINAL_DEF) $(FINAL_GDS): final

final-picture: final
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) LAYOUT_PNG=$(FINAL_PICTURE) \
	  openroad -no_init -exit $(FLOW_PROJECT)/scripts/layout_picture.tcl

# Timing scripts on the routed design
# They read sign-off's extraction of the final layout, so they follow a
# whole sign-off run, and the platform's cell Liberty, which sign-off and
# the clock tree use.
SRAM_MASTERS_ALL = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_REF = $(FLOW_HOME)/platforms/ihp-sg13g2
SIGNOFF_SPEF_DIR ?= $(FLOW_PROJECT)/build/signoff/mayenne_crf/parasitics
ROUTED_TIMING = LEF_FILES="$(PLATFORM_REF)/lef/sg13g2_tech.lef $(PLATFORM_REF)/lef/sg13g2_stdcell.lef \
    $(foreach m,$(SRAM_MASTERS_ALL),$(SRAM_REF)/lef/$(m).lef)" \
  SLOW_LIBS="$(PLATFORM_REF)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach m,$(SRAM_MASTERS_ALL),$(SRAM_REF)/lib/$(m)_slow_1p08V_125C.lib)" \
  FAST_LIBS="$(PLATFORM_REF)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach m,$(SRAM_MASTERS_ALL),$(SRAM_REF)/lib/$(m)_fast_1p32V_m55C.lib)" \
  DESIGN_DEF=$(FINAL_DEF) SLOW_SPEF=$(SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef \
  FAST_SPEF=$(SIGNOFF_SPEF_DIR)/fast_1p32V_m40C.spef MODE_SDC=$(FLOW_PROJECT)/constraints/func.sdc

.PHONY: fill-sensitivity clock-skew

# Estimate of every path with the wires that the chip's fill will give
fill-sensitivity:
	$(ROUTED_TIMING) REPORT_DIR=$(FLOW_WORK)/fill \
	  openroad -no_init -no_splash -threads 1 -exit $(FLOW_PROJECT)/scripts/fill_sensitivity.tcl

# Insertion delay and skew at every register and SRAM clock pin
clock-skew:
	$(ROUTED_TIMING) REPORT_DIR=$(FLOW_WORK)/clock_skew \
	  openroad -no_init -no_splash -threads 1 -exit $(FLOW_PROJECT)/scripts/clock_skew.tcl

# Hand-off views
# They are written from the routed database and sign-off's extraction of it,
# so they follow a whole sign-off run. Each corner's timing model comes from
# a session of its own, because with several corners loaded the fast model
# takes the slow corner's clock-to-output. The models are written from a copy
# of the constraints without set_driving_cell, which the writer would count
# into every arc.
HANDOFF_DIR ?= $(FLOW_PROJECT)/build/handoff
HANDOFF_WORK ?= $(FLOW_WORK)/handoff
HANDOFF_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_THREADS ?= 4
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
HANDOFF_VIEWS = mayenne_crf.gds mayenne_crf.lef mayenne_crf.v mayenne_crf.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),mayenne_crf_$(corner).spef mayenne_crf_$(corner).lib)
HANDOFF_REPORTS = model_timing.txt timing power ir index.txt excerpt.txt release.sha256

# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
corner_libs = $(PLATFORM_REF)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach m,$(SRAM_MASTERS_ALL),$(SRAM_REF)/lib/$(m)_$(subst m40C,m55C,$(1)).lib)

handoff_session = DESIGN_ODB=$(FINAL_ODB) CORNER=$(1) CORNER_LIBS="$(call corner_libs,$(1))" \
  CORNER_SPEF=$(SIGNOFF_SPEF_DIR)/$(1).spef TEST_CONTROLS_FREE=0 \
  $(PNR_EXE) -no_init -threads 2 -exit $(FLOW_PROJECT)/scripts/handoff.tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
  || { tail -5 $(HANDOFF_WORK)/$(2).log; echo "handoff: $(2) failed, see $(HANDOFF_WORK)/$(2).log"; exit 1; }; \
  grep "^handoff:" $(HANDOFF_WORK)/$(2).log

# Abstract
# The block owns Metal1 to TopMetal1, and TopMetal2 belongs to the chip's
# grid. The writer's obstructions are replaced by the die outline on these
# layers, less a window at each pin, and the outline itself goes on the
# overlap layer, so that the notch stays free for the chip.
ABSTRACT ?= $(HANDOFF_DIR)/mayenne_crf.lef
ABSTRACT_BOTTOM = Metal1
ABSTRACT_TOP = TopMetal1
TECH_LEF = $(PLATFORM_REF)/lef/sg13g2_tech.lef

# The ECO variant keeps the grid of the base layout, whose results folder
# holds the taps.
SUPPLY_TAPS = $(firstword $(wildcard $(FLOW_RESULTS)/supply_taps.toml \
  $(FLOW_WORK)/results/ihp-sg13g2/mayenne_crf/base/supply_taps.toml) $(FLOW_RESULTS)/supply_taps.toml)

define write_abstract
	@mkdir -p $(HANDOFF_WORK)/abstract $(dir $(1))
	@echo "handoff: writing the abstract of $(FINAL_ODB)"
	@DESIGN_ODB=$(FINAL_ODB) WRITTEN_LEF=$(HANDOFF_WORK)/abstract/written.lef \
	  $(PNR_EXE) -no_init -threads 2 -exit $(FLOW_PROJECT)/scripts/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract/write.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/abstract/write.log; echo "handoff: the abstract was not written, see $(HANDOFF_WORK)/abstract/write.log"; exit 1; }
	@rm -f $(1)
	@tclsh $(FLOW_PROJECT)/scripts/handoff_outline.tcl $(HANDOFF_WORK)/abstract/written.lef $(FINAL_DEF) $(TECH_LEF) \
	  $(ABSTRACT_BOTTOM) $(ABSTRACT_TOP) $(1)
endef

# Read the abstract back and hold it to the layout: its size, the empty
# notch and TopMetal2, the outline and obstructions, and every pin. The
# GDS, fill included, must then leave the notch and TopMetal2 empty, with
# the pins of the routed layout.
KEEPOUT_REFERENCE ?= $(FLOW_WORK)/results/ihp-sg13g2/mayenne_crf/base/6_final.def
define check_abstract
	@mkdir -p $(HANDOFF_WORK)/abstract
	@echo "abstract-check: $(1) against $(FINAL_DEF) and $(SUPPLY_TAPS)"
	@TECH_LEF=$(TECH_LEF) ABSTRACT_LEF=$(1) LAYOUT_DEF=$(FINAL_DEF) SUPPLY_TAPS=$(SUPPLY_TAPS) \
	  BOTTOM_LAYER=$(ABSTRACT_BOTTOM) TOP_LAYER=$(ABSTRACT_TOP) \
	  openroad -no_init -no_splash -threads 1 -exit $(FLOW_PROJECT)/scripts/handoff_abstract_check.tcl \
	  > $(HANDOFF_WORK)/abstract/check.log 2>&1; status=$$?; \
	  grep "^abstract-check:\|^ABSTRACT CHECK" $(HANDOFF_WORK)/abstract/check.log; \
	  test $$status = 0 && grep -q "^ABSTRACT CHECK PASS" $(HANDOFF_WORK)/abstract/check.log \
	  || { tail -3 $(HANDOFF_WORK)/abstract/check.log | grep -v "^abstract-check:\|^ABSTRACT CHECK"; \
	  grep -q "^ABSTRACT CHECK FAIL" $(HANDOFF_WORK)/abstract/check.log || echo "ABSTRACT CHECK FAIL"; exit 1; }
	@echo "abstract-check: $(FINAL_GDS) against the notch, TopMetal2 and the pins of $(KEEPOUT_REFERENCE)"
	@$(PYTHON_EXE) $(FLOW_PROJECT)/scripts/layout_keepout_check.py $(FINAL_GDS) $(FINAL_DEF) --reference $(KEEPOUT_REFERENCE) \
	  > $(HANDOFF_WORK)/abstract/keepout.log 2>&1; status=$$?; cat $(HANDOFF_WORK)/abstract/keepout.log; \
	  test $$status = 0 && grep -q "^KEEPOUT CHECK PASS" $(HANDOFF_WORK)/abstract/keepout.log \
	  || { echo "ABSTRACT CHECK FAIL"; exit 1; }
endef

.PHONY: abstract abstract-check
abstract:
	$(FLOW_TOOL_CHECK)
	$(call write_abstract,$(ABSTRACT))

# The check writes the abstract first where there is none.
$(ABSTRACT):
	$(FLOW_TOOL_CHECK)
	$(call write_abstract,$@)

abstract-check: | $(ABSTRACT)
	$(call check_abstract,$(ABSTRACT))

# Timing models against the flat block
# One input and one output of each interface are timed on each corner's
# model and on the routed netlist with sign-off's extraction, each in a
# session of its own, with the hand-off constraints.
MODEL_INPUTS = hit_valid roi_valid m_axis_tready ahb_hsel
MODEL_OUTPUTS = hit_ready roi_ready m_axis_tvalid ahb_hreadyout
port_session = VIEW=$(1) CORNER=$(2) HANDOFF_SDC=$(HANDOFF_DIR)/mayenne_crf.sdc INPUTS="$(MODEL_INPUTS)" \
  OUTPUTS="$(MODEL_OUTPUTS)" WORK_DIR=$(HANDOFF_WORK)/models RESULT=$(HANDOFF_WORK)/models/$(1)_$(2).tsv \
  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(FLOW_PROJECT)/scripts/handoff_ports.tcl \
  > $(HANDOFF_WORK)/models/$(1)_$(2).log 2>&1 \
  || { grep "^handoff_ports:" $(HANDOFF_WORK)/models/$(1)_$(2).log | tail -3; \
  echo "handoff: the $(1) session at $(2) failed, see $(HANDOFF_WORK)/models/$(1)_$(2).log"; exit 1; }

# Reports of the last whole sign-off run. A hand-off without one, such as
# that of a metal-only ECO, sets SIGNOFF_RUNS empty and has no reports.
SIGNOFF_RUNS ?= $(FLOW_PROJECT)/build/signoff
SUMMARY_CORNERS = slow_1p08V_125C fast_1p32V_m40C

# Checksums of the layout that is handed off, in the hand-off folder and in
# the record that the release commits and the metal-only ECO checks
RELEASE_SUMS ?= $(FLOW_PROJECT)/signoff/release.sha256
RELEASE_FILES = $(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_ODB:.odb=.sdc)

.PHONY: release-sums
release-sums:
	python3 $(FLOW_PROJECT)/scripts/release_sums.py write --title "release layout" $(RELEASE_SUMS) $(RELEASE_FILES)

.PHONY: handoff
handoff:
	$(FLOW_TOOL_CHECK)
	@for file in $(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty, run make final"; exit 1; }; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  test -s $(SIGNOFF_SPEF_DIR)/$$corner.spef \
	    || { echo "handoff: sign-off left no extraction $(SIGNOFF_SPEF_DIR)/$$corner.spef, run make signoff"; exit 1; }; \
	done
	@rm -rf $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS) $(HANDOFF_REPORTS))
	@rm -rf $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/constraints $(HANDOFF_WORK)/models

	@echo "handoff: copying the GDS, netlist and extraction into $(HANDOFF_DIR)"
	cp $(FINAL_GDS) $(HANDOFF_DIR)/mayenne_crf.gds
	cp $(FINAL_NETLIST) $(HANDOFF_DIR)/mayenne_crf.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_SPEF_DIR)/$$corner.spef $(HANDOFF_DIR)/mayenne_crf_$$corner.spef || exit 1; \
	done

	$(call write_abstract,$(HANDOFF_DIR)/mayenne_crf.lef)
	$(call check_abstract,$(HANDOFF_DIR)/mayenne_crf.lef)

	@echo "handoff: functional constraints at slow_1p08V_125C"
	@SESSION_SDC=$(HANDOFF_DIR)/mayenne_crf.sdc MODE_SDC=$(FLOW_PROJECT)/constraints/func.sdc \
	  $(call handoff_session,slow_1p08V_125C,constraints)

	cp $(FLOW_PROJECT)/constraints/*.sdc $(FLOW_PROJECT)/constraints/*.tcl $(HANDOFF_WORK)/constraints/
	sed -i '/^[[:space:]]*set_driving_cell/d' $(HANDOFF_WORK)/constraints/*
	@$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "handoff: timing model at $(corner)"; \
	  CONSTRAINTS_DIR=$(HANDOFF_WORK)/constraints MODE_SDC=$(HANDOFF_WORK)/constraints/func.sdc \
	  SESSION_SDC=$(HANDOFF_WORK)/model_$(corner).sdc TIMING_MODEL=$(HANDOFF_DIR)/mayenne_crf_$(corner).lib \
	  $(call handoff_session,$(corner),model_$(corner));)

	@echo "handoff: reading the abstract and the models back"
	@TECH_LEF=$(TECH_LEF) ABSTRACT_LEF=$(HANDOFF_DIR)/mayenne_crf.lef \
	  TIMING_MODELS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mayenne_crf_$(corner).lib)" \
	  DESIGN_PINS=$$(grep -m1 -o '^PINS [0-9]*' $(FINAL_DEF) | cut -d' ' -f2) \
	  openroad -no_init -no_splash -threads 1 -exit $(FLOW_PROJECT)/scripts/handoff_check.tcl \
	  > $(HANDOFF_WORK)/check.log 2>&1; status=$$?; grep "^handoff_check:" $(HANDOFF_WORK)/check.log; \
	  test $$status = 0 && grep -q "^handoff_check: PASS" $(HANDOFF_WORK)/check.log \
	  || { echo "handoff: the views do not read back, see $(HANDOFF_WORK)/check.log"; exit 1; }

	@$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "handoff: port paths at $(corner), model and flat"; \
	  MODEL=$(HANDOFF_DIR)/mayenne_crf_$(corner).lib LIBERTY="$(PLATFORM_REF)/lib/sg13g2_stdcell_$(corner).lib" \
	  $(call port_session,model,$(corner)); \
	  NETLIST=$(FINAL_NETLIST) SPEF=$(SIGNOFF_SPEF_DIR)/$(corner).spef LIBERTY="$(call corner_libs,$(corner))" \
	  $(call port_session,flat,$(corner));)
	@python3 $(FLOW_PROJECT)/scripts/handoff_model_table.py $(HANDOFF_WORK)/models $(HANDOFF_DIR)/model_timing.txt \
	  --corners $(HANDOFF_CORNERS)

	@if [ -n "$(SIGNOFF_RUNS)" ]; then \
	  echo "handoff: gathering the reports of $(SIGNOFF_RUNS)"; \
	  python3 $(FLOW_PROJECT)/scripts/handoff_reports.py --signoff $(SIGNOFF_RUNS)/mayenne_crf \
	  --idle $(SIGNOFF_RUNS)/power_idle --partial $(SIGNOFF_RUNS)/power_partial --layout $(FINAL_DEF) \
	  --config $(FLOW_PROJECT)/signoff/mayenne_crf.toml --corners $(SUMMARY_CORNERS) \
	  --models $(HANDOFF_DIR)/model_timing.txt --output $(HANDOFF_DIR) --project $(FLOW_PROJECT) \
	  --sram-access $(SIGNOFF_RUNS)/sram_access_mayenne_crf.txt $(SIGNOFF_RUNS)/sram_access_power_idle.txt \
	  $(SIGNOFF_RUNS)/sram_access_power_partial.txt \
	  --fill $(FILL_DIR)/timing $(FILL_DIR)/power_idle $(FILL_DIR)/power_partial || exit 1; \
	else echo "handoff: no whole sign-off run named, so no reports and no index"; fi

	@echo "handoff: checksums of the layout"
	@python3 $(FLOW_PROJECT)/scripts/release_sums.py write --title "release layout" $(HANDOFF_DIR)/release.sha256 $(RELEASE_FILES)
	cmp -s $(HANDOFF_DIR)/release.sha256 $(RELEASE_SUMS) || cp $(HANDOFF_DIR)/release.sha256 $(RELEASE_SUMS)

	@printf "%-40s %14s\n" view bytes
	@missing=0; for view in $(HANDOFF_VIEWS) model_timing.txt release.sha256 $(if $(SIGNOFF_RUNS),index.txt excerpt.txt); do \
	  if [ -s $(HANDOFF_DIR)/$$view ]; then size=$$(stat -c %s $(HANDOFF_DIR)/$$view); else size=missing; missing=1; fi; \
	  printf "%-40s %14s\n" $$view $$size; \
	done; \
	test $$missing = 0 || { echo "handoff: FAIL, a view is missing or empty"; exit 1; }
	@echo "handoff: PASS, views and reports in $(HANDOFF_DIR)"

# Timing ECO on the routed database
# It reads sign-off's extraction of the final layout, so it follows a whole
# sign-off run. The mended layout is a flow variant of its own, which the
# stock final stages write out as DEF, netlist and GDS. An endpoint is
# mended when its slack is under the margin. When none is, nothing is
# written, and an earlier ECO is removed so that sign-off never judges it
# in place of this database.
ECO_SOURCE ?= $(FINAL_ODB)
ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mayenne_crf/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mayenne_crf/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/mayenne_crf/$(ECO_VARIANT)
ECO_SLOW_SPEF ?= $(SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef
ECO_FAST_SPEF ?= $(SIGNOFF_SPEF_DIR)/fast_1p32V_m40C.spef
ECO_MODES ?= $(MODES)
SETUP_MARGIN ?= 0.02
HOLD_MARGIN ?= 0.03
ECO_THREADS ?= $(FLOW_CORES)
flow_setting = $(shell $(FLOW_MAKE) -s print-$(1) | sed -n 's/^$(1): //p')

.PHONY: eco
eco:
	$(FLOW_TOOL_CHECK)
	@for file in $(ECO_SOURCE) $(ECO_SOURCE:.odb=.sdc) $(ECO_SLOW_SPEF) $(ECO_FAST_SPEF); do \
	  test -s $$file || { echo "eco: $$file is missing or empty"; exit 1; }; \
	done
	@if [ -d $(ECO_RESULTS) ]; then echo "eco: removing the earlier ECO in $(ECO_RESULTS)"; \
	  rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS); fi
	@echo "eco: modes $(ECO_MODES), setup margin $(SETUP_MARGIN) ns, hold margin $(HOLD_MARGIN) ns"
	@log=$$(mktemp); start=$$(date +%s); \
	ECO_ODB=$(ECO_SOURCE) ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb REPORT_DIR=$(ECO_REPORTS) \
	  SLOW_LIBS="$(call corner_libs,slow_1p08V_125C)" FAST_LIBS="$(call corner_libs,fast_1p32V_m40C)" \
	  SLOW_SPEF=$(ECO_SLOW_SPEF) FAST_SPEF=$(ECO_FAST_SPEF) CONSTRAINTS_DIR=$(FLOW_PROJECT)/constraints \
	  MODES="$(ECO_MODES)" SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) FLOW_DIR=$(FLOW_PROJECT)/flow \
	  FILL_CELLS="$(call flow_setting,FILL_CELLS)" DONT_USE_CELLS="$(call flow_setting,DONT_USE_CELLS)" \
	  MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	  $(PNR_EXE) -no_init -threads $(ECO_THREADS) -exit $(FLOW_PROJECT)/flow/eco.tcl > $$log 2>&1; status=$$?; \
	  grep "^eco:" $$log; echo "eco: the repair session took $$(( $$(date +%s) - start )) s"; \
	  if [ -s $(ECO_RESULTS)/6_1_fill.odb ]; then mkdir -p $(ECO_LOGS) && mv $$log $(ECO_LOGS)/eco.log; \
	    log=$(ECO_LOGS)/eco.log; echo "eco: log in $$log"; elif [ $$status = 0 ]; then rm -f $$log; fi; \
	  test $$status = 0 || { tail -5 $$log; echo "eco: FAIL, the repair session ended with $$status, see $$log"; exit 1; }
	@test -s $(ECO_RESULTS)/6_1_fill.odb || { echo "eco: done, nothing was written"; exit 0; }; \
	  echo "eco: writing the DEF, netlist and GDS of $(ECO_RESULTS)"; \
	  cp $(ECO_SOURCE:.odb=.sdc) $(ECO_RESULTS)/6_1_fill.sdc && cp $(ECO_SOURCE:.odb=.sdc) $(ECO_RESULTS)/6_final.sdc \
	  && $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds > $(ECO_LOGS)/final.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/final.log; echo "eco: FAIL, the final stages failed, see $(ECO_LOGS)/final.log"; exit 1; }; \
	  for file in 6_final.odb 6_final.def 6_final.v 6_final.gds; do \
	    test -s $(ECO_RESULTS)/$$file || { echo "eco: FAIL, the final stages left no $$file"; exit 1; }; \
	  done; \
	  echo "eco: PASS, judge it with: signoff run signoff/mayenne_crf.toml -D flow=$(ECO_RESULTS)"
