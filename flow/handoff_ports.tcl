# gtc_deframer port slacks of a timing session

# Write the worst setup and hold slack of each port and capturing clock, for a rising and a falling edge at the port
# Each line holds the port, its direction, the clock, then setup rise, setup fall, hold rise and hold fall, with -
# where no path passes the port with that edge. The timer gives the worst path of each capturing clock, so a port
# timed against both clocks, as scan_en is in shift mode, is compared arc by arc. A port that no path passes gets
# one line with the clock -.
proc write_port_slacks {path} {
    set out [open $path w]
    foreach name [lsort [lmap port [get_ports *] {get_full_name $port}]] {
        set port [get_ports $name]
        set direction [get_property $port direction]
        set side [expr {$direction eq "input" ? "from" : "to"}]
        set slacks [dict create]
        set column 0
        foreach delay {max min} {
            foreach edge {rise fall} {
                foreach path_end [find_timing_paths -${edge}_$side $port -path_delay $delay] {
                    set clock [get_property $path_end endpoint_clock]
                    set clock [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
                    if {![dict exists $slacks $clock]} {
                        dict set slacks $clock {- - - -}
                    }
                    set slack [get_property $path_end slack]
                    set kept [lindex [dict get $slacks $clock] $column]
                    if {$kept eq "-" || $slack < $kept} {
                        dict set slacks $clock [lreplace [dict get $slacks $clock] $column $column [format %.6f $slack]]
                    }
                }
                incr column
            }
        }
        if {[dict size $slacks] == 0} {
            puts $out "$name $direction - - - - -"
        }
        foreach clock [lsort [dict keys $slacks]] {
            puts $out "$name $direction $clock [join [dict get $slacks $clock]]"
        }
    }
    close $out
}

# Read a file of port slacks into a dictionary of port to {direction {clock slacks ...}}
proc read_port_slacks {path} {
    if {![file exists $path]} {
        error "no port slacks in $path"
    }
    set source [open $path]
    set ports [dict create]
    foreach line [split [string trim [read $source]] \n] {
        if {[llength $line] != 7} {
            close $source
            error "$path: unexpected line: $line"
        }
        lassign $line name direction clock
        if {[dict exists $ports $name] && [lindex [dict get $ports $name] 0] ne $direction} {
            close $source
            error "$path: $name is given two directions"
        }
        set clocks [expr {[dict exists $ports $name] ? [lindex [dict get $ports $name] 1] : {}}]
        if {$clock ne "-"} {
            dict set clocks $clock [lrange $line 3 6]
        }
        dict set ports $name [list $direction $clocks]
    }
    close $source
    return $ports
}
