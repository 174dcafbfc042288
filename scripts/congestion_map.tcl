# Routing demand of each global-routing cell

source flow/common.tcl
read_timing_views
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Cell edges of the global-routing grid
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]
proc cell_index {edges value} {
    set low 0
    set high [expr {[llength $edges] - 2}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $edges $middle] <= $value} {
            set low $middle
        } else {
            set high [expr {$middle - 1}]
        }
    }
    return $low
}

# Tracks of each layer in each cell row or column, less the layer adjustment
set adjustment [dict create]
foreach {layer value} $layer_adjustments {
    dict set adjustment $layer $value
}
set layers {met1 met2 met3 met4}
foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set track_grid [$block findTrackGrid $layer]
    set positions [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]
    set edges [expr {$horizontal ? $ys : $xs}]
    set counts [lrepeat [expr {[llength $edges] - 1}] 0]
    foreach position $positions {
        set index [cell_index $edges $position]
        lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    set scale [expr {1.0 - [dict get $adjustment $layer_name]}]
    set tracks($layer_name) [lmap count $counts {expr {$count * $scale}}]
    set is_horizontal($layer_name) $horizontal
}

# Cells that a macro or an obstruction covers have no signal capacity
set covered [dict create]
proc cover {x1 y1 x2 y2} {
    set column_low [cell_index $::xs [expr {$x1 + 1}]]
    set column_high [cell_index $::xs [expr {$x2 - 1}]]
    set row_low [cell_index $::ys [expr {$y1 + 1}]]
    set row_high [cell_index $::ys [expr {$y2 - 1}]]
    for {set column $column_low} {$column <= $column_high} {incr column} {
        for {set row $row_low} {$row <= $row_high} {incr row} {
            dict set ::covered $column,$row 1
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        cover [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "met3"} {
        set box [$obstruction getBBox]
        cover [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Count the guides across each cell edge, horizontal and vertical layers apart
# A guide of one cell holds a pin or a via and crosses no edge. Each edge counts to the cell on its west or
# south side.
array set demand {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set layer_name [[$guide getLayer] getName]
        if {$layer_name ni $layers} {
            continue
        }
        set box [$guide getBox]
        set column_low [cell_index $xs [expr {[$box xMin] + 1}]]
        set column_high [cell_index $xs [expr {[$box xMax] - 1}]]
        set row_low [cell_index $ys [expr {[$box yMin] + 1}]]
        set row_high [cell_index $ys [expr {[$box yMax] - 1}]]
        if {$is_horizontal($layer_name)} {
            for {set column $column_low} {$column < $column_high} {incr column} {
                incr demand(h,$column,$row_low)
            }
        } else {
            for {set row $row_low} {$row < $row_high} {incr row} {
                incr demand(v,$column_low,$row)
            }
        }
    }
}
proc edge_demand {direction column row} {
    if {$direction eq "h"} {
        set before "h,[expr {$column - 1}],$row"
    } else {
        set before "v,$column,[expr {$row - 1}]"
    }
    set here $direction,$column,$row
    set count 0
    foreach key [list $before $here] {
        if {[info exists ::demand($key)]} {
            set count [expr {max($count, $::demand($key))}]
        }
    }
    return $count
}

# Write the use of each cell: crossings of its busier edge over the tracks in that direction
set stream [open $::env(CONGESTION_CSV) w]
puts $stream "columns,$columns,rows,$rows"
set busiest 0.0
set over 0
for {set row 0} {$row < $rows} {incr row} {
    set values {}
    for {set column 0} {$column < $columns} {incr column} {
        if {[dict exists $covered $column,$row]} {
            lappend values -1
            continue
        }
        set use 0.0
        foreach direction {h v} {
            set capacity 0.0
            foreach layer_name $layers {
                if {($direction eq "h") == $is_horizontal($layer_name)} {
                    set capacity [expr {$capacity + [lindex $tracks($layer_name) [expr {$direction eq "h" ? $row : $column}]]}]
                }
            }
            set count [edge_demand $direction $column $row]
            if {$capacity > 0} {
                set use [expr {max($use, $count / $capacity)}]
            }
        }
        set busiest [expr {max($busiest, $use)}]
        if {$use > 1.0} {
            incr over
        }
        lappend values [format %.3f $use]
    }
    puts $stream [join $values ,]
}
close $stream
puts [format "congestion map: %d by %d cells, busiest %.2f, %d cells over capacity" $columns $rows $busiest $over]
