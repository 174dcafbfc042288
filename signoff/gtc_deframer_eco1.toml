include = "signoff/gtc_deframer.limits.toml"
name = "gtc_deframer-eco1"
design = "build/eco/eco1/design.json"

[files]
synth = "build/eco/eco1/synth/gtc_deframer.v"
def = "build/eco/eco1/layout/final/gtc_deframer.def"
gds = "build/eco/eco1/layout/final/gtc_deframer.gds"

[[mode]]
name = "func"
sdc = ["constraints/gtc_deframer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gtc_deframer_shift.sdc"]

# The LEF copies give each input pin a gate area, so that antenna repair protects the nets into the macros.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[sim]
models = ["tb/cells/sky130_fd_sc_hd__sdlclkp_1.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[timing.macro_pin]]
name = ["*/u_macro/addr0[*]", "*/u_macro/addr1[*]", "*/u_macro/wmask0[*]"]
reason = "The SRAM views give these pins a 0.04 ns slew limit that no kit cell drives; the constraints hold every net to 0.5 ns."

[[allow]]
what = "constant_output"
names = ["dbru_data[32]"]
reason = "The DBRu word carries a reserved bit, always 0, between crc_ok and the report."

[[allow]]
what = "unread_input"
names = ["grant_data[34]", "grant_data[35]", "grant_data[36]", "grant_data[37]", "grant_data[38]", "grant_data[41]"]
reason = "Grant flags 6 to 2 are reserved and flag 9 (FEC) is not supported; the block ignores them."

# Crossings in shift mode
# The reset synchronizers are bypassed in test mode, so the tester's reset pins reach the flip-flops directly.
[[crossing]]
scheme = "other"
from = ["rst_line_n", "rst_reg_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers; the tester holds both resets inactive through shift and capture"

# Crossings in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_line_n"]
to = ["u_reset_line.stage1", "u_reset_line.stage2"]
modes = ["func"]
reason = "rst_line_n is asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset_reg.stage1", "u_reset_reg.stage2"]
modes = ["func"]
reason = "rst_reg_n is asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_line.stage2", "u_reset_reg.stage2"]
modes = ["func"]
reason = "each synchronized reset enters the other domain through a two-flop synchronizer, for assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.xack", "u_reg_port.xreq"]
reason = "four-phase request and acknowledge of the register bridge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xaddr", "u_reg_port.xwrite", "u_reg_port.xwdata"]
reason = "held by the register port while the request is raised, taken once the synchronized request qualifies them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.xrdata"]
reason = "held by the bridge while the acknowledge is raised, taken once the synchronized acknowledge qualifies it"

# Layout frozen against the start database
[frozen]
start = "build/flow/final/gtc_deframer.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_gem_delineator.corrected_event$_DFF_PP0_", "u_gem_delineator.ev_overrun_reject*",
          "u_gem_delineator.summary_delayed$_DFF_PP0_", "u_gem_delineator.withdraw_*",
          "u_ploam_queue.refused$_DFF_PP0_"]
reason = "ECO 1 adds delineator flip-flops (corrected_event, ev_overrun_reject and its copies, summary_delayed, withdraw_state, withdraw_found, withdraw_length) and ECO 5 the PLOAMu queue's refused flip-flop, all on existing clk_line leaf nets, so the clock tree gains these sinks and nothing else."

# ECO size targets
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_moved + cells_resized + cells_removed"
max = 200
