# gtc_deframer spare cells

source flow/common.tcl
open_stage global_place
read_func_constraints
set block [ord::get_db_block]
set db [ord::get_db]
foreach setting {spare_cells spare_groups spare_macro_halo spare_search_radius metal_id_pattern metal_id_bits} {
    if {![info exists $setting]} {
        error "the layout settings give no $setting"
    }
}

proc plain_name {inst} {
    string map [list "\\/" "/"] [$inst getName]
}

# Keep the stepping number's tie cells
# Tie repair would give each ID bit a new tie cell and remove the wrapper's own, so the bits could no longer be
# changed in metal. Tie repair passes over a dont_touch tie cell.
set id_cells {}
foreach inst [$block getInsts] {
    if {[string match $metal_id_pattern [plain_name $inst]]} {
        $inst setDoNotTouch 1
        lappend id_cells [plain_name $inst]
    }
}
if {[llength $id_cells] != $metal_id_bits} {
    error "[llength $id_cells] cells match $metal_id_pattern, expected $metal_id_bits"
}
puts "dont_touch on [llength $id_cells] ID cells: [lsort -dictionary $id_cells]"

# Find the unit of a flip-flop
# A flip-flop belongs to the longest unit prefix that matches, so the reassembly's own group leaves out the queues
# that have groups of their own.
set units [lsort -unique [lmap {unit clock count} $spare_groups {set unit}]]
proc unit_of {name} {
    set found ""
    foreach unit $::units {
        if {[string match "$unit/*" $name] && [string length $unit] > [string length $found]} {
            set found $unit
        }
    }
    return $found
}

# Collect the scan flip-flops of each unit and clock
set flops [dict create]
set clock_flops [dict create]
foreach clock [lsort -unique [lmap {unit clock count} $spare_groups {set clock}]] {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict lappend clock_flops $clock $flop
        set unit [unit_of [plain_name $inst]]
        if {$unit ne ""} {
            dict lappend flops "$unit $clock" $flop
        }
    }
}

# Pick a target in each slice of a unit
# The flip-flops are cut along the unit's longer side into slices of equal count, one a group. Each target is the
# flip-flop nearest its slice's centroid, so that a unit spread over two regions gets no target between them.
proc slice_targets {flops count} {
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $flops]
    set total [llength $sorted]
    set targets {}
    for {set slice 0} {$slice < $count} {incr slice} {
        set members [lrange $sorted [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
        set cx [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / double([llength $members])}]
        set cy [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / double([llength $members])}]
        set nearest [lindex [lsort -real -index 0 [lmap flop $members {
            list [expr {hypot([lindex $flop 1] - $cx, [lindex $flop 2] - $cy)}] [lindex $flop 1] [lindex $flop 2]
        }]] 0]
        lappend targets [lrange $nearest 1 2]
    }
    return $targets
}

# Map the placement fill on bins
set bin [dbu 10.0]
set core [$block getCoreArea]
set die [$block getDieArea]
set columns [expr {[$die xMax] / $bin + 1}]
set bin_rows [expr {[$die yMax] / $bin + 1}]
array set fill {}
proc add_fill {inst} {
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $::bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $::bin}]
    if {![info exists ::fill($key)]} {
        set ::fill($key) 0.0
    }
    set ::fill($key) [expr {$::fill($key) + [$box getDX] * double([$box getDY])}]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        add_fill $inst
    }
}

# Block the bins outside the core, in the keep-out, in a macro halo and under the channel blockages
set halo [dbu $spare_macro_halo]
set closed {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend closed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
array set blocked {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $bin_rows} {incr row} {
        set x1 [expr {$column * $bin}]
        set y1 [expr {$row * $bin}]
        set x2 [expr {$x1 + $bin}]
        set y2 [expr {$y1 + $bin}]
        if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
            set blocked($column,$row) 1
            continue
        }
        foreach box $closed {
            lassign $box bx1 by1 bx2 by2
            if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
                set blocked($column,$row) 1
                break
            }
        }
    }
}

# Size a group's footprint
# The cells of a group are packed into four rows, with the group's own tie cell.
set tie_master [$db findMaster $tie_cell]
set masters {}
set group_width 0
foreach {kind master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for spare $kind"
    }
    lappend masters $kind $master
    incr group_width [$master getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group_rows 4
set group_width [expr {($group_width + [$tie_master getWidth]) / $group_rows + 6 * $site_width}]
set span_columns [expr {($group_width + $bin - 1) / $bin}]
set span_rows [expr {($group_rows * $row_height + $bin - 1) / $bin}]

# Choose the emptiest open footprint near a target
# Distance counts against emptiness so that a group stays by its target when the unit's region is evenly full.
proc free_spot {x y} {
    set reach [expr {int(ceil([dbu $::spare_search_radius] / double($::bin)))}]
    set best ""
    set best_score Inf
    set home_column [expr {$x / $::bin - $::span_columns / 2}]
    set home_row [expr {$y / $::bin - $::span_rows / 2}]
    for {set column [expr {$home_column - $reach}]} {$column <= $home_column + $reach} {incr column} {
        for {set row [expr {$home_row - $reach}]} {$row <= $home_row + $reach} {incr row} {
            set distance [expr {hypot($column - $home_column, $row - $home_row) * $::bin}]
            if {$distance > [dbu $::spare_search_radius]} {
                continue
            }
            set area 0.0
            set open 1
            for {set i 0} {$i < $::span_columns && $open} {incr i} {
                for {set j 0} {$j < $::span_rows} {incr j} {
                    set key [expr {$column + $i}],[expr {$row + $j}]
                    if {$column + $i < 0 || $row + $j < 0 || [info exists ::blocked($key)]} {
                        set open 0
                        break
                    }
                    if {[info exists ::fill($key)]} {
                        set area [expr {$area + $::fill($key)}]
                    }
                }
            }
            if {!$open} {
                continue
            }
            set density [expr {$area / ($::span_columns * $::span_rows * double($::bin) * $::bin)}]
            set score [expr {$density + 0.25 * $distance / [dbu $::spare_search_radius]}]
            if {$score < $best_score} {
                set best_score $score
                set best [list $column $row $density $distance]
            }
        }
    }
    if {$best eq ""} {
        error [format "no open spot within %.0f um of (%.1f, %.1f)" $::spare_search_radius [microns $x] [microns $y]]
    }
    return $best
}

# Find the orientation of the row at a height
array set row_orient {}
foreach row [$block getRows] {
    set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

# Make, place and tie one group
# Logic inputs and a flip-flop's D go to the group's LO net and its reset to the HI net. Tie repair later gives
# each flip-flop pin a tie cell of its own and leaves the dont_touch logic on the group's tie cell. A flip-flop's
# scan enable joins the enable net of the nearest flip-flop on its clock, and stitching fills in its scan input
# and output.
proc make_group {prefix clock clock_net column row} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block $::tie_master "${prefix}_tie"]
    set low [odb::dbNet_create $block "${prefix}_low"]
    set high [odb::dbNet_create $block "${prefix}_high"]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set cells [list $tie]
    foreach {kind master} $::masters {
        set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
        if {[$inst findITerm CLK] ne "NULL"} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm D] connect $low
            foreach pin {RESET_B SET_B} {
                if {[$inst findITerm $pin] ne "NULL"} {
                    [$inst findITerm $pin] connect $high
                }
            }
            [$inst findITerm SCE] connect [nearest_enable $clock $column $row]
        } else {
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    $pin connect $low
                }
            }
            $inst setDoNotTouch 1
        }
        lappend cells $inst
    }
    if {[llength [$high getITerms]] == 1} {
        [$tie findITerm HI] disconnect
        odb::dbNet_destroy $high
    }

    # Pack the widest cells first into the row with the most room
    set left [expr {[$::core xMin] + (($column * $::bin - [$::core xMin] + $::site_width - 1) / $::site_width) * $::site_width}]
    set bottom [expr {[$::core yMin] + (($row * $::bin - [$::core yMin] + $::row_height - 1) / $::row_height) * $::row_height}]
    set used [lrepeat $::group_rows 0]
    foreach inst [lsort -command wider_first $cells] {
        set lane 0
        for {set i 1} {$i < $::group_rows} {incr i} {
            if {[lindex $used $i] < [lindex $used $lane]} {
                set lane $i
            }
        }
        set y [expr {$bottom + $lane * $::row_height}]
        $inst setOrient $::row_orient($y)
        $inst setLocation [expr {$left + [lindex $used $lane]}] $y
        $inst setPlacementStatus PLACED
        lset used $lane [expr {[lindex $used $lane] + [[$inst getMaster] getWidth]}]
        add_fill $inst
    }
    return [llength $cells]
}

proc wider_first {a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}

proc nearest_enable {clock column row} {
    set x [expr {$column * $::bin}]
    set y [expr {$row * $::bin}]
    set best ""
    set best_distance Inf
    foreach flop [dict get $::clock_flops $clock] {
        set distance [expr {hypot([lindex $flop 1] - $x, [lindex $flop 2] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [lindex $flop 0]
        }
    }
    [$best findITerm SCE] getNet
}

# Place the groups unit by unit
set made 0
set group_total 0
foreach {unit clock count} $spare_groups {
    if {![dict exists $flops "$unit $clock"]} {
        error "no $clock flip-flops in $unit"
    }
    set unit_flops [dict get $flops "$unit $clock"]
    set label [string map {/u_ _} [regsub {^u_} $unit {}]]
    set clock_net [[$block findBTerm $clock] getNet]
    set index 0
    foreach target [slice_targets $unit_flops $count] {
        lassign [free_spot {*}$target] column row density distance
        set prefix spare_${label}_$index
        incr made [make_group $prefix $clock $clock_net $column $row]
        incr group_total
        puts [format "group %s: %d %s flip-flops in the unit, at (%.1f, %.1f) um, %.0f um from its target, fill %.2f" \
            $prefix [llength $unit_flops] $clock [microns [expr {$column * $bin}]] [microns [expr {$row * $bin}]] \
            [microns $distance] $density]
        incr index
    }
}
global_connect

# Count the spares against the design's cells
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ne $tap_cell && ![string match spare_* [$inst getName]]} {
        incr cells
    }
}
set spares [expr {$made - $group_total}]
puts [format "spare groups: %d, spare cells: %d and %d tie cells, %.2f%% of %d standard cells" \
    $group_total $spares $group_total [expr {100.0 * $spares / $cells}] $cells]

save_stage spares
