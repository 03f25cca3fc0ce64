# Synthesis and equivalence rules

include $(dir $(lastword $(MAKEFILE_LIST)))../scripts/stamps.mk

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

BUILD ?= build
TOP := mayenne_crf
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)

LIB_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(LIB_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMS := RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
         RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LIBS := $(foreach sram,$(SRAMS),$(LIB_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# LANES empty keeps the RTL default; a trial value builds beside it
LANES ?=
SYNTH_DIR := $(BUILD)/synth$(if $(LANES),/lanes$(LANES))

.PHONY: synth equivalence equivalence-layout

synth: $(SYNTH_DIR)/$(TOP).v

SYNTH_STAMP := $(BUILD)/stamps/synth$(if $(LANES),_lanes$(LANES))
$(eval $(call content_stamp,$(SYNTH_STAMP),$(RTL_FILES) $(SDC_FILES) tools/synth.tcl design.json))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_STAMP).sha256
	@echo "synth: $(TOP) into $(SYNTH_DIR)"
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	{ $(GATESYN) tools/synth.tcl $@ $(SYNTH_DIR)/stages constraints/func.sdc "$(LANES)" $(RTL_FILES) 2>&1; \
	  echo $$? > $(SYNTH_DIR)/synth.rc; } | tee $(SYNTH_DIR)/synth.log
	@test "$$(cat $(SYNTH_DIR)/synth.rc)" = 0 || { rm -f $@; echo "synth: failed, see $(SYNTH_DIR)/synth.log"; exit 1; }

# eqcheck refuses inputs behind a link or in its working folder, so each
# job runs in the real folder with its inputs copied one level below it
EQCHECK_DIR := $(BUILD)/eqcheck
REF_ARGS := --top $(TOP) --lib $(CELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib))
comma := ,
space := $(subst x, ,x)
LIBERTY_LIST := $(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIB) $(SRAM_LIBS),'$(lib)'))

equivalence: $(BUILD)/synth/$(TOP).v
	@echo "eqcheck: RTL against $<"
	rm -rf $(EQCHECK_DIR)/synth
	mkdir -p $(EQCHECK_DIR)/synth
	$(GATESYN) ref $(REF_ARGS) -o $(EQCHECK_DIR)/synth/ref.v --findings $(EQCHECK_DIR)/synth/ref.findings $(RTL_FILES)
	cp $< $(EQCHECK_DIR)/synth/$(TOP).v
	cp -r $(BUILD)/synth/stages $(EQCHECK_DIR)/synth/stages
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" tools/eqcheck/synth.yaml > $(EQCHECK_DIR)/synth.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config synth.yaml

# The placed netlist after scan stitching, written from the placed
# database. The stages of synthesis still guide the search.
LAYOUT_NETLIST ?=

equivalence-layout: $(BUILD)/synth/$(TOP).v
	@test -n "$(LAYOUT_NETLIST)" || { echo "equivalence-layout: give LAYOUT_NETLIST, the placed netlist"; exit 1; }
	@test -f "$(LAYOUT_NETLIST)" || { echo "equivalence-layout: $(LAYOUT_NETLIST) is missing"; exit 1; }
	@echo "eqcheck: RTL against $(LAYOUT_NETLIST), scan_en held at 0"
	rm -rf $(EQCHECK_DIR)/layout
	mkdir -p $(EQCHECK_DIR)/layout
	$(GATESYN) ref $(REF_ARGS) --remove-port scan_out -o $(EQCHECK_DIR)/layout/ref.v \
	  --findings $(EQCHECK_DIR)/layout/ref.findings $(RTL_FILES)
	python3 tools/eqcheck/remove_port.py scan_out $(LAYOUT_NETLIST) $(EQCHECK_DIR)/layout/$(TOP).v
	cp -r $(BUILD)/synth/stages $(EQCHECK_DIR)/layout/stages
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" tools/eqcheck/layout.yaml > $(EQCHECK_DIR)/layout.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config layout.yaml

# Metal-only ECO: the ECO layout's netlist against the RTL with ECO_PATCH
# applied, which must be proven equal. The source netlist, from which the
# ECO was made, must be proven equal to the RTL as it is, and the ECO netlist
# must differ from the source netlist, register by register, with a
# counterexample. Both together show that the ECO netlist differs from the
# unchanged RTL at a register's next state or an output. A direct proof
# against the unchanged RTL ends undecided, because the registers no longer
# pair up, and an undecided answer never passes. Each job gets
# METAL_ECO_WALL seconds, and timeout stops a job that overruns it.
ECO_NETLIST ?=
ECO_PATCH ?=
ECO_SOURCE_NETLIST ?= $(FINAL_NETLIST)
METAL_ECO_WALL ?= 1200
METAL_ECO_EQ_DIR = $(BUILD)/metal_eco/equivalence/$(basename $(notdir $(ECO_PATCH)))
METAL_ECO_JOB = sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@JOB@|$(1)|g" -e "s|@WALL@|$(METAL_ECO_WALL)|" \
  -e "s|@HINTS@|'$(1)/stages'|" tools/eqcheck/$(2).yaml > $(METAL_ECO_EQ_DIR)/$(1).yaml
metal_eco_run = echo "metal-eco-equivalence: $(2)"; start=$$(date +%s); \
  timeout $$(( $(METAL_ECO_WALL) + 300 )) $(EQCHECK) --config $(1).yaml > $(1)/eqcheck.out 2>&1; status=$$?; \
  result=$$(python3 $(CURDIR)/tools/eqcheck/report_verdict.py $(1)/report.json $(3) $$status); verdict=$$?; \
  echo "metal-eco-equivalence: $(1): $$result, exit $$status after $$(( $$(date +%s) - start )) s"; \
  test $$verdict = 0 || fail "$(4): $$result"

.PHONY: metal-eco-equivalence
metal-eco-equivalence: $(BUILD)/synth/$(TOP).v
	@fail() { echo "METAL ECO EQUIVALENCE FAIL: $$*"; exit 1; }; \
	test -n "$(ECO_NETLIST)" || fail "give ECO_NETLIST, the ECO layout's 6_final.v"; \
	test -n "$(ECO_PATCH)" || fail "give ECO_PATCH, the RTL patch in tests/cases"; \
	test -s "$(ECO_NETLIST)" || fail "$(ECO_NETLIST) is missing or empty"; \
	test -s "$(ECO_PATCH)" || fail "$(ECO_PATCH) is missing or empty"; \
	test -s "$(ECO_SOURCE_NETLIST)" || fail "the source netlist $(ECO_SOURCE_NETLIST) is missing or empty"; \
	rm -rf $(METAL_ECO_EQ_DIR); \
	mkdir -p $(METAL_ECO_EQ_DIR)/source/rtl $(METAL_ECO_EQ_DIR)/changed $(METAL_ECO_EQ_DIR)/release $(METAL_ECO_EQ_DIR)/unchanged; \
	echo "metal-eco-equivalence: applying $(ECO_PATCH) to a copy of the RTL"; \
	cp rtl/*.sv $(METAL_ECO_EQ_DIR)/source/rtl/; \
	patch -s -p1 -d $(METAL_ECO_EQ_DIR)/source < "$(ECO_PATCH)" || fail "$(ECO_PATCH) does not apply"; \
	echo "metal-eco-equivalence: writing the references of the changed and the unchanged RTL"; \
	$(GATESYN) ref $(REF_ARGS) --remove-port scan_out -o $(METAL_ECO_EQ_DIR)/changed/ref.v \
	  --findings $(METAL_ECO_EQ_DIR)/changed/ref.findings $(addprefix $(METAL_ECO_EQ_DIR)/source/,$(RTL_FILES)) \
	  > $(METAL_ECO_EQ_DIR)/changed/ref.log 2>&1 || fail "the changed RTL gives no reference, see $(METAL_ECO_EQ_DIR)/changed/ref.log"; \
	$(GATESYN) ref $(REF_ARGS) --remove-port scan_out -o $(METAL_ECO_EQ_DIR)/release/ref.v \
	  --findings $(METAL_ECO_EQ_DIR)/release/ref.findings $(RTL_FILES) \
	  > $(METAL_ECO_EQ_DIR)/release/ref.log 2>&1 || fail "the RTL gives no reference, see $(METAL_ECO_EQ_DIR)/release/ref.log"; \
	python3 tools/eqcheck/remove_port.py scan_out $(ECO_NETLIST) $(METAL_ECO_EQ_DIR)/changed/$(TOP).v || fail "$(ECO_NETLIST) has no scan_out"; \
	python3 tools/eqcheck/remove_port.py scan_out $(ECO_SOURCE_NETLIST) $(METAL_ECO_EQ_DIR)/release/$(TOP).v \
	  || fail "$(ECO_SOURCE_NETLIST) has no scan_out"; \
	cp $(METAL_ECO_EQ_DIR)/release/$(TOP).v $(METAL_ECO_EQ_DIR)/unchanged/source.v; \
	cp $(METAL_ECO_EQ_DIR)/changed/$(TOP).v $(METAL_ECO_EQ_DIR)/unchanged/$(TOP).v; \
	cp $(METAL_ECO_EQ_DIR)/release/ref.v.boxes $(METAL_ECO_EQ_DIR)/unchanged/ref.v.boxes || fail "the reference wrote no macro boxes"; \
	for job in changed release; do cp -r $(BUILD)/synth/stages $(METAL_ECO_EQ_DIR)/$$job/stages; done; \
	$(call METAL_ECO_JOB,changed,metal_eco) || fail "no job file for the changed RTL"; \
	$(call METAL_ECO_JOB,release,metal_eco) || fail "no job file for the source netlist"; \
	$(call METAL_ECO_JOB,unchanged,metal_eco_source) || fail "no job file for the ECO against its source"; \
	cd $$(realpath $(METAL_ECO_EQ_DIR)); \
	$(call metal_eco_run,changed,$(notdir $(ECO_NETLIST)) against the changed RTL,equivalent,not proven equal to the changed RTL); \
	$(call metal_eco_run,release,the source netlist against the unchanged RTL,equivalent,the source netlist is not proven equal to the RTL); \
	$(call metal_eco_run,unchanged,$(notdir $(ECO_NETLIST)) against the source netlist which must differ,different,no definite difference from the source netlist); \
	echo "METAL ECO EQUIVALENCE PASS"

# Place-and-route binary for the flow rules
PNR_EXE ?= $(shell command -v $(LAYPNR))

# Hold repair options for the ECO stage. By default laypnr's hold repair
# also pads endpoints that meet the margin narrowly, and this option keeps
# it to the endpoints under the margin.
export ECO_HOLD_OPTIONS := -hold_missed_only

# Fail at once when a tool of the flow is missing
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) signoff verilator openroad; do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: all found"

# Four-state simulation of the bench in the simulator, with the kit's SRAM
# and cell models; TEST names the run, as in design.json
TEST ?= idle
SIM_DIR := $(BUILD)/sim
SRAM_MODELS := $(foreach sram,$(SRAMS),$(LIB_REF)/sg13g2_sram/verilog/$(sram).v) \
  $(LIB_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(LIB_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := -v $(LIB_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(LIB_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# SIM_NETLIST runs a netlist in place of the RTL, from unknown flop states
# and without cell delays; the package stays for the bench's types.
SIM_NETLIST ?=
SIM_DESIGN = $(if $(SIM_NETLIST),-nospecify rtl/crf_pkg.sv $(SIM_NETLIST),-DFUNCTIONAL -DRTL_INTERNALS $(RTL_FILES))
SIM_LOG = $(SIM_DIR)/$(TEST)$(if $(SIM_NETLIST),.netlist).log

.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	@echo "sim: +test=$(TEST) in four states on $(or $(SIM_NETLIST),the RTL)"
	$(POPPY) sim --top tb_mayenne_crf --threads 4 $(SIM_DESIGN) $(SRAM_MODELS) $(CELL_MODELS) \
	  $(BENCH_FILES) +test=$(TEST) +period_ns=8.51 > $(SIM_LOG) 2>&1 \
	  || { tail -20 $(SIM_LOG); echo "sim: $(TEST) failed"; exit 1; }
	@tail -1 $(SIM_LOG) | grep -qx "BENCH PASS" || { tail -20 $(SIM_LOG); echo "sim: $(TEST) did not end with BENCH PASS"; exit 1; }
	@echo "sim: $(TEST) passed"

# Scan shift simulation of a netlist, the routed one unless NETLIST names
# another. The chains are traced from the netlist, and the bench shifts a
# sequence through each of them in four states. SCAN_TABLE gives the bench
# the chain table of another trace, such as that of the signed-off netlist.
NETLIST ?= $(FINAL_NETLIST)
SCAN_DIR ?= $(BUILD)/scan
SCAN_TABLE ?=

# The cells run without their specify blocks, so every flop samples in the
# same time step. A race through the clock tree would show as a chain that is
# too short, never as a pass, and hold in shift is left to timing sign-off.
.PHONY: scan-shift
scan-shift:
	@test -f "$(NETLIST)" || { echo "scan-shift: $(NETLIST) is missing"; echo "scan-shift: FAIL"; exit 1; }
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)/bench
	@echo "scan-shift: tracing the chains of $(NETLIST)"
	@python3 scripts/scan_chains.py $(NETLIST) --liberty $(CELL_LIB) --include $(SCAN_DIR)/scan_chains.svh \
	  | tee $(SCAN_DIR)/scan_chains.log
	@grep -q "^SCAN CHAINS PASS" $(SCAN_DIR)/scan_chains.log || test -n "$(SCAN_TABLE)" \
	  || { echo "scan-shift: FAIL, the chains of $(NETLIST) do not trace"; exit 1; }
	@cp $(or $(SCAN_TABLE),$(SCAN_DIR)/scan_chains.svh) $(SCAN_DIR)/bench/scan_chains.svh
	@echo "scan-shift: shifting with the table $(or $(SCAN_TABLE),$(SCAN_DIR)/scan_chains.svh)"
	@{ $(POPPY) sim -nospecify --top tb_scan_shift --threads 2 --build-threads 2 +incdir+$(SCAN_DIR)/bench \
	  $(NETLIST) $(SRAM_MODELS) $(CELL_MODELS) tb/scan/tb_scan_shift.sv 2>&1; echo $$? > $(SCAN_DIR)/sim.rc; } \
	  | tee $(SCAN_DIR)/scan_shift.log
	@grep -q "^SCAN CHAINS PASS" $(SCAN_DIR)/scan_chains.log \
	  && test "$$(cat $(SCAN_DIR)/sim.rc)" = 0 && grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/scan_shift.log \
	  && echo "scan-shift: PASS" || { echo "scan-shift: FAIL"; exit 1; }

# Memory BIST against injected macro faults. Each case is one fault, and
# expects the fail flag of its macro alone:
#   MACRO.PORT.BIT.VALUE            a read-data bit of one port stuck, with
#                                   :WORD for the reads of one word only
#   MACRO.PORT.decode.ADDRESS.WORD  on that port, ADDRESS reaches WORD
#   MACRO.invert.AGGRESSOR.VICTIM.BIT     taking BIT of AGGRESSOR up inverts
#                                         BIT of VICTIM
#   MACRO.set.AGGRESSOR.VICTIM.BIT.VALUE  taking it down sets it to VALUE
#   MACRO.linked.AGGRESSOR.AGGRESSOR.VICTIM.BIT  two inversion couplings
# A case ending in /miss is a listed miss, which March C- can't detect, and
# expects every fail flag clear. On the RTL the list has a stuck bit on every
# port and a decoder and coupling fault of each kind on every macro type;
# NETLIST on the command line runs that netlist instead, from unknown flop
# states and without cell delays, with a shorter list that has a stuck bit on
# every macro and one decoder and one coupling fault on every macro type. One
# compile serves every case, two cases run at a time.
MBIST_FAULT_NETLIST := $(if $(filter-out file,$(origin NETLIST)),$(NETLIST))
MBIST_FAULT_RTL_CASES := none RB0.A.3.0 RB0.B.12.1:0 RB1.A.0.1:511 RB1.B.15.0 PT0.A.7.1 PT0.B.8.0:256 \
  PT1.A.15.0:100 PT1.B.1.1 AC0.A.31.1 AC0.B.0.0:511 AC1.A.16.0:37 AC1.B.9.1 AC2.A.20.0 AC2.B.30.1:255 \
  AC3.A.5.1:300 AC3.B.27.0 CQ0.A.11.0 CQ0.B.31.1:128 CQ1.A.2.1:255 CQ1.B.19.0 WT0.A.40.0:7 WT1.A.63.1 \
  PT0.A.decode.300.45 RB1.B.decode.7.400 RB0.invert.0.511.15 PT1.set.480.9.2.1 PT1.linked.10.40.200.3/miss \
  AC1.A.decode.64.65 AC3.B.decode.511.0 AC2.invert.300.299.31 AC0.set.12.13.0.0 \
  CQ0.A.decode.255.128 CQ1.B.decode.3.200 CQ0.invert.255.0.5 CQ1.set.200.17.12.1 \
  WT0.A.decode.5.250 WT1.A.decode.255.0 WT0.invert.100.101.63 WT1.set.40.200.33.1 WT1.linked.3.9.128.40/miss
MBIST_FAULT_NETLIST_CASES := none RB0.A.3.0 RB1.B.15.0:511 PT0.A.7.1:0 PT1.B.1.1 AC0.A.31.1:200 AC1.B.9.1 \
  AC2.A.20.0 AC3.B.27.0:64 CQ0.A.11.0:255 CQ1.B.19.0 WT0.A.40.0:7 WT1.A.63.1 \
  RB0.B.decode.100.3 PT1.invert.20.10.0 RB1.linked.300.400.50.9/miss AC2.A.decode.0.511 AC3.set.100.400.16.1 \
  CQ1.A.decode.128.255 CQ0.invert.0.255.31 WT0.A.decode.200.1 WT1.set.255.0.7.0
MBIST_FAULT_CASES = $(if $(MBIST_FAULT_NETLIST),$(MBIST_FAULT_NETLIST_CASES),$(MBIST_FAULT_RTL_CASES))
MBIST_FAULT_DESIGN = $(if $(MBIST_FAULT_NETLIST),-nospecify -DNETLIST $(MBIST_FAULT_NETLIST),-DFUNCTIONAL $(RTL_FILES))
MBIST_FAULT_DIR = $(BUILD)/mbist_fault/$(if $(MBIST_FAULT_NETLIST),netlist,rtl)

.PHONY: mbist-fault
mbist-fault:
	@test -z "$(MBIST_FAULT_NETLIST)" || test -f "$(MBIST_FAULT_NETLIST)" \
	  || { echo "mbist-fault: $(MBIST_FAULT_NETLIST) is missing"; echo "mbist-fault: FAIL"; exit 1; }
	@rm -rf $(MBIST_FAULT_DIR) && mkdir -p $(MBIST_FAULT_DIR)
	@for case in $(MBIST_FAULT_CASES); do \
	  base=$${case%/miss}; miss=$${case#$$base}; \
	  fault=$${base%%:*}; word=$${base#$$fault}; word=$${word#:}; \
	  echo "+fault=$$fault$${word:+ +word=$$word}$${miss:+ +escape}"; \
	done > $(MBIST_FAULT_DIR)/cases.txt
	@echo "mbist-fault: $(words $(MBIST_FAULT_CASES)) cases on $(or $(MBIST_FAULT_NETLIST),the RTL), in four states"
	@start=$$(date +%s); \
	{ $(POPPY) batch --plain --lanes $(MBIST_FAULT_DIR)/cases.txt --out $(MBIST_FAULT_DIR)/cases -j 2 \
	  --timeout 600 --compile-timeout 600 --top tb_mbist_fault --threads 2 --build-threads 2 \
	  $(MBIST_FAULT_DESIGN) $(SRAM_MODELS) $(CELL_MODELS) tb/mbist_fault/tb_mbist_fault.sv 2>&1; \
	  echo $$? > $(MBIST_FAULT_DIR)/batch.rc; } > $(MBIST_FAULT_DIR)/batch.log; \
	echo "mbist-fault: cases ran in $$(( $$(date +%s) - start )) s"
	@index=0; passed=0; escaped=0; \
	while read -r case; do \
	  log=$(MBIST_FAULT_DIR)/cases/rows/$$index/stdout; \
	  if test -f $$log && tail -1 $$log | grep -qx "MBIST FAULT PASS"; then \
	    passed=$$((passed + 1)); \
	    case "$$case" in \
	      *+escape) escaped=$$((escaped + 1)); echo "mbist-fault: $$case: pass, escaped as listed";; \
	      *) echo "mbist-fault: $$case: pass";; \
	    esac; \
	  else \
	    echo "mbist-fault: $$case: $$(tail -1 $$log 2>/dev/null || echo no log)"; \
	  fi; \
	  index=$$((index + 1)); \
	done < $(MBIST_FAULT_DIR)/cases.txt > $(MBIST_FAULT_DIR)/mbist_fault.log; \
	echo "mbist-fault: $$escaped listed misses escaped the test as expected" >> $(MBIST_FAULT_DIR)/mbist_fault.log; \
	echo "mbist-fault: $$passed of $$index cases passed" >> $(MBIST_FAULT_DIR)/mbist_fault.log; \
	cat $(MBIST_FAULT_DIR)/mbist_fault.log
	@test "$$(cat $(MBIST_FAULT_DIR)/batch.rc)" = 0 \
	  && tail -1 $(MBIST_FAULT_DIR)/mbist_fault.log | grep -qx "mbist-fault: \([0-9]*\) of \1 cases passed" \
	  && echo "mbist-fault: PASS" || { echo "mbist-fault: FAIL, see $(MBIST_FAULT_DIR)"; exit 1; }

# Accumulator unit bench: every record taken by a read, a loser read or a
# read-out is checked against a reference model while writes are skipped
# and reads are served by forwarding. Each planted fault of ACCUM_FAULTS is
# applied to a copy of the RTL and must make the bench fail.
ACCUM_SEEDS ?= 1 2 3 4
ACCUM_FAULTS := fault_accum_write_skip fault_accum_token_skip fault_accum_read_skip fault_sram_data_gate
ACCUM_DIR := $(BUILD)/accum
ACCUM_RTL := crf_pkg.sv crf_clock_gate.sv crf_sram_2p.sv crf_accum_merge.sv crf_accum.sv
ACCUM_SIM = $(POPPY) sim --top tb_accum_forwarding --threads 2 --build-threads 2 -DFUNCTIONAL \
  $(addprefix $(1)/,$(ACCUM_RTL)) $(SRAM_MODELS) $(CELL_MODELS) tb/accum/tb_accum_forwarding.sv

.PHONY: accum-forwarding
accum-forwarding:
	@rm -rf $(ACCUM_DIR) && mkdir -p $(ACCUM_DIR)
	@for seed in $(ACCUM_SEEDS); do \
	  echo "accum-forwarding: seed $$seed on the RTL"; \
	  $(call ACCUM_SIM,rtl) +seed=$$seed > $(ACCUM_DIR)/seed_$$seed.log 2>&1; \
	  grep -qx "ACCUM FORWARDING PASS" $(ACCUM_DIR)/seed_$$seed.log \
	    || { tail -5 $(ACCUM_DIR)/seed_$$seed.log; echo "accum-forwarding: FAIL on seed $$seed"; exit 1; }; \
	done
	@for fault in $(ACCUM_FAULTS); do \
	  mkdir -p $(ACCUM_DIR)/$$fault/rtl; \
	  cp rtl/*.sv $(ACCUM_DIR)/$$fault/rtl/; \
	  patch -s -p1 -d $(ACCUM_DIR)/$$fault < tests/cases/$$fault.patch \
	    || { echo "accum-forwarding: $$fault does not apply"; echo "accum-forwarding: FAIL"; exit 1; }; \
	  $(call ACCUM_SIM,$(ACCUM_DIR)/$$fault/rtl) +seed=1 > $(ACCUM_DIR)/$$fault.log 2>&1; \
	  if grep -q "^ACCUM FORWARDING FAIL" $(ACCUM_DIR)/$$fault.log; then \
	    echo "accum-forwarding: planted $$fault caught"; \
	  else \
	    tail -5 $(ACCUM_DIR)/$$fault.log; echo "accum-forwarding: FAIL, planted $$fault not caught"; exit 1; \
	  fi; \
	done
	@echo "accum-forwarding: PASS"
