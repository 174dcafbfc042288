# gtc_deframer hand-off constraints of one mode and corner

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
file mkdir $check_dir
source flow/handoff_read.tcl

# Time the routed design with the project's constraints
set ::clock_tree_built 1
read_sdc constraints/gtc_deframer_$mode.sdc
set_propagated_clock [all_clocks]
write_endpoint_slacks $check_dir/${mode}_${corner}_project.slack
puts [format "project constraints %s %s setup %.3f hold %.3f" $mode $corner [worst_slack -max] [worst_slack -min]]

# Write the constraints as the timer holds them
set written $check_dir/${mode}_${corner}_written.sdc
write_sdc -digits 6 $written

# Clock arrival at a register pin: {early late} of the rising edge
proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at $pin"
    }
    list $early $late
}

# Resolve the port budgets to numbers
# The project's constraints count each budget from one register's clock pin (-reference_pin), which not every
# timer reads. Fold that pin's arrival at this corner into the delay, late for -max and early for -min, which
# is how the timer takes the pin for inputs and outputs alike.
set source [open $written]
set lines [split [read $source] \n]
close $source
set sdc_path $handoff_dir/gtc_deframer_${mode}_$corner.sdc
set sdc [open $sdc_path w]
puts $sdc "# gtc_deframer $mode constraints at $corner"
puts $sdc "# Written by flow/handoff_sdc.tcl from constraints/gtc_deframer_$mode.sdc on the routed design, with the"
puts $sdc "# port budgets counted from the mean clock arrival of this corner."
puts $sdc "set_units -time ns -capacitance pF"
set resolved 0
foreach line $lines {
    if {[regexp {^set_(input|output)_delay ([-0-9.e]+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> direction delay clock options pin targets]} {
        lassign [rise_arrival $pin $clock] early late
        set arrival [expr {[string match *-max* $options] ? $late : $early}]
        set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        set line [format "set_%s_delay %.6f -clock \[get_clocks {%s}\] %s%s" $direction $delay $clock $options $targets]
        incr resolved
    } elseif {[string match *-reference_pin* $line]} {
        error "reference pin left in: $line"
    } elseif {[string match "#*" $line] || $line eq ""} {
        continue
    }
    puts $sdc $line
}
close $sdc
puts "wrote $sdc_path with $resolved port delays resolved"
