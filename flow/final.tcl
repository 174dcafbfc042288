# gtc_deframer fill, final database and routed timing

source flow/common.tcl
open_stage [expr {[info exists ::env(FINAL_START)] && $::env(FINAL_START) ne "" ? $::env(FINAL_START) : "detail_route"}] corners
set ::clock_tree_built 1
read_mode_constraints

# Fill the rows and join every supply pin
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the final database and DEF
# Extraction drops the router's metal patches, so the files are written ahead of it.
file mkdir $build_dir/final
write_db $build_dir/final/gtc_deframer.odb
write_def $build_dir/final/gtc_deframer.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/final/gtc_deframer.v

# Time the routed design on the kit's own extraction rules
# The slow scenes take the maximum rules and the fast ones the minimum, as sign-off does.
foreach {bound rules corner} [list max $rc_rules_max $slow_corner min $rc_rules_min $fast_corner] {
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/final/gtc_deframer.$bound.spef
    foreach mode {func shift} {
        read_spef -corner ${mode}_$corner $build_dir/final/gtc_deframer.$bound.spef
    }
}
report_scene_timing final
set clock_report_path $build_dir/final_clock.rpt
source scripts/clock_report.tcl
