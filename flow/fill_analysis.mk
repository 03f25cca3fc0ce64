# Fill extraction and timing rules

# Layouts and output
# The filled layout is the flow variant of the fill stage, and the unfilled
# one is the layout that the fill stage started from: the timing ECO's when
# it wrote one, else the base layout.
FILL_RESULTS_ROOT = $(FLOW_WORK)/results/ihp-sg13g2/mayenne_crf
FILLED_DEF ?= $(FILL_RESULTS_ROOT)/fill/6_final.def
UNFILLED_DEF ?= $(firstword $(wildcard $(ECO_RESULTS)/6_final.def) $(FLOW_RESULTS)/6_final.def)
FILL_DIR ?= $(FLOW_PROJECT)/build/fill_analysis
FILL_EXTRACTION_DIR = $(FILL_DIR)/extraction
FILL_TIMING_DIR = $(FILL_DIR)/timing
FILL_ANALYSIS_THREADS ?= 2
FILL_JOBS ?= 2

# Extraction
# The stock extraction in OpenROAD, with the PDK's rules. The router's own
# extraction engine gave 2.1% more capacitance than sign-off's on the
# unfilled layout of release 1.3, more than the fill adds, and it can't
# scale its result to a corner, so it is not used here. OpenROAD's gave
# the same total as sign-off's there.
FILL_RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_LEFS = $(PLATFORM_REF)/lef/sg13g2_tech.lef $(PLATFORM_REF)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(SRAM_MASTERS_ALL),$(SRAM_REF)/lef/$(m).lef)
FILL_LAYER_NAMES ?= Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

# Each extraction is a folder of SPEF files: the filled and unfilled
# layouts at every corner, and at typical the filled layout with its fill
# removed and with the fill of one layer alone.
FILL_EXTRACTIONS = filled unfilled removed $(addprefix layer_,$(FILL_LAYER_NAMES))
fill_layout = $(if $(filter unfilled,$(1)),$(UNFILLED_DEF),$(FILLED_DEF))
fill_kept = $(if $(filter layer_%,$(1)),$(patsubst layer_%,%,$(1)),$(if $(filter removed,$(1)),none,all))
fill_corners = $(if $(filter filled unfilled,$(1)),,typ_1p20V_25C)

$(FILL_EXTRACTION_DIR)/%/done:
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "fill-extraction: $* from $(call fill_layout,$*)"
	@LEF_FILES="$(FILL_LEFS)" LAYOUT_DEF=$(call fill_layout,$*) EXTRACTION_RULES=$(FILL_RCX_RULES) SPEF_DIR=$(@D) \
	  FILL_LAYERS="$(call fill_kept,$*)" SPEF_CORNERS="$(call fill_corners,$*)" \
	  openroad -no_init -no_splash -threads $(FILL_ANALYSIS_THREADS) -exit $(FLOW_PROJECT)/scripts/fill_extraction.tcl \
	  > $(@D)/extraction.log 2>&1; status=$$?; \
	  grep "fill_extraction: [0-9]* fill shapes" $(@D)/extraction.log | sed "s/^fill_extraction:/fill-extraction: $*:/"; \
	  test $$status = 0 && grep -q "^fill_extraction: done" $(@D)/extraction.log \
	  || { tail -n 3 $(@D)/extraction.log; echo "fill-extraction: $* failed, see $(@D)/extraction.log"; exit 1; }
	@touch $@

.PHONY: fill-extraction fill-timing

fill-extraction:
	@for file in $(FILLED_DEF) $(UNFILLED_DEF) $(FILL_RCX_RULES) $(FILL_LEFS); do \
	  test -s $$file || { echo "fill-extraction: $$file is missing or empty"; echo "FILL EXTRACTION FAIL"; exit 1; }; \
	done
	@rm -rf $(FILL_EXTRACTION_DIR)
	@echo "fill-extraction: filled $(FILLED_DEF), unfilled $(UNFILLED_DEF)"
	@$(MAKE) --no-print-directory -j $(FILL_JOBS) $(foreach name,$(FILL_EXTRACTIONS),$(FILL_EXTRACTION_DIR)/$(name)/done) \
	  || { echo "FILL EXTRACTION FAIL"; exit 1; }
	@python3 $(FLOW_PROJECT)/scripts/fill_report.py extraction --filled $(FILL_EXTRACTION_DIR)/filled \
	  --unfilled $(FILL_EXTRACTION_DIR)/unfilled --removed $(FILL_EXTRACTION_DIR)/removed \
	  $(foreach layer,$(FILL_LAYER_NAMES),--layer $(layer)=$(FILL_EXTRACTION_DIR)/layer_$(layer)) \
	  --filled-layout $(FILLED_DEF) --unfilled-layout $(UNFILLED_DEF) \
	  --nets $(FILL_EXTRACTION_DIR)/net_capacitance.tsv --out $(FILL_DIR)/fill_extraction.txt

# Timing and power
# Each mode is timed for setup at the slow corner with the estimate, the
# unfilled and the filled parasitics in turn, and for hold at the fast one
# without and with the fill. The estimate scales the unfilled extraction
# as fill-sensitivity does. Power is that of the full-rate workload at
# typical, from the activity of the last sign-off run, in one session for
# each extraction.
FILL_ESTIMATE_CAP ?= 1.10
FILL_ESTIMATE_RES ?= 1.30
FILL_LOSS_MARGIN ?= 0.05
FILL_ACTIVITY ?= $(FLOW_PROJECT)/build/signoff/mayenne_crf/activity/activity.tcl
FILL_SESSIONS = $(foreach mode,$(MODES),$(mode).slow_1p08V_125C $(mode).fast_1p32V_m40C) \
  func.typ_1p20V_25C.unfilled func.typ_1p20V_25C.filled
fill_spef = $(FILL_EXTRACTION_DIR)/$(1)/$(2).spef
fill_mode = $(word 1,$(subst ., ,$(1)))
fill_corner = $(word 2,$(subst ., ,$(1)))
fill_check = $(if $(findstring slow,$(1)),setup,$(if $(findstring fast,$(1)),hold,power))
fill_parasitics = $(if $(word 3,$(subst ., ,$(1))),$(word 3,$(subst ., ,$(1))) \
  $(call fill_spef,$(word 3,$(subst ., ,$(1))),$(call fill_corner,$(1))), \
  $(if $(findstring slow,$(1)),estimate $(FILL_TIMING_DIR)/estimate.spef) \
  unfilled $(call fill_spef,unfilled,$(call fill_corner,$(1))) filled $(call fill_spef,filled,$(call fill_corner,$(1))))

$(FILL_TIMING_DIR)/estimate.spef: $(call fill_spef,unfilled,slow_1p08V_125C)
	@mkdir -p $(@D)
	@python3 $(FLOW_PROJECT)/scripts/scale_spef.py $< $@.part --cap $(FILL_ESTIMATE_CAP) --res $(FILL_ESTIMATE_RES) \
	  | sed "s/^scale_spef:/fill-timing: estimate:/" && mv $@.part $@

$(FILL_TIMING_DIR)/%.tsv: $(FILL_TIMING_DIR)/estimate.spef
	@echo "fill-timing: $(call fill_check,$*) of $(call fill_mode,$*) at $(call fill_corner,$*)"
	@LEF_FILES="$(FILL_LEFS)" LAYOUT_DEF=$(FILLED_DEF) CORNER=$(call fill_corner,$*) \
	  CORNER_LIBS="$(call corner_libs,$(call fill_corner,$*))" MODE=$(call fill_mode,$*) \
	  MODE_SDC=$(FLOW_PROJECT)/constraints/$(call fill_mode,$*).sdc CHECK=$(call fill_check,$*) \
	  PARASITICS="$(call fill_parasitics,$*)" ACTIVITY=$(FILL_ACTIVITY) LOSS_MARGIN=$(FILL_LOSS_MARGIN) RESULT=$@ \
	  openroad -no_init -no_splash -threads $(FILL_ANALYSIS_THREADS) -exit $(FLOW_PROJECT)/scripts/fill_timing.tcl \
	  > $(FILL_TIMING_DIR)/$*.log 2>&1; status=$$?; \
	  grep "^fill_timing: .*\(worst slack\|power \|FAIL\)" $(FILL_TIMING_DIR)/$*.log | sed "s/^fill_timing:/fill-timing:/"; \
	  test $$status = 0 && test -s $@ || { tail -n 3 $(FILL_TIMING_DIR)/$*.log; \
	  echo "fill-timing: $* failed, see $(FILL_TIMING_DIR)/$*.log"; exit 1; }

fill-timing:
	@rm -f $(FILL_DIR)/fill_timing.txt $(FILL_DIR)/fill_loss_paths.txt
	@grep -qx "FILL EXTRACTION PASS" $(FILL_DIR)/fill_extraction.txt 2>/dev/null \
	  && grep -qxF "fill-extraction: filled layout $(FILLED_DEF)" $(FILL_DIR)/fill_extraction.txt \
	  || { echo "fill-timing: no passed extraction of $(FILLED_DEF) in $(FILL_DIR), run make fill-extraction"; \
	  echo "FILL TIMING FAIL"; exit 1; }
	@for file in $(FILLED_DEF) $(FILL_ACTIVITY); do \
	  test -s $$file || { echo "fill-timing: $$file is missing or empty"; echo "FILL TIMING FAIL"; exit 1; }; \
	done
	@rm -rf $(FILL_TIMING_DIR)
	@$(MAKE) --no-print-directory -j $(FILL_JOBS) $(foreach session,$(FILL_SESSIONS),$(FILL_TIMING_DIR)/$(session).tsv) \
	  || { echo "FILL TIMING FAIL"; exit 1; }
	@rm -f $(FILL_TIMING_DIR)/estimate.spef
	@python3 $(FLOW_PROJECT)/scripts/fill_report.py timing --sessions $(FILL_TIMING_DIR) --modes $(MODES) \
	  --nets $(FILL_EXTRACTION_DIR)/net_capacitance.tsv --estimate-cap $(FILL_ESTIMATE_CAP) \
	  --margin $(FILL_LOSS_MARGIN) --loss-paths $(FILL_DIR)/fill_loss_paths.txt --out $(FILL_DIR)/fill_timing.txt

# Power with the fill on the idle and partial-load runs
# The two power sessions of fill-timing run again with the activity of
# each of sign-off's power runs, so that the ratios can be judged with the
# fill as well.
FILL_POWER_SESSIONS = func.typ_1p20V_25C.unfilled func.typ_1p20V_25C.filled

.PHONY: fill-power
fill-power:
	@grep -qx "FILL EXTRACTION PASS" $(FILL_DIR)/fill_extraction.txt 2>/dev/null \
	  || { echo "fill-power: no passed extraction in $(FILL_DIR), run make fill-extraction"; \
	  echo "FILL POWER FAIL"; exit 1; }
	@for run in idle partial; do \
	  activity=$(FLOW_PROJECT)/build/signoff/power_$$run/activity/activity.tcl; \
	  test -s $$activity || { echo "fill-power: $$activity is missing or empty"; echo "FILL POWER FAIL"; exit 1; }; \
	  rm -rf $(FILL_DIR)/power_$$run; \
	  echo "fill-power: the $$run run"; \
	  $(MAKE) --no-print-directory -j $(FILL_JOBS) FILL_TIMING_DIR=$(FILL_DIR)/power_$$run FILL_ACTIVITY=$$activity \
	    $(foreach session,$(FILL_POWER_SESSIONS),$(FILL_DIR)/power_$$run/$(session).tsv) \
	    || { echo "FILL POWER FAIL"; exit 1; }; \
	  rm -f $(FILL_DIR)/power_$$run/estimate.spef; \
	done
	@echo "FILL POWER PASS"
