# gtc_deframer spare-cell check

source flow/config.tcl
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne ""} {
    source $::env(FLOW_CONFIG)
}
set failures 0

proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}

proc pass {text} {
    puts "ok: $text"
}

foreach setting {spare_cells spare_groups spare_macro_halo spare_unit_reach} {
    if {![info exists $setting]} {
        puts "FAIL: the layout settings give no $setting"
        exit 1
    }
}
if {![info exists ::env(SPARES_DEF)] || ![file readable $::env(SPARES_DEF)]} {
    puts "FAIL: SPARES_DEF is not set or cannot be read"
    exit 1
}

# Read the views and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $views_dir/$master.lef
}
read_def $::env(SPARES_DEF)
set block [ord::get_db_block]
set units_per_micron [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::units_per_micron}
}
proc plain_name {inst} {
    string map [list "\\/" "/"] [$inst getName]
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the design's cells by unit, the longest matching prefix first
set units [lsort -unique [lmap {unit clock count} $spare_groups {set unit}]]
set unit_cells [dict create]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string match spare_* $name] || [[$inst getMaster] isBlock]} {
        continue
    }
    set found ""
    foreach unit $units {
        if {[string match "$unit/*" $name] && [string length $unit] > [string length $found]} {
            set found $unit
        }
    }
    if {$found ne ""} {
        dict lappend unit_cells $found [centre $inst]
    }
}

# Keep-out and macro halos
set halo [expr {round($spare_macro_halo * $units_per_micron)}]
set closed {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend closed [list "the keep-out" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $closed] == 0} {
    fail "no placement blockage for the keep-out in the DEF"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend closed [list "the halo of [plain_name $inst]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# Check each planned group
# Repair may resize a spare flip-flop, which has no dont_touch, so a cell matches its plan at any drive.
set planned 0
set present 0
set expected [dict create]
set reach [expr {$spare_unit_reach * $units_per_micron}]
foreach {unit clock count} $spare_groups {
    set label [string map {/u_ _} [regsub {^u_} $unit {}]]
    if {![dict exists $unit_cells $unit]} {
        fail "no cells of $unit in the DEF"
        continue
    }
    set cells [dict get $unit_cells $unit]
    for {set index 0} {$index < $count} {incr index} {
        set prefix spare_${label}_$index
        set worst 0.0
        set group_boxes {}
        foreach {kind master} $spare_cells {
            incr planned
            set name ${prefix}_$kind
            dict set expected $name 1
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                fail "$name is missing"
                continue
            }
            if {[regsub {_[0-9]+$} [[$inst getMaster] getName] {}] ne [regsub {_[0-9]+$} $master {}]} {
                fail "$name is a [[$inst getMaster] getName], planned $master"
                continue
            }
            if {![$inst isPlaced]} {
                fail "$name is not placed"
                continue
            }
            incr present

            # Measure the way to the nearest cell of the unit
            lassign [centre $inst] x y
            set nearest Inf
            foreach point $cells {
                set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            set worst [expr {max($worst, $nearest)}]

            # Look for the keep-out and the macro halos
            set box [$inst getBBox]
            foreach area $closed {
                lassign $area what x1 y1 x2 y2
                if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                    fail [format "%s at (%.2f, %.2f) um lies in %s" $name [um [$box xMin]] [um [$box yMin]] $what]
                }
            }
            lappend group_boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        if {$group_boxes eq ""} {
            continue
        }
        set xs [concat [lmap {x1 y1 x2 y2} $group_boxes {set x1}] [lmap {x1 y1 x2 y2} $group_boxes {set x2}]]
        set ys [concat [lmap {x1 y1 x2 y2} $group_boxes {set y1}] [lmap {x1 y1 x2 y2} $group_boxes {set y2}]]
        set summary [format "%s: %.1f um from %s at most, spread over %.1f x %.1f um at (%.1f, %.1f)" $prefix \
            [um $worst] $unit [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
            [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] \
            [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::min {*}$ys]]]
        if {$worst > $reach} {
            fail "group $summary, more than $spare_unit_reach um"
        } else {
            pass "group $summary"
        }
    }
}

# Count and mix
# Tie repair names the tie cells that it adds after their loads, so a tie cell may carry a spare's name.
set unplanned 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![dict exists $expected $name] && [[$inst getMaster] getName] ne $tie_cell} {
        fail "$name ([[$inst getMaster] getName]) is not a planned spare"
        incr unplanned
    }
}
set group_count [tcl::mathop::+ {*}[lmap {unit clock count} $spare_groups {set count}]]
if {$present == $planned && $unplanned == 0} {
    pass "$present spare cells in $group_count groups of [expr {[llength $spare_cells] / 2}], as planned"
} else {
    fail "$present of $planned planned spare cells found, $unplanned unplanned"
}

if {$failures > 0} {
    puts "spare check: $failures failures"
    exit 1
}
puts "spare check passed"
exit 0
