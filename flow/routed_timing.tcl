# gtc_deframer routed timing

source flow/common.tcl
set mode $::env(ROUTED_MODE)
set corner $::env(ROUTED_CORNER)
set routed_def $build_dir/final/gtc_deframer.def

# Read the corner's views and the routed layout
# One mode and one corner a session, because the port delays count from the register nearest the mean clock
# arrival, which a session of several corners picks for all of them at once.
read_liberty [dict get [list $slow_corner $slow_liberty $fast_corner $fast_liberty] $corner]
foreach master $sram_masters {
    read_liberty $views_dir/$master.lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $views_dir/$master.lef
}
read_def $routed_def
puts "read $routed_def"

# Give every cut the kit's resistance
source flow/cut_resistances.tcl

# Extract the corner's bound with OpenRCX
# The router's own extraction finds about 6% more capacitance on the same rules, which put setup 0.26 ns
# under sign-off's on ECO 1 and hold 16 ps over it, so the routed reports take this extractor, as sign-off does.
# The functional session extracts and the shift session reads its file.
set spef_dir $build_dir/routed
set spef $spef_dir/gtc_deframer_$corner.spef
if {$mode eq "func"} {
    file mkdir $spef_dir
    define_process_corner -ext_model_index 0 routed
    extract_parasitics -ext_model_file [dict get [list $slow_corner $rc_rules_max $fast_corner $rc_rules_min] $corner]
    write_spef $spef
}

# Time the mode on the extracted wires
# The constraints ask for clock arrivals as they are read, so the wires are read before them and again after.
read_spef $spef
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]
read_spef $spef

# Report slack and the worst paths
set scene ${mode}_$corner
set line [format "%s wns_ns %.3f tns_ns %.3f hold_ns %.3f hold_tns_ns %.3f" $scene \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
set summary [open $build_dir/routed_${scene}.rpt w]
puts $summary $line
close $summary
puts $line
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/routed_${scene}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/routed_${scene}_hold.rpt
