# gtc_deframer hand-off parasitics of one corner

source flow/config.tcl
set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Read the routed layout
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $views_dir/$master.lef
}
read_def $build_dir/final/gtc_deframer.def

# Give every cut the kit's resistance
source flow/cut_resistances.tcl

# Extract with the corner's rules
set corner_rules [dict create ss_100C_1v60 $rc_rules_max tt_025C_1v80 $rc_rules_nom ff_n40C_1v95 $rc_rules_min]
extract_parasitics -ext_model_file [dict get $corner_rules $corner]
write_spef $handoff_dir/gtc_deframer_$corner.spef
puts "wrote hand-off parasitics of $corner"
