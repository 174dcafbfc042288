# gtc_deframer cells by unit (gatesyn)

set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set words [lrange $argv 2 end]
set first [lsearch -exact $words --]
set liberty_files [lrange $words 0 [expr {$first - 1}]]
set words [lrange $words [expr {$first + 1}] end]
set second [lsearch -exact $words --]
set lef_files [lrange $words 0 [expr {$second - 1}]]
set rtl_files [lrange $words [expr {$second + 1}] end]
file mkdir $out_dir
set_thread_count 4

# Libraries and cells as in the block's synthesis
read_liberty $liberty_files
read_lef $lef_files
set_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dl* sky130_fd_sc_hd__clkdly*
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__macro*
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# Keep each unit of the plan as a module of its own
# Logic is not optimized across the unit borders here, so the total can differ a little from the flat netlist.
set_keep_hierarchy {
    line_input delimiter_search burst_aligner grant_tracker burst_parser ploam_queue dbru_queue
    gem_delineator error_counters reassembly reg_file reg_bridge reg_port
}
read_rtl -top gtc_deframer $rtl_files
read_sdc -read_dir /opt/signoff $sdc
synthesize
report_cell_usage > [file join $out_dir unit_cells.rpt]
puts "wrote [file join $out_dir unit_cells.rpt]"
