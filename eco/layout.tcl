# ECO on a routed layout

source flow/common.tcl
read_corner_views
read_db $::env(ECO_START)
puts "opened start database $::env(ECO_START)"
set ::clock_tree_built 1
read_mode_constraints

# Apply the netlist edits
source $::env(ECO_EDITS)

# Name the ECO's fill cells after it, as ECO1_, ECO2_ or ECO3_
set eco_prefix [string toupper $::env(ECO_NAME)]_
source eco/finish.tcl
