# Front-end path slack at the slow corner

source flow/common.tcl
open_stage $::env(PATHS_STAGE)
read_func_constraints
if {$::env(PATHS_STAGE) in {placed scan_stitch global_place}} {
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    estimate_parasitics -global_routing
}

# Worst setup slack of the block and of each group
# The header loop is the syndrome cycle and the correction, PLI and next-position cycle behind it. The
# correlator is every register of the delimiter search. Data pins only, so that reset recovery stays out.
set groups {
    block {} {}
    header_syndrome {} {u_gem_delineator\/u_hec_decoder*\/syndrome*/D}
    header_next_position {u_gem_delineator\/u_hec_decoder*\/syndrome*} {u_gem_delineator\/remaining*/D u_gem_delineator\/mode*/D}
    correlator {} {u_delimiter_search\/*/D}
    aligner {} {u_burst_aligner\/*/D}
    parser {} {u_burst_parser\/*/D}
}
set report [open $::env(PATHS_REPORT) w]
foreach {name from to} $groups {
    set options [list -path_delay max -sort_by_slack]
    if {$to ne ""} {
        lappend options -to [get_pins $to]
    }
    if {$from ne ""} {
        lappend options -from [get_cells $from]
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
        error "no path found for $name"
    }
    set path [lindex $paths 0]
    set line [format "%-22s slack_ns %7.3f endpoint %s" $name [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
    puts $report $line
    puts $line
}
close $report
