include = "signoff/longclaw_gtc_ihp.limits.toml"
design = "designs/longclaw_gtc_ihp.json"
patience = 6
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/flow/results/ihp-sg13g2/longclaw_gtc/base/1_2_yosys.v"

[[mode]]
name = "func"
sdc = ["constraints/longclaw_gtc_ihp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/longclaw_gtc_ihp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# SCAN
# The reference is synthesized only. Its scan chains would be stitched at layout as on sky130, and the RTL ties
# scan_out low, so functional runs hold scan_en and test_mode low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched at layout, after this synthesis-only reference; the RTL ties scan_out low"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset ports, each taken through two flops of its own clock that assert and release the internal reset"
