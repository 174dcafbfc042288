# gtc_deframer timing repair after the clock trees

source flow/common.tcl
open_stage cts corners
set ::clock_tree_built 1
read_mode_constraints

# Bar the slowest delay cell from repair
# Hold repair put it on scan inputs, whose 10 ns budget leaves under 3 ns inside the block: it cost 1.16 ns
# at the slow corner to win 0.2 ns of hold at the fast one.
set_dont_use [concat $dont_use_cells $repair_dont_use]

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Repair slew and load left by the trees
# Sign-off extracts with the kit's own rules, which give about a tenth more capacitance than the flow's, so
# slew and load keep a margin below their limits.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Repair setup at the slow corner, then hold at the fast one
# The hold margin covers the gap between placement estimates and extracted wires at the fast corner. Hold
# repair keeps the setup margin too, since its delay cells on the scan inputs otherwise spend it.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalize
pad_npc_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scene_timing repair

save_stage repair
