# Fill rules

# Source and own flow variant
# The fill goes into the timing ECO's layout when the ECO wrote one, and
# into the routed layout otherwise.
FILL_VARIANT ?= fill
FILL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mayenne_crf/$(FILL_VARIANT)
FILL_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/mayenne_crf/$(FILL_VARIANT)
FILL_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mayenne_crf/$(FILL_VARIANT)
FILL_SOURCE_DIR ?= $(if $(wildcard $(ECO_RESULTS)/6_final.def),$(ECO_RESULTS),$(FLOW_RESULTS))
FILL_RULES ?= $(FLOW_PROJECT)/flow/fill_rules.json
FILL_THREADS ?= 4

# Keep-outs, in um
FILL_OUTLINE_SPACE ?= 1.2
FILL_PIN_SPACE ?= 3.0
FILL_MACRO_BAND ?= 2.0
FILL_CRITICAL_SPACE ?= 1.0
FILL_CRITICAL_NETS ?=

.PHONY: fill fill-density

# Fill the routed database, write it out and add the base-layer fill
# The stock final stages turn 6_1_fill.odb into DEF, netlist and GDS, and
# the base-layer fill and the boundary then go into the GDS's top cell.
fill: FLOW_CORES = $(FILL_THREADS)
fill:
	$(FLOW_TOOL_CHECK)
	@for file in $(FILL_SOURCE_DIR)/6_final.odb $(FILL_SOURCE_DIR)/6_final.sdc $(FILL_SOURCE_DIR)/6_final.def $(FILL_RULES); do \
	  test -s $$file || { echo "fill: $$file is missing or empty"; exit 1; }; \
	done
	@rm -rf $(FILL_RESULTS) $(FILL_LOGS) $(FILL_REPORTS)
	@mkdir -p $(FILL_RESULTS) $(FILL_LOGS) $(FILL_REPORTS)
	@echo "fill: $(FILL_SOURCE_DIR)/6_final.odb with $(FILL_RULES)"
	@start=$$(date +%s); \
	FILL_INPUT=$(FILL_SOURCE_DIR)/6_final.odb FILL_OUTPUT=$(FILL_RESULTS)/6_1_fill.odb FILL_RULES=$(FILL_RULES) \
	  NOTCH_WIDTH=$(call flow_setting,NOTCH_WIDTH) NOTCH_HEIGHT=$(call flow_setting,NOTCH_HEIGHT) \
	  FILL_OUTLINE_SPACE=$(FILL_OUTLINE_SPACE) FILL_PIN_SPACE=$(FILL_PIN_SPACE) FILL_MACRO_BAND=$(FILL_MACRO_BAND) \
	  FILL_CRITICAL_SPACE=$(FILL_CRITICAL_SPACE) FILL_CRITICAL_NETS="$(FILL_CRITICAL_NETS)" \
	  $(PNR_EXE) -no_init -threads $(FILL_THREADS) -exit $(FLOW_PROJECT)/flow/fill.tcl > $(FILL_LOGS)/fill.log 2>&1; status=$$?; \
	  grep "^fill:" $(FILL_LOGS)/fill.log; echo "fill: the fill session took $$(( $$(date +%s) - start )) s"; \
	  test $$status = 0 && test -s $(FILL_RESULTS)/6_1_fill.odb \
	  || { tail -5 $(FILL_LOGS)/fill.log; echo "fill: FAIL, the fill session ended with $$status"; exit 1; }
	@echo "fill: writing the DEF, netlist and GDS of $(FILL_RESULTS)"
	@start=$$(date +%s); \
	cp $(FILL_SOURCE_DIR)/6_final.sdc $(FILL_RESULTS)/6_1_fill.sdc && cp $(FILL_SOURCE_DIR)/6_final.sdc $(FILL_RESULTS)/6_final.sdc \
	  && $(FLOW_MAKE) FLOW_VARIANT=$(FILL_VARIANT) do-6_report do-gds > $(FILL_LOGS)/final.log 2>&1 \
	  || { tail -5 $(FILL_LOGS)/final.log; echo "fill: FAIL, the final stages failed, see $(FILL_LOGS)/final.log"; exit 1; }; \
	  echo "fill: the final stages took $$(( $$(date +%s) - start )) s"
	@$(PYTHON_EXE) $(FLOW_PROJECT)/scripts/base_fill.py $(FILL_RESULTS)/6_final.gds $(FILL_RESULTS)/6_final.def \
	  $(FILL_RESULTS)/6_final_base_fill.gds --report $(FILL_REPORTS)/base_fill.rpt \
	  && mv $(FILL_RESULTS)/6_final_base_fill.gds $(FILL_RESULTS)/6_final.gds \
	  || { echo "fill: FAIL, the base-layer fill was not added"; exit 1; }
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.gds 6_final.sdc; do \
	  test -s $(FILL_RESULTS)/$$file || { echo "fill: FAIL, the final stages left no $$file"; exit 1; }; \
	done
	@echo "fill: PASS, layout in $(FILL_RESULTS)"

# Density of each layer in a filled GDS, globally and in the rules' windows
# FILL_DENSITY_RESULTS names the results folder whose GDS and DEF are
# measured, so that a metal-only ECO's layout is held to the same bounds.
FILL_DENSITY_RESULTS ?= $(FILL_RESULTS)
FILL_DENSITY_REPORTS ?= $(FILL_REPORTS)

fill-density:
	@for file in $(FILL_DENSITY_RESULTS)/6_final.gds $(FILL_DENSITY_RESULTS)/6_final.def; do \
	  test -s $$file || { echo "fill-density: $$file is missing or empty"; echo "FILL DENSITY FAIL"; exit 1; }; \
	done
	@mkdir -p $(FILL_DENSITY_REPORTS)
	@echo "fill-density: $(FILL_DENSITY_RESULTS)/6_final.gds, report in $(FILL_DENSITY_REPORTS)/density.rpt"
	@$(PYTHON_EXE) $(FLOW_PROJECT)/scripts/fill_density.py $(FILL_DENSITY_RESULTS)/6_final.gds $(FILL_DENSITY_RESULTS)/6_final.def \
	  --json $(FILL_DENSITY_REPORTS)/density.json > $(FILL_DENSITY_REPORTS)/density.rpt 2>&1; status=$$?; \
	  cat $(FILL_DENSITY_REPORTS)/density.rpt; test $$status = 0 && grep -q "^FILL DENSITY PASS" $(FILL_DENSITY_REPORTS)/density.rpt
