# Metal-only ECO rules

# Change and source layout
# ECO_CHANGE is the change file of netlist edits and ECO_PATCH the RTL patch
# that it implements. The source is the release's filled layout, the fill
# stage's results folder, unless METAL_ECO_SOURCE_DIR names another one.
ECO_CHANGE ?=
ECO_PATCH ?=
METAL_ECO_SOURCE_DIR ?= $(FILL_RESULTS)
METAL_ECO_SOURCE_ODB ?= $(if $(METAL_ECO_SOURCE_DIR),$(METAL_ECO_SOURCE_DIR)/6_final.odb,$(FINAL_ODB))
METAL_ECO_SOURCE_GDS ?= $(if $(METAL_ECO_SOURCE_DIR),$(METAL_ECO_SOURCE_DIR)/6_final.gds,$(FINAL_GDS))
METAL_ECO_SOURCE_DEF ?= $(if $(METAL_ECO_SOURCE_DIR),$(METAL_ECO_SOURCE_DIR)/6_final.def,$(FINAL_DEF))
METAL_ECO_SOURCE_SDC ?= $(METAL_ECO_SOURCE_ODB:.odb=.sdc)
METAL_ECO_SOURCE_NETLIST ?= $(if $(METAL_ECO_SOURCE_DIR),$(METAL_ECO_SOURCE_DIR)/6_final.v,$(FINAL_NETLIST))
METAL_ECO_SOURCE_FILES = $(METAL_ECO_SOURCE_ODB) $(METAL_ECO_SOURCE_DEF) $(METAL_ECO_SOURCE_GDS) \
  $(METAL_ECO_SOURCE_NETLIST) $(METAL_ECO_SOURCE_SDC)

# The source must be the layout whose checksums the release recorded in
# RELEASE_SUMS. METAL_ECO_ANY_SOURCE=1 lets a development run go on from
# another layout, and such a run never passes.
METAL_ECO_ANY_SOURCE ?=

# Fill of a filled source
# The fill stage's procedures and rules put the metal fill back after
# routing, and its script adds the base-layer fill to the GDS.
FILL_TCL ?= $(FLOW_PROJECT)/flow/fill.tcl
FILL_RULES ?= $(FLOW_PROJECT)/flow/fill_rules.json
BASE_FILL ?= $(FLOW_PROJECT)/scripts/base_fill.py

# The fill stage's keep-out settings, passed as its own rule passes them
METAL_ECO_FILL_ENV = NOTCH_WIDTH=$(call flow_setting,NOTCH_WIDTH) NOTCH_HEIGHT=$(call flow_setting,NOTCH_HEIGHT) \
  FILL_OUTLINE_SPACE=$(FILL_OUTLINE_SPACE) FILL_PIN_SPACE=$(FILL_PIN_SPACE) FILL_MACRO_BAND=$(FILL_MACRO_BAND) \
  FILL_CRITICAL_SPACE=$(FILL_CRITICAL_SPACE) FILL_CRITICAL_NETS="$(FILL_CRITICAL_NETS)"

# Fill datatypes of Activ and GatPoly, which the base-layer XOR always
# compares. The base-layer fill has Activ squares only, and a filled source
# must hold them.
BASE_FILL_LAYERS = 1/22 5/22
BASE_FILL_REQUIRED = 1/22

# Own flow variant and output folder
METAL_ECO_NAME = $(basename $(notdir $(ECO_CHANGE)))
METAL_ECO_VARIANT = metal_$(METAL_ECO_NAME)
METAL_ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mayenne_crf/$(METAL_ECO_VARIANT)
METAL_ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/mayenne_crf/$(METAL_ECO_VARIANT)
METAL_ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mayenne_crf/$(METAL_ECO_VARIANT)
METAL_ECO_BUILD ?= $(FLOW_PROJECT)/build/metal_eco
METAL_ECO_DIR = $(METAL_ECO_BUILD)/$(METAL_ECO_NAME)
METAL_ECO_THREADS ?= 4

# Sign-off of the ECO layout
# The checks that a metal-only change can break, with the base layers held
# to the source layout by the [frozen] table.
METAL_ECO_CONFIG = $(FLOW_PROJECT)/signoff/mayenne_crf_metal_eco.toml
METAL_ECO_CHECKS ?= corners,parasitics,slack,clocks,electrical,constrained,structure,crossings,routing,antenna,drc,lvs,frozen

# A sign-off run of a layout of this size takes 10 to 13 GB, so the stage's
# sign-off waits until no other ECO's sign-off holds the lock and the
# machine has METAL_ECO_SIGNOFF_GB available.
METAL_ECO_LOCK ?= $(METAL_ECO_BUILD)/signoff.lock
METAL_ECO_SIGNOFF_GB ?= 22

METAL_ECO_INPUT_CHECK = @test -n "$(ECO_CHANGE)" || { echo "metal-eco: give ECO_CHANGE=tests/cases/NAME.eco"; exit 1; }

.PHONY: metal-eco metal-eco-source metal-eco-source-unchanged metal-eco-route metal-eco-base-layers metal-eco-density \
  metal-eco-signoff metal-eco-verdict metal-eco-handoff metal-eco-clean

# Hold the source layout to the release's checksums
# The stage does so before it starts, keeps a copy of the record that it
# used, and holds the source to that copy again at the end. A source
# rebuilt during the run is caught even where the release record was
# written anew meanwhile.
METAL_ECO_SOURCE_RECORD = $(METAL_ECO_DIR)/source.sha256

metal-eco-source:
	$(METAL_ECO_INPUT_CHECK)
	@mkdir -p $(METAL_ECO_DIR)
	@rm -f $(METAL_ECO_SOURCE_RECORD)
	@python3 $(FLOW_PROJECT)/scripts/release_sums.py check $(RELEASE_SUMS) $(METAL_ECO_SOURCE_FILES) \
	  > $(METAL_ECO_DIR)/source.log 2>&1; status=$$?; cat $(METAL_ECO_DIR)/source.log; \
	  test $$status = 0 && test "$$(tail -n 1 $(METAL_ECO_DIR)/source.log)" = "RELEASE SUMS PASS"
	@cp $(RELEASE_SUMS) $(METAL_ECO_SOURCE_RECORD)

metal-eco-source-unchanged:
	$(METAL_ECO_INPUT_CHECK)
	@python3 $(FLOW_PROJECT)/scripts/release_sums.py check $(METAL_ECO_SOURCE_RECORD) $(METAL_ECO_SOURCE_FILES) \
	  > $(METAL_ECO_DIR)/source_unchanged.log 2>&1; status=$$?; cat $(METAL_ECO_DIR)/source_unchanged.log; \
	  test $$status = 0 && test "$$(tail -n 1 $(METAL_ECO_DIR)/source_unchanged.log)" = "RELEASE SUMS PASS"

# Apply the change to the routed database
# The session writes 6_1_fill.odb of the variant, and the stock final stages
# turn it into DEF, netlist and GDS. Neither of them places, sizes or fills
# a cell: the report stage joins supply pins, drops routing blockages and
# extracts, and the GDS stage merges the macro layouts.
metal-eco-route: FLOW_CORES = $(METAL_ECO_THREADS)
metal-eco-route:
	$(FLOW_TOOL_CHECK)
	$(METAL_ECO_INPUT_CHECK)
	@for file in $(ECO_CHANGE) $(METAL_ECO_SOURCE_ODB) $(METAL_ECO_SOURCE_SDC); do \
	  test -s $$file || { echo "metal-eco: $$file is missing or empty"; exit 1; }; \
	done
	@rm -rf $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS) $(METAL_ECO_REPORTS)
	@mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS) $(METAL_ECO_DIR)
	@find $(METAL_ECO_DIR) -mindepth 1 -maxdepth 1 ! -name 'source.*' -exec rm -rf {} +
	@echo "metal-eco: $(ECO_CHANGE) on $(METAL_ECO_SOURCE_ODB)"
	@start=$$(date +%s); \
	ECO_ODB=$(METAL_ECO_SOURCE_ODB) ECO_CHANGE=$(abspath $(ECO_CHANGE)) ECO_OUTPUT=$(METAL_ECO_RESULTS)/6_1_fill.odb \
	  REPORT_DIR=$(METAL_ECO_DIR) FLOW_DIR=$(FLOW_PROJECT)/flow FILL_TCL=$(FILL_TCL) FILL_RULES=$(FILL_RULES) \
	  $(METAL_ECO_FILL_ENV) \
	  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	  $(PNR_EXE) -no_init -threads $(METAL_ECO_THREADS) -exit $(FLOW_PROJECT)/flow/metal_eco.tcl \
	  > $(METAL_ECO_LOGS)/metal_eco.log 2>&1; status=$$?; \
	  grep "^metal_eco:" $(METAL_ECO_LOGS)/metal_eco.log; \
	  echo "metal-eco: the routing session took $$(( $$(date +%s) - start )) s, log in $(METAL_ECO_LOGS)/metal_eco.log"; \
	  test $$status = 0 && test -s $(METAL_ECO_RESULTS)/6_1_fill.odb \
	  || { tail -5 $(METAL_ECO_LOGS)/metal_eco.log; echo "metal-eco: FAIL, the routing session ended with $$status"; exit 1; }
	@echo "metal-eco: writing the DEF, netlist and GDS of $(METAL_ECO_RESULTS)"
	@start=$$(date +%s); \
	cp $(METAL_ECO_SOURCE_SDC) $(METAL_ECO_RESULTS)/6_1_fill.sdc && cp $(METAL_ECO_SOURCE_SDC) $(METAL_ECO_RESULTS)/6_final.sdc \
	  && $(FLOW_MAKE) FLOW_VARIANT=$(METAL_ECO_VARIANT) do-6_report do-gds > $(METAL_ECO_LOGS)/final.log 2>&1 \
	  || { tail -5 $(METAL_ECO_LOGS)/final.log; echo "metal-eco: FAIL, the final stages failed, see $(METAL_ECO_LOGS)/final.log"; exit 1; }; \
	  for file in 6_final.odb 6_final.def 6_final.v 6_final.gds; do \
	    test -s $(METAL_ECO_RESULTS)/$$file || { echo "metal-eco: FAIL, the final stages left no $$file"; exit 1; }; \
	  done; \
	  echo "metal-eco: the final stages took $$(( $$(date +%s) - start )) s"
	@if grep -q "^metal_eco: metal fill removed [1-9]" $(METAL_ECO_LOGS)/metal_eco.log; then \
	  echo "metal-eco: adding the base-layer fill to the GDS"; \
	  test -s $(BASE_FILL) || { echo "metal-eco: FAIL, the source is filled and $(BASE_FILL) is missing"; exit 1; }; \
	  mv $(METAL_ECO_RESULTS)/6_final.gds $(METAL_ECO_RESULTS)/6_final_unfilled.gds; \
	  $(PYTHON_EXE) $(BASE_FILL) $(METAL_ECO_RESULTS)/6_final_unfilled.gds $(METAL_ECO_RESULTS)/6_final.def \
	    $(METAL_ECO_RESULTS)/6_final.gds --report $(METAL_ECO_DIR)/base_fill.rpt > $(METAL_ECO_LOGS)/base_fill.log 2>&1 \
	    && test -s $(METAL_ECO_RESULTS)/6_final.gds \
	  || { tail -5 $(METAL_ECO_LOGS)/base_fill.log; echo "metal-eco: FAIL, the base-layer fill failed"; exit 1; }; \
	  rm $(METAL_ECO_RESULTS)/6_final_unfilled.gds; tail -n 3 $(METAL_ECO_LOGS)/base_fill.log; \
	fi
	@taps=$(firstword $(wildcard $(dir $(METAL_ECO_SOURCE_ODB))supply_taps.toml $(dir $(METAL_ECO_SOURCE_ODB))../base/supply_taps.toml)); \
	  test -z "$$taps" || cp $$taps $(METAL_ECO_RESULTS)/supply_taps.toml
	@cp $(METAL_ECO_DIR)/metal_eco.rpt $(METAL_ECO_RESULTS)/metal_eco.rpt
	@echo "metal-eco: route PASS, report in $(METAL_ECO_DIR)/metal_eco.rpt"

# Compare every layer below Metal1 with the source GDS
metal-eco-base-layers:
	$(METAL_ECO_INPUT_CHECK)
	@mkdir -p $(METAL_ECO_DIR)
	$(PYTHON_EXE) $(FLOW_PROJECT)/scripts/base_layers.py $(METAL_ECO_SOURCE_GDS) $(METAL_ECO_RESULTS)/6_final.gds \
	  $(addprefix --compare ,$(BASE_FILL_LAYERS)) \
	  $$(grep -q "^metal_eco: metal fill removed [1-9]" $(METAL_ECO_LOGS)/metal_eco.log && echo "$(addprefix --filled ,$(BASE_FILL_REQUIRED))") \
	  2>&1 | tee $(METAL_ECO_DIR)/base_layers.log
	@test "$$(tail -n 1 $(METAL_ECO_DIR)/base_layers.log)" = "BASE LAYERS PASS"

# Measure the density of the ECO layout as the fill stage's own is measured
# The refill takes the fill off around every rerouted wire, and the release
# keeps Metal2 and the lowest Metal3 and Metal4 windows within a point of
# their bounds, so a change through filled area can leave a layer short.
metal-eco-density:
	$(METAL_ECO_INPUT_CHECK)
	@$(METAL_ECO_MAKE) fill-density FILL_DENSITY_RESULTS=$(METAL_ECO_RESULTS) FILL_DENSITY_REPORTS=$(METAL_ECO_DIR)

# Run sign-off's layout, timing and frozen checks on the ECO layout
metal-eco-signoff:
	$(METAL_ECO_INPUT_CHECK)
	@mkdir -p $(METAL_ECO_DIR)
	@echo "metal-eco: sign-off checks $(METAL_ECO_CHECKS) on $(METAL_ECO_RESULTS)"
	@start=$$(date +%s); \
	flock $(METAL_ECO_LOCK) sh -c 'waited=0; \
	  while [ $$(free -g | awk "/^Mem:/ { print \$$7 }") -lt $(METAL_ECO_SIGNOFF_GB) ]; do \
	    [ $$waited = 1 ] || echo "metal-eco: waiting for $(METAL_ECO_SIGNOFF_GB) GB of memory"; waited=1; sleep 60; done; \
	  echo "metal-eco: sign-off starts after $$(( $$(date +%s) - '$$start' )) s of waiting"; \
	  exec signoff run $(METAL_ECO_CONFIG) -D eco=$(METAL_ECO_RESULTS) -D start=$(METAL_ECO_SOURCE_DEF) \
	  -j $(METAL_ECO_THREADS) --only $(METAL_ECO_CHECKS) --out $(METAL_ECO_DIR)/signoff > $(METAL_ECO_DIR)/signoff.log 2>&1'; \
	  status=$$?; echo "metal-eco: sign-off took $$(( $$(date +%s) - start )) s and ended with $$status"; \
	  grep "^PASS \|^OPEN \|^FAIL \|^N/A \|^ERROR \|^SIGNOFF " $(METAL_ECO_DIR)/signoff.log
	@$(METAL_ECO_MAKE) metal-eco-verdict

# Judge the sign-off report
# With --only the verdict is PARTIAL at best, so each check asked for is
# read from report.json. A check passes, or is open only on items whose
# pending row starts with 'tool:', as the whole run's density rules are.
METAL_ECO_REPORT ?= $(METAL_ECO_DIR)/signoff/report.json

metal-eco-verdict:
	$(METAL_ECO_INPUT_CHECK)
	@python3 -c "import json, sys; \
	  report = json.load(open('$(METAL_ECO_REPORT)')); \
	  checks = report['checks']; \
	  missed = lambda check: [item for item in check.get('items', []) if item.get('status') != 'pass']; \
	  tool_open = lambda check: check.get('status') == 'open' and all(item.get('pending', '').startswith('tool:') for item in missed(check)); \
	  asked = '$(METAL_ECO_CHECKS)'.split(','); \
	  missing = [name for name in asked if checks.get(name, {}).get('status') != 'pass' and not tool_open(checks.get(name, {}))]; \
	  failed = [name for name, check in checks.items() if check.get('status') not in ('pass', 'n/a', None) and not tool_open(check)]; \
	  opened = sorted(name for name, check in checks.items() if tool_open(check)); \
	  print(''.join('metal-eco: sign-off check %s open on tool rows: %s\n' % (name, ' '.join(item['name'] for item in missed(checks[name]))) for name in opened), end=''); \
	  print('metal-eco: sign-off verdict', report['verdict'], 'with checks not passed:', ' '.join(sorted(set(missing + failed))) or 'none'); \
	  sys.exit(report['verdict'] != 'PARTIAL' or bool(missing) or bool(failed))" \
	  || { echo "metal-eco: sign-off FAIL, see $(METAL_ECO_DIR)/signoff.log"; exit 1; }

# Write the hand-off views of the ECO layout
# The hand-off rules run on the ECO's results and on the extraction of the
# stage's sign-off run, whose parasitics leave the metal fill out. They
# write the GDS, netlist, constraints, abstract, and the extraction and
# timing model at each corner, without the reports of a whole sign-off run.
# The GDS keep-out check holds the ECO's pins to those of its source.
METAL_ECO_HANDOFF = $(METAL_ECO_DIR)/handoff

metal-eco-handoff:
	$(METAL_ECO_INPUT_CHECK)
	@$(METAL_ECO_MAKE) handoff FLOW_RESULTS=$(METAL_ECO_RESULTS) SIGNOFF_SPEF_DIR=$(METAL_ECO_DIR)/signoff/parasitics \
	  HANDOFF_DIR=$(METAL_ECO_HANDOFF) HANDOFF_WORK=$(METAL_ECO_DIR)/handoff_work SIGNOFF_RUNS= \
	  RELEASE_SUMS=$(METAL_ECO_HANDOFF)/release.sha256 HANDOFF_THREADS=$(METAL_ECO_THREADS) \
	  KEEPOUT_REFERENCE=$(METAL_ECO_SOURCE_DEF) \
	  > $(METAL_ECO_DIR)/handoff.log 2>&1; status=$$?; grep "^handoff\|^abstract-check:\|^ABSTRACT\|^view\|^mayenne_crf\|^model\|^release" $(METAL_ECO_DIR)/handoff.log; \
	  test $$status = 0 && grep -q "^handoff: PASS" $(METAL_ECO_DIR)/handoff.log \
	  || { tail -n 5 $(METAL_ECO_DIR)/handoff.log; echo "metal-eco: hand-off FAIL, see $(METAL_ECO_DIR)/handoff.log"; exit 1; }
	@cp $(METAL_ECO_DIR)/metal_eco.rpt $(METAL_ECO_HANDOFF)/metal_eco.rpt

# Run the whole stage and print one verdict
# Every check runs once the layout is written, so that one failure does not
# hide another. The equivalence target lies with the equivalence tool's
# rules.
METAL_ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
metal_eco_step = echo "metal-eco: step $(1)"; $(METAL_ECO_MAKE) $(2) || failed="$$failed $(1)"

metal-eco:
	$(METAL_ECO_INPUT_CHECK)
	@test -n "$(ECO_PATCH)" || { echo "metal-eco: give ECO_PATCH=tests/cases/NAME.patch"; exit 1; }
	@failed=""; start=$$(date +%s); \
	$(call metal_eco_step,source,metal-eco-source); \
	if [ -n "$$failed" ] && [ "$(METAL_ECO_ANY_SOURCE)" = 1 ]; then \
	  echo "metal-eco: ******************************************************************"; \
	  echo "metal-eco: DEVELOPMENT RUN: the source is not the layout that the release"; \
	  echo "metal-eco: recorded in $(RELEASE_SUMS), and this run can't pass"; \
	  echo "metal-eco: ******************************************************************"; \
	elif [ -n "$$failed" ]; then echo "METAL ECO FAIL: source, not the layout recorded in $(RELEASE_SUMS)"; exit 1; fi; \
	$(call metal_eco_step,route,metal-eco-route); \
	if echo "$$failed" | grep -q route; then echo "METAL ECO FAIL:$$failed"; exit 1; fi; \
	$(call metal_eco_step,base_layers,metal-eco-base-layers); \
	$(call metal_eco_step,density,metal-eco-density); \
	echo "metal-eco: step equivalence"; \
	$(METAL_ECO_MAKE) metal-eco-equivalence ECO_NETLIST=$(METAL_ECO_RESULTS)/6_final.v ECO_PATCH=$(ECO_PATCH) \
	  ECO_SOURCE_NETLIST=$(METAL_ECO_SOURCE_NETLIST) \
	  > $(METAL_ECO_DIR)/equivalence.log 2>&1; status=$$?; tail -n 5 $(METAL_ECO_DIR)/equivalence.log; \
	test $$status = 0 && grep -q "^METAL ECO EQUIVALENCE PASS" $(METAL_ECO_DIR)/equivalence.log || failed="$$failed equivalence"; \
	$(call metal_eco_step,signoff,metal-eco-signoff); \
	$(call metal_eco_step,handoff,metal-eco-handoff); \
	if [ "$(METAL_ECO_ANY_SOURCE)" != 1 ]; then $(call metal_eco_step,source_unchanged,metal-eco-source-unchanged); fi; \
	echo "metal-eco: $(METAL_ECO_NAME) took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "METAL ECO FAIL:$$failed"; exit 1; fi; \
	echo "METAL ECO PASS"

metal-eco-clean:
	$(METAL_ECO_INPUT_CHECK)
	rm -rf $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS) $(METAL_ECO_REPORTS) $(METAL_ECO_DIR)
