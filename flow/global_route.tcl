# gtc_deframer global routing and antenna repair

source flow/common.tcl
open_stage repair corners
set ::clock_tree_built 1
read_mode_constraints
set_dont_use [concat $dont_use_cells $repair_dont_use]
pad_npc_cells

# Route signals on met1 to met4 with reduced capacity on the lower layers
# Less capacity on met1 and met2 leaves room for pin access and cuts the detailed router's work.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/congestion.rpt -verbose

# Repair timing on the global routes at both corners
estimate_parasitics -global_routing
report_scene_timing global_route_before_repair
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental

# Repair antennas with a margin below the allowed ratios
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

estimate_parasitics -global_routing
report_scene_timing global_route

save_stage global_route
