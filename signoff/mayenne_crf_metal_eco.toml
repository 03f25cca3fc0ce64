include = "signoff/mayenne_crf.limits.toml"
name = "mayenne_crf-metal_eco"
design = "design.json"
patience = 3

# The metal-only ECO's results folder and the layout that it started from;
# make metal-eco gives both with -D eco=... -D start=...
[vars]
eco = "build/flow/results/ihp-sg13g2/mayenne_crf/metal_eco"
start = "build/flow/results/ihp-sg13g2/mayenne_crf/base/6_final.def"
synth = "build/synth/mayenne_crf.v"
workload = "test=workload"

# A functional change makes the release's synthesized netlist no reference
# for equivalence: give the netlist of the patched RTL with -D synth=...
[files]
synth = "$synth"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# Only wires and vias may change, so the base layers, ports, pins and
# outline are held to the start layout. Placement and the clock tree are
# left out because the change file's edits legitimately break them: a spare
# renamed to the register that it replaces counts as removed under
# placement, and a spare flop that the change clocks is a new sink of the
# tree. An except entry can't stand in for them, because sign-off fails an
# entry that matches no change, and most changes rename or clock nothing.
# base_layers pairs cells by place, and the ECO's own session holds every
# instance, renamed ones too, to its master, place, orientation and status.
[frozen]
start = "$start"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]

# The main rule deck and the density rules run on every pass, as in the
# release; make drc-extra runs the extra rules.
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

# Test ports in every mode, and every port while shifting, at the tightest
# budget of the specification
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

[[allow]]
what = "unread_input"
names = ["roi_data[42]", "roi_data[43]", "roi_data[44]", "roi_data[45]", "roi_data[46]", "roi_data[47]", "ahb_htrans[0]"]
reason = "reserved ROI bits and the low HTRANS bit are not used"

# The chip grid's five TopMetal1 taps on each rail, as in the release
[power]
workload = "$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["TopMetal1", 511.080, 0.820], ["TopMetal1", 1531.080, 0.820], ["TopMetal1", 2551.080, 0.820], ["TopMetal1", 391.080, 2879.540], ["TopMetal1", 1141.080, 2879.540]]
sources.VSS = [["TopMetal1", 496.080, 0.820], ["TopMetal1", 1516.080, 0.820], ["TopMetal1", 2536.080, 0.820], ["TopMetal1", 376.080, 2879.540], ["TopMetal1", 1156.080, 2879.540]]
