include = "signoff/mbd.limits.toml"
design = "design.json"
patience = 3
# clk_s6 is divided from clk_core on the block, so the two have a fixed phase
related_clocks = [["clk_core", "clk_s6"]]


[files]
synth = "build/flow/synth/mbd.v"
def = "build/flow/results/3_3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/mbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"

# The sub-6 framer is clocked by the forwarded clk_s6, a generated clock on its output port
[[timing.clock]]
name = "clk_s6_out"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.488]

[[timing.clock]]
name = "clk_s6_out"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan ports in functional mode are timed to clk_core, where every chain begins and ends
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Shift: the tester's budget on clk_scan for every data port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# A block with one bubble per packet must miss the sustained-rate goal
[[fault]]
patch = "tests/cases/parser_bubble.patch"
fails = "goals"
