include = "signoff/mayenne_crf.limits.toml"
design = "design.json"
patience = 3

# The flow's results folder; -D flow=... judges another build of it
[vars]
flow = "build/flow/results/ihp-sg13g2/mayenne_crf/base"

# The bench run whose activity gives power; -D workload=test=idle or
# test=partial gives the figures of the power ratios. Each of these runs
# marks the time over which it sends hits at its rate (or idles) as the
# figures power_from_ns and power_to_ns, so that weight loading and
# checks outside that window stay out of the power.
workload = "test=workload"

[files]
synth = "build/synth/mayenne_crf.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# The main rule deck and the kit's density rules run on every pass. The
# extra rules run on one core for over an hour on a die of this size, so
# make drc-extra runs them on their own.
[decks]
density = true
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Test ports in every mode, and every port while shifting, where the
# tester drives and strobes them. No entry of the specification covers
# these, so the tightest budget of the specification stands for them.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

# longest bound on a crossing or a reset wire
[timing]
max_delay_ns = 8.51

# The raw resets reach only their release synchronizers and the fabric's
# core-reset monitor. Every other register takes its reset from those, or
# from the weight reset that samples the core reset on clk edges.
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
to = ["u_core_reset.meta", "u_core_reset.synced", "u_fabric_reset.meta", "u_fabric_reset.synced"]
modes = ["func", "mbist"]
reason = "each reset asserts at once and is released through the synchronizer of its own clock, u_core_reset or u_fabric_reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_regs.u_ahb.u_core_up.meta", "u_regs.u_ahb.u_core_up.q"]
modes = ["func", "mbist"]
reason = "the fabric's core-reset monitor is cleared by rst_n at once, so that a short pulse is seen, and released by the synchronized core reset through two hclk stages"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in test mode every register takes its reset straight from the port, which the tester holds still while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.req"]
reason = "register request from the fabric, held until the core acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.req_*"]
reason = "request fields, held from before the request rises until it falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.ack", "u_core_reset.synced", "u_regs.u_core.cfg_valid", "u_regs.u_core.drained_q", "u_regs.u_core.fail_any", "u_mbist.busy", "u_mbist.done"]
reason = "acknowledge, core reset state and status levels, each through a two-flop synchronizer in the fabric"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.rsp_data", "u_regs.u_core.rsp_error"]
reason = "response held from before the acknowledge rises until the fabric drops its request"

# Reserved bits of the ROI word, and the low bit of HTRANS, which tells
# SEQ from NONSEQ and BUSY from IDLE and so changes nothing here.
[[allow]]
what = "unread_input"
names = ["roi_data[42]", "roi_data[43]", "roi_data[44]", "roi_data[45]", "roi_data[46]", "roi_data[47]", "ahb_htrans[0]"]
reason = "reserved ROI bits and the low HTRANS bit are not used"

# The chip grid feeds each rail through five TopMetal1 taps, three on the
# south edge and two on the north edge of the north-west quarter. The flow
# writes these centres to supply_taps.toml in its results folder.
[power]
workload = "$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["TopMetal1", 511.080, 0.820], ["TopMetal1", 1531.080, 0.820], ["TopMetal1", 2551.080, 0.820], ["TopMetal1", 391.080, 2879.540], ["TopMetal1", 1141.080, 2879.540]]
sources.VSS = [["TopMetal1", 496.080, 0.820], ["TopMetal1", 1516.080, 0.820], ["TopMetal1", 2536.080, 0.820], ["TopMetal1", 376.080, 2879.540], ["TopMetal1", 1156.080, 2879.540]]

# Faults planted in a copy of the project, each caught by the check or the
# project's own script named
[[fault]]
patch = "tests/cases/fault_column_wrap.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_reset_wait.patch"
fails = "bench"

[[fault]]
name = "macro_turned"
build = "bash tests/cases/damage_layout.sh turn-macro"
command = "python3 scripts/check_floorplan.py build/flow/results/ihp-sg13g2/mayenne_crf/base/6_final.def flow/config.mk --freeze"
says = "faces its pins south"
needs = ["build/flow/results/ihp-sg13g2/mayenne_crf/base/6_final.def"]

[[fault]]
name = "scan_link_cut"
build = "bash tests/cases/damage_layout.sh cut-scan"
command = "make -s scan-shift NETLIST=build/flow/results/ihp-sg13g2/mayenne_crf/base/6_final.v"
says = "SCAN CHAINS FAIL"
needs = ["build/flow/results/ihp-sg13g2/mayenne_crf/base/6_final.v"]

[[fault]]
name = "bist_port_a_untested"
patch = "tests/cases/fault_collar_port_a.patch"
command = "make -s mbist-fault"
says = "MBIST FAULT FAIL"

[[fault]]
name = "bist_wt0_reads_lost"
patch = "tests/cases/fault_wt0_reads.patch"
command = "make -s mbist-fault"
says = "MBIST FAULT FAIL"

[[fault]]
name = "abstract_in_notch"
build = "bash tests/cases/damage_abstract.sh notch"
command = "make -s abstract-check ABSTRACT=build/abstract_fault/mayenne_crf.lef"
says = "ABSTRACT CHECK FAIL"
needs = ["build/flow/results/ihp-sg13g2/mayenne_crf/base/6_final.odb", "build/flow/results/ihp-sg13g2/mayenne_crf/base/6_final.def",
  "build/flow/results/ihp-sg13g2/mayenne_crf/base/6_final.gds"]
