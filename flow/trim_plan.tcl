# gtc_deframer hold-cell trim plan for the scan inputs

source flow/common.tcl
open_stage detail_route

# Extract the routed wires at the slow corner
# Extraction drops the router's metal patches, so this session only writes the plan, which the trim stage
# applies to the routed database. Repair sees the scan inputs' port delays from one reference register for both
# corners, so its hold cells on those paths overshoot at ff and take setup at ss. Only a session of one corner times
# them as sign-off does.
source flow/cut_resistances.tcl
file mkdir $build_dir/trim
set spef $build_dir/trim/gtc_deframer_$slow_corner.spef
define_process_corner -ext_model_index 0 trim
extract_parasitics -ext_model_file $rc_rules_max
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Smaller steps of each delay cell, same footprint height and pins A and X
set delay_steps {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd2_1
    sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd1_1
}

# List the hold cells of a path with their delay, largest first
proc path_hold_cells {path} {
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[regexp {^(hold[0-9]+)/X$} [get_full_name $pin] -> inst] && $previous ne ""} {
            lappend cells [list $inst [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    lsort -real -decreasing -index 1 $cells
}

# Step one cell of a path down
# The largest delay cell that has a smaller step is taken first, and a hold buffer is removed only where no delay
# cell is left to step. A stepped cell keeps its place, so only its nets are routed again.
proc step_down {path} {
    foreach entry [path_hold_cells $path] {
        set name [lindex $entry 0]
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        if {[dict exists $::delay_steps $master]} {
            set smaller [dict get $::delay_steps $master]
            replace_cell [get_cells $name] $smaller
            puts [format "trim: %s %s -> %s (%.3f ns at ss)" $name $master $smaller [lindex $entry 1]]
            return $name
        }
    }
    foreach entry [path_hold_cells $path] {
        set name [lindex $entry 0]
        set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} $master]} {
            remove_buffers $name
            lappend ::removed $name
            puts [format "trim: %s %s removed (%.3f ns at ss)" $name $master [lindex $entry 1]]
            return $name
        }
    }
    return ""
}

# Trim each scan input under the setup margin, with a little over it to spare for the new wires
set trim_guard 0.02
set trimmed {}
set removed {}
foreach port [get_ports scan_in*] {
    set name [get_full_name $port]
    while {1} {
        set path [find_timing_paths -from $port -path_delay max]
        set slack [get_property $path slack]
        if {$slack >= $setup_margin + $trim_guard} {
            break
        }
        set inst [step_down $path]
        if {$inst eq ""} {
            puts [format "trim: %s at %.3f ns, no hold cell left to step down" $name $slack]
            break
        }
        lappend trimmed $inst
    }
    puts [format "trim: %s setup %.3f ns at ss" $name [get_property [find_timing_paths -from $port -path_delay max] slack]]
}

# Write the plan, one cell and its new master a line
set plan [open $build_dir/trim/plan.txt w]
foreach name [lsort -unique $trimmed] {
    if {$name in $removed} {
        puts $plan "$name remove"
    } else {
        puts $plan "$name [[[[ord::get_db_block] findInst $name] getMaster] getName]"
    }
}
close $plan
puts "trim: [llength [lsort -unique $trimmed]] cells stepped down"

