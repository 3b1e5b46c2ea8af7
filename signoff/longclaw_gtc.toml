include = "signoff/longclaw_gtc.limits.toml"
design = "designs/longclaw_gtc.json"
patience = 6
related_clocks = [["clk_core", "clk_cfg"]]

# The layout that is signed off is the third ECO round's (flow variant eco3), the last stage of make final;
# -D variant=eco2 and -D variant=eco judge the rounds before it and -D variant=base the routed layout before all three,
# whose extractions the rounds read.
[vars]
variant = "eco3"

[files]
synth = "build/flow/results/sky130hd/longclaw_gtc/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/longclaw_gtc/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/longclaw_gtc/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/longclaw_gtc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/longclaw_gtc_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = ["u_reassembly/g_bank*.u_bank/u_sram/addr*", "u_reassembly/g_bank*.u_bank/u_sram/wmask0*",
        "u_fec/u_delay/u_sram/addr*", "u_fec/u_delay/u_sram/wmask0*",
        "u_port_table/u_memory/u_sram/addr*", "u_port_table/u_memory/u_sram/wmask0*"]
reason = "the SRAM views set a 0.04 ns slew limit on address and mask pins that no cell meets; these pins are held to the SDC's 0.75 ns"

# POWER
# Release 1.1 takes the workload's power 14% below release 1.0's 168.58 mW (layout 6).
[[goal]]
figure = "power_mw"
max = 145.0

# RELEASED VIEWS
# Committed by make release-views; make handoff rebuilds them from the final database and the sign-off extraction.
[[rebuilt]]
committed = "views/longclaw_gtc.lef"
built = "build/handoff/longclaw_gtc.lef"

[[rebuilt]]
committed = "views/longclaw_gtc_*.lib"
built = "build/handoff/longclaw_gtc_*.lib"

# RESETS
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset ports, each taken through two flops of its own clock that assert and release the internal reset"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and their lock-up latch are stitched after global placement; the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the block answers only OKAY (00) and SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "constant_output"
names = ["gem_tkeep[0]"]
reason = "every beat carries its first byte in bits 7:0, so gem_tkeep[0] is always 1"

[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latch where scan chain 7 passes from clk_core into clk_cfg; it is open while clk_core is low and lies only on the shift path"
