include = "signoff/mayenne_crf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/mayenne_crf.v"
def = "build/flow/results/ihp-sg13g2/mayenne_crf/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/mayenne_crf/base/6_final.gds"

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

[timing]
max_delay_ns = 8.51
