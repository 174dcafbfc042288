# gtc_deframer hand-off timing view of one mode and corner

source flow/common.tcl
set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff_dir $build_dir/handoff
set check_dir $build_dir/handoff_check
file mkdir $handoff_dir $check_dir

# Read the corner's views and the final database
set corner_liberty [dict create \
    ss_100C_1v60 $slow_liberty \
    tt_025C_1v80 $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff_n40C_1v95 $fast_liberty]
read_liberty [dict get $corner_liberty $corner]
foreach master $sram_masters {
    read_liberty $views_dir/$master.lib
}
read_db $build_dir/final/gtc_deframer.odb

# Time the routed design with the mode's constraints
# One corner and one mode a session, so that the view gets that corner's clock-to-output and that mode's case
# analysis and no other. The parasitics are the hand-off SPEF of the corner, which matches sign-off's extraction.
set ::handoff_views 1
set ::clock_tree_built 1
read_sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
read_spef $handoff_dir/gtc_deframer_$corner.spef

# Time gates as the chip's timer does
# The tool-specific settings live in the file that HANDOFF_TIMING_HOOK names.
if {![info exists ::env(HANDOFF_TIMING_HOOK)] || ![file readable $::env(HANDOFF_TIMING_HOOK)]} {
    error "HANDOFF_TIMING_HOOK names no readable file"
}
source $::env(HANDOFF_TIMING_HOOK)

# Write the timing view under the library name of its file
set model_path $::env(HANDOFF_MODEL)
write_timing_model -library_name [file rootname [file tail $model_path]] $model_path
puts "wrote $model_path"

# Write the abstract and netlist once
# The abstract blocks the whole die on every layer, keep-out included. The flow cuts the keep-out out of it
# afterwards and hands that copy off.
if {$corner eq $slow_corner && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $check_dir/gtc_deframer_written.lef
    write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $handoff_dir/gtc_deframer.v
}
puts "wrote hand-off views of $mode at $corner"
