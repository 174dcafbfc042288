# ECO 3 on the routed revision B layout

source flow/common.tcl
read_corner_views
read_db $::env(ECO_START)
puts "opened start database $::env(ECO_START)"
set ::clock_tree_built 1
read_mode_constraints

# Apply the netlist edits
source $::env(ECO_EDITS)

set eco_prefix ECO3_
source eco/finish.tcl
