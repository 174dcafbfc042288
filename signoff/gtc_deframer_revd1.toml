include = "signoff/gtc_deframer.limits.toml"
name = "gtc_deframer-revd1"
design = "build/eco/revd1/design.json"

# The frozen group's bad inputs run with -D layout=FOLDER.
[vars]
layout = "build/eco/revd1/layout/final"

[files]
synth = "build/eco/revd1/synth/gtc_deframer.v"
def = "$layout/gtc_deframer.def"
gds = "$layout/gtc_deframer.gds"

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
models = ["tb/cells/sky130_fd_sc_hd__sdlclkp_1.v", "rtl/cells/sky130_fd_sc_hd__conb_1.v"]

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

# Layout frozen against revision D: metal only, and no change on li1 or from via3 up
[frozen]
start = "build/revd/final/gtc_deframer.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "ECO 4 and ECO 5 use spare cells, the ID tie cells and rewired cells of revision D, and change mcon to met3 alone. li1 is left out of the layers because they count each new mcon via's li1 pad, which lies inside a cell pin, as an li1 change; make revd1-li1-check holds li1 instead."

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_moved + cells_resized + cells_removed"
max = 0

# Setup at ss no more than 50 ps under revision D's +0.505 ns (signoff-revd-1)
[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.455
