# Horizontal crossings of cuts through both macro rows

source flow/common.tcl
read_timing_views
read_db $::env(CROSSING_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set cuts $::env(CROSSING_CUTS)
set report_path $::env(CROSSING_REPORT)

# Snap each cut to a global-routing cell edge
# A guide of one cell holds a via or a turn and crosses nothing, so only guides that reach over the edge count.
set gcell_x {}
foreach grid [[$block getGCellGrid] getGridX] {
    lappend gcell_x [microns $grid]
}
proc snap_cut {x} {
    set best [lindex $::gcell_x 0]
    foreach edge $::gcell_x {
        if {abs($edge - $x) < abs($best - $x)} {
            set best $edge
        }
    }
    return $best
}

# Free spans of a cut: the die's height less every macro that the cut passes through
proc free_spans {x} {
    set core [[ord::get_db_block] getDieArea]
    set bottom [microns [$core yMin]]
    set top [microns [$core yMax]]
    set blocked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[microns [$box xMin]] < $x && $x < [microns [$box xMax]]} {
            lappend blocked [list [microns [$box yMin]] [microns [$box yMax]] [$inst getName]]
        }
    }
    set spans {}
    set y $bottom
    foreach macro [lsort -real -index 0 $blocked] {
        lassign $macro low high
        if {$low > $y} {
            lappend spans [list $y $low]
        }
        set y [expr {max($y, $high)}]
    }
    if {$top > $y} {
        lappend spans [list $y $top]
    }
    return $spans
}

# Tracks of a layer inside a span
proc span_tracks {layer_name low high} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set count 0
    foreach y [$grid getGridY] {
        set y [microns $y]
        if {$y > $low && $y < $high} {
            incr count
        }
    }
    return $count
}

# Count the guides that cross each cut, by layer and span
# A guide is a column of routing cells, which need not line up with a macro edge, so it counts in the span that
# it overlaps.
set report [open $report_path w]
puts $report [format "%-8s %-6s %-22s %8s %8s %8s" cut_um layer span_um tracks demand share]
foreach wanted $cuts {
    set x [snap_cut $wanted]
    set spans [free_spans $x]
    foreach layer_name {met1 met3} {
        set demand [lrepeat [llength $spans] 0]
        set outside 0
        foreach net [$block getNets] {
            foreach guide [$net getGuides] {
                if {[[$guide getLayer] getName] ne $layer_name} {
                    continue
                }
                set box [$guide getBox]
                if {!([microns [$box xMin]] < $x && $x < [microns [$box xMax]])} {
                    continue
                }
                set box_low [microns [$box yMin]]
                set box_high [microns [$box yMax]]
                set found 0
                for {set index 0} {$index < [llength $spans]} {incr index} {
                    lassign [lindex $spans $index] low high
                    if {$box_high > $low && $box_low < $high} {
                        lset demand $index [expr {[lindex $demand $index] + 1}]
                        set found 1
                        break
                    }
                }
                if {!$found} {
                    incr outside
                    puts [format "over a macro: %s %s %.1f %.1f %.1f %.1f" [$net getName] $layer_name \
                        [microns [$box xMin]] $box_low [microns [$box xMax]] $box_high]
                }
            }
        }
        set total_tracks 0
        set total_demand 0
        foreach span $spans count $demand {
            lassign $span low high
            set tracks [span_tracks $layer_name $low $high]
            incr total_tracks $tracks
            incr total_demand $count
            set share [expr {$tracks ? double($count) / $tracks : 0}]
            puts $report [format "%-8.1f %-6s %-22s %8d %8d %8.2f" $x $layer_name \
                [format "%.1f-%.1f" $low $high] $tracks $count $share]
        }
        puts $report [format "%-8.1f %-6s %-22s %8d %8d %8.2f" $x $layer_name total $total_tracks $total_demand \
            [expr {$total_tracks ? double($total_demand) / $total_tracks : 0}]]
        if {$outside} {
            error "$outside guides on $layer_name cross x $x over a macro"
        }
    }
}
close $report
puts "wrote $report_path"
