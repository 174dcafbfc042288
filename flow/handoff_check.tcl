# gtc_deframer read-back of the hand-off views of one mode and corner

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set sdc_path $::env(HANDOFF_SDC)
set check_dir $::env(HANDOFF_CHECK_DIR)

# Refuse anything but plain SDC commands
set sdc_commands {
    current_design set_units create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay
    set_max_delay set_false_path set_load set_driving_cell set_case_analysis set_timing_derate set_max_transition
}
set source [open $sdc_path]
set text [read $source]
close $source
set command ""
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command] || [string index $line end] eq "\\"} {
        continue
    }
    if {[regexp {^\s*([^#\s]\S*)} $command -> name] && $name ni $sdc_commands} {
        error "$sdc_path: $name is no plain SDC command of this hand-off"
    }
    set command ""
}

# Read the views and the constraints, and fail on every message that the reading gives
# A name that matches nothing is only a warning to the timer, and the constraint is then dropped.
source flow/handoff_messages.tcl
read_without_messages $check_dir/${mode}_${corner}_read.log "reading the views and $sdc_path" {
    source flow/handoff_read.tcl
    read_sdc $sdc_path
}

# Report the worst slack
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "read-back %s %s setup %.3f hold %.3f" $mode $corner $setup $hold]

# Compare every endpoint with the project's constraints
set project_path $check_dir/${mode}_${corner}_project.slack
if {![file exists $project_path]} {
    error "no endpoint slacks of the project's constraints in $project_path"
}
set readback_path $check_dir/${mode}_${corner}_readback.slack
write_endpoint_slacks $readback_path
foreach {name path} [list expected $project_path found $readback_path] {
    set slacks [open $path]
    set $name [dict create]
    foreach line [split [string trim [read $slacks]] \n] {
        dict set $name [lindex $line 0] [lrange $line 1 2]
    }
    close $slacks
}
if {[dict size $found] != [dict size $expected]} {
    error "[dict size $found] timed endpoints against [dict size $expected] with the project's constraints"
}
set largest 0.0
dict for {pin slacks} $expected {
    if {![dict exists $found $pin]} {
        error "$pin is no longer timed"
    }
    foreach want $slacks got [dict get $found $pin] side {setup hold} {
        if {$want eq $got} continue
        if {![string is double $want] || ![string is double $got] || abs($got - $want) > 0.001} {
            error "$pin $side slack $got against $want with the project's constraints"
        }
        set largest [expr {max($largest, abs($got - $want))}]
    }
}
puts [format "compared %d endpoints with the project's constraints: largest difference %.4f ns" \
    [dict size $expected] $largest]

# Report the worst paths between the registers of two clocks
# A timing view holds no path between its own clock pins. In shift mode the two clocks are timed in phase, so
# these slacks bound the skew that the chip may put between clk_line and clk_reg at the block's pins.
foreach {launch capture} {clk_line clk_reg clk_reg clk_line} {
    set slacks {}
    foreach delay {max min} {
        set path_ends [find_timing_paths -from [all_registers -clock $launch -clock_pins] \
            -to [all_registers -clock $capture -data_pins] -path_delay $delay]
        lappend slacks [expr {[llength $path_ends] ? [format %.3f [get_property [lindex $path_ends 0] slack]] : "-"}]
    }
    puts [format "registers %s %s from %s to %s: setup %s hold %s" $mode $corner $launch $capture {*}$slacks]
}

# Write every port's slacks for the read-back of the mode's timing model
source flow/handoff_ports.tcl
write_port_slacks $check_dir/${mode}_${corner}_ports.slack
puts "wrote the slacks of [llength [get_ports *]] ports"
