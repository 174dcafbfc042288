# gtc_deframer hand-off abstract around the keep-out

lassign $argv written_path def_path lef_path

# Read the die and the layer blockages of the routed layout
set source [open $def_path]
set def_units 0
set die {}
set blocked {}
set in_blockages 0
set statement ""
while {[gets $source line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_units]} {
        continue
    }
    if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x1 y1 x2 y2]} {
        set die [list $x1 $y1 $x2 $y2]
        continue
    }
    if {[string match "BLOCKAGES *" $line]} {
        set in_blockages 1
        continue
    }
    if {!$in_blockages} {
        continue
    }
    if {[string match "END BLOCKAGES*" $line]} {
        break
    }
    append statement " " $line
    if {![string match "*;" [string trimright $line]]} {
        continue
    }
    if {[regexp {^\s*-\s+LAYER\s+(\S+)(.*);\s*$} $statement -> layer rest]} {
        if {[string match "*POLYGON*" $rest]} {
            error "layer blockage on $layer is a polygon: $statement"
        }
        foreach {all x1 y1 x2 y2} [regexp -all -inline {RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $rest] {
            dict lappend blocked [list $x1 $y1 $x2 $y2] $layer
        }
    }
    set statement ""
}
close $source
if {$def_units == 0 || [llength $die] != 4} {
    error "no units or rectangular die area in $def_path"
}

# Find the keep-out: the layer blockage at the die's northwest corner
lassign $die die_x1 die_y1 die_x2 die_y2
set corner_boxes {}
foreach box [dict keys $blocked] {
    if {[lindex $box 0] == $die_x1 && [lindex $box 3] == $die_y2} {
        lappend corner_boxes $box
    }
}
if {[llength $corner_boxes] != 1} {
    error "expected one layer blockage at the die's northwest corner in $def_path, found [llength $corner_boxes]"
}
set keepout [lindex $corner_boxes 0]
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2

# Read the written abstract
set source [open $written_path]
set lines [split [read $source] \n]
close $source
set lef_units 0
foreach line $lines {
    if {[regexp {^\s*DATABASE MICRONS (\d+) ;} $line -> lef_units]} {
        break
    }
}
if {$lef_units == 0} {
    error "no database units in $written_path"
}

# Convert between the files' units
# Coordinates go to integers of the LEF's database unit, relative to the die's lower left corner, which is the
# abstract's origin.
proc lef_units {microns} {
    expr {round($microns * $::lef_units)}
}
proc def_to_lef {x origin} {
    expr {round(double($x - $origin) * $::lef_units / $::def_units)}
}
proc microns {units} {
    set text [format %.4f [expr {double($units) / $::lef_units}]]
    string trimright [string trimright $text 0] .
}
set keepout [list [def_to_lef $keep_x1 $die_x1] [def_to_lef $keep_y1 $die_y1] \
    [def_to_lef $keep_x2 $die_x1] [def_to_lef $keep_y2 $die_y1]]
set die [list 0 0 [def_to_lef $die_x2 $die_x1] [def_to_lef $die_y2 $die_y1]]

# Cut a box out of a rectangle: the pieces below, above, left and right of it
proc cut {rect box} {
    lassign $rect x1 y1 x2 y2
    lassign $box bx1 by1 bx2 by2
    if {$x2 <= $bx1 || $x1 >= $bx2 || $y2 <= $by1 || $y1 >= $by2} {
        return [list $rect]
    }
    set pieces {}
    if {$y1 < $by1} {
        lappend pieces [list $x1 $y1 $x2 $by1]
    }
    if {$y2 > $by2} {
        lappend pieces [list $x1 $by2 $x2 $y2]
    }
    set low [expr {max($y1, $by1)}]
    set high [expr {min($y2, $by2)}]
    if {$x1 < $bx1} {
        lappend pieces [list $x1 $low $bx1 $high]
    }
    if {$x2 > $bx2} {
        lappend pieces [list $bx2 $low $x2 $high]
    }
    return $pieces
}

proc rect_line {indent rect} {
    return "${indent}RECT  [join [lmap value $rect {microns $value}] { }] ;"
}

# Rewrite the obstructions without the keep-out, and add the outline on the overlap layer
set output {}
set in_obstructions 0
set obstruction_count 0
foreach line $lines {
    set text [string trim $line]
    if {!$in_obstructions} {
        lappend output $line
        if {$text eq "OBS"} {
            set in_obstructions 1
            incr obstruction_count
        }
        continue
    }
    if {$text eq "END"} {
        lappend output "    LAYER OVERLAP ;"
        foreach rect [cut $die $keepout] {
            lappend output [rect_line "     " $rect]
        }
        lappend output $line
        set in_obstructions 0
    } elseif {[regexp {^LAYER\s+\S+\s*;$} $text]} {
        lappend output $line
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $text -> x1 y1 x2 y2]} {
        regexp {^\s*} $line indent
        set rect [lmap value [list $x1 $y1 $x2 $y2] {lef_units $value}]
        foreach piece [cut $rect $keepout] {
            lappend output [rect_line $indent $piece]
        }
    } else {
        error "unexpected obstruction statement in $written_path: $text"
    }
}
if {$obstruction_count != 1} {
    error "expected one obstruction section in $written_path, found $obstruction_count"
}

# Write the abstract
set lef [open $lef_path w]
puts $lef [lindex $output 0]
puts $lef "# Obstructions and the OVERLAP outline leave the keep-out at \[[join [lmap value $keepout {microns $value}] { }]\] free."
puts -nonewline $lef [join [lrange $output 1 end] \n]
close $lef
puts "wrote $lef_path with the keep-out \[[join [lmap value $keepout {microns $value}] { }]\] um free"
