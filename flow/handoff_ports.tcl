# gtc_deframer port slacks of a timing session

# Write the worst setup and hold slack of each port, for a rising and a falling edge at the port
# Each line holds the port, its direction, then setup rise, setup fall, hold rise and hold fall, with - where no
# path passes the port with that edge.
proc write_port_slacks {path} {
    set out [open $path w]
    foreach name [lsort [lmap port [get_ports *] {get_full_name $port}]] {
        set port [get_ports $name]
        set direction [get_property $port direction]
        set side [expr {$direction eq "input" ? "from" : "to"}]
        set slacks {}
        foreach delay {max min} {
            foreach edge {rise fall} {
                set path_ends [find_timing_paths -${edge}_$side $port -path_delay $delay]
                if {[llength $path_ends]} {
                    lappend slacks [format %.6f [get_property [lindex $path_ends 0] slack]]
                } else {
                    lappend slacks -
                }
            }
        }
        puts $out "$name $direction [join $slacks]"
    }
    close $out
}

# Read a file of port slacks into a dictionary of port to {direction slacks}
proc read_port_slacks {path} {
    if {![file exists $path]} {
        error "no port slacks in $path"
    }
    set source [open $path]
    set ports [dict create]
    foreach line [split [string trim [read $source]] \n] {
        if {[llength $line] != 6} {
            close $source
            error "$path: unexpected line: $line"
        }
        dict set ports [lindex $line 0] [list [lindex $line 1] [lrange $line 2 5]]
    }
    close $source
    return $ports
}
