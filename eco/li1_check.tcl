# li1 of a metal-only change

source flow/config.tcl

# Collect the li1 statements of a DEF's routed nets: mcon via centres and li1 wires
proc li1_statements {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set vias [dict create]
    foreach {all x y} [regexp -all -inline -line {li1 \( (-?[0-9]+) (-?[0-9]+) \) L1M1_PR} $text] {
        dict set vias "$x $y" 1
    }
    set wires [regexp -all -inline -line {li1 \( -?[0-9]+ -?[0-9]+ \) \( [^)]* \)} $text]
    list $vias $wires
}

foreach variable {START_DEF FINAL_DEF} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        puts "FAIL: $variable names no readable DEF"
        exit 1
    }
}
lassign [li1_statements $::env(START_DEF)] start_vias start_wires
lassign [li1_statements $::env(FINAL_DEF)] final_vias final_wires
set new_vias [lmap point [dict keys $final_vias] {expr {[dict exists $start_vias $point] ? [continue] : $point}}]
set new_wires [lmap wire $final_wires {expr {$wire in $start_wires ? [continue] : $wire}}]
puts "li1: [llength $new_vias] new mcon vias, [llength $new_wires] new li1 wires"
set failures 0
foreach wire $new_wires {
    puts "FAIL: new li1 wire $wire"
    incr failures
}

# Read the changed layout
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $views_dir/$master.lef
}
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]
set half [expr {round(0.085 * [$block getDbUnitsPerMicron])}]

# Find the cells under each new via
set under [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach point $new_vias {
        lassign $point x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            dict lappend under $point $inst
        }
    }
}

# Check that each via's li1 pad lies inside the li1 shapes of one cell pin below it
# The pad is the cut's own square, so inside a pin it leaves the li1 mask as it was. A pin may be drawn as several
# rectangles, so the pad's corners, edge midpoints and centre must each fall in one of them.
set offsets [list [expr {-$half}] 0 $half]
foreach point $new_vias {
    lassign $point x y
    set inside ""
    foreach inst [expr {[dict exists $under $point] ? [dict get $under $point] : {}}] {
        foreach iterm [$inst getITerms] {
            set rects {}
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                if {[$layer getName] eq "li1"} {
                    lappend rects $rect
                }
            }
            set covered 1
            foreach dx $offsets {
                foreach dy $offsets {
                    set px [expr {$x + $dx}]
                    set py [expr {$y + $dy}]
                    set hit 0
                    foreach rect $rects {
                        if {$px >= [$rect xMin] && $px <= [$rect xMax] && $py >= [$rect yMin] && $py <= [$rect yMax]} {
                            set hit 1
                        }
                    }
                    set covered [expr {$covered && $hit}]
                }
            }
            if {$covered && [llength $rects]} {
                set inside "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$inside eq ""} {
        puts "FAIL: mcon via at ($x $y) has its li1 pad outside every cell pin"
        incr failures
    } else {
        puts "ok: mcon via at ($x $y) inside $inside"
    }
}

if {$failures} {
    puts "li1 check: $failures failures"
    exit 1
}
puts "li1 check passed: the li1 mask is unchanged"
exit 0
