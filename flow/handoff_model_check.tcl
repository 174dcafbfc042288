# gtc_deframer read-back of the hand-off timing model of one mode and corner

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set check_dir $::env(HANDOFF_CHECK_DIR)
set model_path $::env(HANDOFF_MODEL)
set sdc_path $::env(HANDOFF_SDC)
set tolerance $::env(HANDOFF_MODEL_TOLERANCE)
source flow/handoff_ports.tcl

# Read the flat timing of every port under the same constraints
set flat [read_port_slacks $check_dir/${mode}_${corner}_ports.slack]

# Wrap the model in a netlist with the block's ports
set widths [dict create]
set directions [dict create]
dict for {name info} $flat {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend widths $base $bit
        set name $base
    }
    dict set directions $name [lindex $info 0]
}
set declarations {}
set connections {}
dict for {name direction} $directions {
    set range ""
    if {[dict exists $widths $name]} {
        set bits [dict get $widths $name]
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "    $direction $range$name;"
    lappend connections [format ".%s(%s)" $name $name]
}
set wrapper_path $check_dir/model_${mode}_$corner.v
set wrapper [open $wrapper_path w]
puts $wrapper "module gtc_deframer_model ([join [dict keys $directions] {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "    gtc_deframer u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

# Keep the constraints on ports and clocks
# Derates, clocks, port delays, loads, drivers and case analysis apply to the model as to the flat design.
# Commands that name inner pins or the SRAMs' views have nothing to bind to in the model.
set source [open $sdc_path]
set text [read $source]
close $source
set kept {}
set command ""
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command] || [string index $line end] eq "\\"} {
        continue
    }
    set command [string trim $command]
    if {$command ne "" && ![string match "#*" $command] && ![string match "current_design*" $command] \
            && ![string match "*get_pins*" $command] && ![string match "*get_lib_cells*" $command]} {
        lappend kept $command
    }
    set command ""
}
set model_sdc $check_dir/model_${mode}_$corner.sdc
set constraints [open $model_sdc w]
puts $constraints [join $kept \n]
close $constraints

# Read the kit's cells, the model and its constraints, and fail on every message that the reading gives
source flow/handoff_messages.tcl
read_without_messages $check_dir/model_${mode}_${corner}_read.log "reading $model_path and its constraints" {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $model_path
    read_verilog $wrapper_path
    link_design gtc_deframer_model
    read_sdc $model_sdc
}
puts "read $model_path with the port constraints of $sdc_path"

# Check that the model has exactly the block's ports
set model_ports [lsort [lmap pin [get_pins u_block/*] {get_property $pin lib_pin_name}]]
set block_ports [lsort [dict keys $flat]]
if {$model_ports ne $block_ports} {
    error "the model has [llength $model_ports] pins and the netlist [llength $block_ports] ports, or their names differ"
}

# Leave out the clock ports and the ports that a path exception names
# A clock port's slack is that of the block's inner paths, which the model holds only as a minimum period. The
# exceptions on ports bound the resets without clock latency, and the model's arcs already hold that latency.
set left_out {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend left_out [get_full_name $source]
    }
}
foreach command $kept {
    if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path)} $command]} {
        foreach {all names} [regexp -all -inline {get_ports \{([^\}]*)\}} $command] {
            lappend left_out {*}$names
        }
    }
}
set left_out [lsort -unique $left_out]

# Time every port through the model
set model_path_slacks $check_dir/model_${mode}_${corner}_ports.slack
write_port_slacks $model_path_slacks
set model [read_port_slacks $model_path_slacks]

# Compare each port's setup and hold slack, by clock and edge, with the flat design's
set checks {setup rise setup fall hold rise hold fall}
set worst [dict create]
set faults {}
set compared 0
dict for {name info} $flat {
    if {$name in $left_out} {
        continue
    }
    lassign $info direction expected
    if {![dict exists $model $name]} {
        lappend faults "$name is not a port of the model"
        continue
    }
    set found [lindex [dict get $model $name] 1]
    foreach clock [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
        set want_slacks [expr {[dict exists $expected $clock] ? [dict get $expected $clock] : {- - - -}}]
        set got_slacks [expr {[dict exists $found $clock] ? [dict get $found $clock] : {- - - -}}]
        foreach want $want_slacks got $got_slacks {check edge} $checks {
            if {$want eq "-" && $got eq "-"} {
                continue
            }
            if {$want eq "-" || $got eq "-"} {
                lappend faults "$name $check $edge at $clock: slack $got from the model against $want flat"
                continue
            }
            incr compared
            set difference [expr {$got - $want}]
            set group "$direction $check"
            if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
                dict set worst $group [list $difference "$name $edge at $clock"]
            }
            if {abs($difference) > $tolerance} {
                lappend faults [format "%s %s %s at %s: slack %.4f from the model against %.4f flat" \
                    $name $check $edge $clock $got $want]
            }
        }
    }
}
puts [format "model %s %s: %d slacks of %d ports compared, left out: %s" $mode $corner $compared \
    [expr {[dict size $flat] - [llength $left_out]}] [join $left_out {, }]]
dict for {group item} [lsort -stride 2 -index 0 $worst] {
    puts [format "model %s %s %s: worst difference %+.4f ns at %s" $mode $corner $group {*}$item]
}
if {$compared == 0} {
    error "no port slack compared"
}
if {[llength $faults]} {
    error "[llength $faults] port slacks differ by more than $tolerance ns or are timed on one side only, first: [lindex $faults 0]"
}
puts "model $mode $corner within $tolerance ns of flat timing at every port"
