# gtc_deframer read-back of the hand-off abstract

source flow/config.tcl
set lef_path $::env(HANDOFF_LEF)
set check_dir $::env(HANDOFF_CHECK_DIR)
file mkdir $check_dir

# Give the technology an overlap layer
# The kit's technology LEF has none. A run-time copy gets one ahead of its first layer, so that the abstract's
# outline is read, not dropped with a warning.
set source [open $tech_lef]
set text [read $source]
close $source
set first_layer [string first "\nLAYER " $text]
if {$first_layer < 0} {
    error "no layer in $tech_lef"
}
set tech_copy $check_dir/technology_overlap.lef
set copy [open $tech_copy w]
puts -nonewline $copy [string range $text 0 $first_layer]
puts $copy "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n"
puts -nonewline $copy [string range $text [expr {$first_layer + 1}] end]
close $copy

# Read the routed layout
read_lef $tech_copy
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $views_dir/$master.lef
}
read_def $build_dir/final/gtc_deframer.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {double($value) / $::units}
}

# Read the abstract, and fail on every message that the reading gives
source flow/handoff_messages.tcl
read_without_messages $check_dir/abstract_read.log "reading $lef_path" {
    read_lef $lef_path
}
set master [[ord::get_db] findMaster gtc_deframer]
if {$master eq "NULL"} {
    error "$lef_path holds no gtc_deframer"
}

# Check the outline
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] || ![$master isBlock]} {
    error [format "abstract is %s of %.3f x %.3f um against a die of %.3f x %.3f um" [$master getType] \
        [microns [$master getWidth]] [microns [$master getHeight]] [microns [$die dx]] [microns [$die dy]]]
}

# Find the keep-out: the box at the die's northwest corner that the layout blocks on every routing layer
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set blocked [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
}
set keepouts [dict keys [dict filter $blocked script {box layers} {
    expr {[lindex $box 0] == [$die xMin] && [lindex $box 3] == [$die yMax] \
        && [lsort -unique $layers] eq [lsort -unique $routing_layers]}
}]]
if {[llength $keepouts] != 1} {
    error "expected one box at the die's northwest corner blocked on every routing layer, found [llength $keepouts]"
}
set keepout [lindex $keepouts 0]
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
set keepout_text [join [lmap value $keepout {format %.2f [microns $value]}] " "]
puts "keep-out from the layout: $keepout_text um"

# Compare it with the floorplan's record, where the layout folder has one
set plan_path $build_dir/floorplan.rpt
if {[file exists $plan_path]} {
    set plan [open $plan_path]
    set recorded [lindex [regexp -inline -line {^keepout_um (.*)$} [read $plan]] 1]
    close $plan
    if {[llength $recorded] != 4} {
        error "no keepout_um in $plan_path"
    }
    foreach value $recorded found $keepout {
        if {abs($value - [microns $found]) > 0.005} {
            error "keep-out $keepout_text um in the layout against $recorded um in $plan_path"
        }
    }
    puts "keep-out equals the floorplan record in $plan_path"
}

# Shapes as {layer x1 y1 x2 y2} relative to the die's origin
proc shape {layer_name x1 y1 x2 y2} {
    list $layer_name [expr {$x1 - $::die_x}] [expr {$y1 - $::die_y}] [expr {$x2 - $::die_x}] [expr {$y2 - $::die_y}]
}
proc master_shape {box} {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc shape_text {shape} {
    lassign $shape layer_name x1 y1 x2 y2
    format "%s (%.3f %.3f) (%.3f %.3f)" $layer_name [microns $x1] [microns $y1] [microns $x2] [microns $y2]
}

# Check that a shape stays out of the keep-out; edges may touch it
lassign [shape - {*}$keepout] - keep_x1 keep_y1 keep_x2 keep_y2
proc outside_keepout {shape what} {
    lassign $shape layer_name x1 y1 x2 y2
    if {$x2 > $::keep_x1 && $x1 < $::keep_x2 && $y2 > $::keep_y1 && $y1 < $::keep_y2} {
        error "$what [shape_text $shape] enters the keep-out"
    }
}

# Compare every pin with the layout's
set pin_shapes 0
set layout_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lappend layout_pins $name
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        error "pin $name of the layout is missing from the abstract"
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        error "pin $name is [$mterm getIoType] [$mterm getSigType] in the abstract, [$bterm getIoType] [$bterm getSigType] in the layout"
    }
    set expected {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend expected [shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend found [master_shape $box]
        }
    }
    set expected [lsort -unique $expected]
    set found [lsort -unique $found]
    if {$expected ne $found} {
        set missing [lindex [lmap item $expected {expr {$item in $found ? [continue] : $item}}] 0]
        set extra [lindex [lmap item $found {expr {$item in $expected ? [continue] : $item}}] 0]
        if {$missing ne ""} {
            error "pin $name of the abstract lacks the layout's shape [shape_text $missing]"
        }
        error "pin $name of the abstract has a shape that the layout lacks: [shape_text $extra]"
    }
    foreach item $found {
        outside_keepout $item "pin $name shape"
    }
    incr pin_shapes [llength $found]
}
foreach mterm [$master getMTerms] {
    if {[$mterm getName] ni $layout_pins} {
        error "pin [$mterm getName] of the abstract is not in the layout"
    }
}
puts "pins match the layout: [llength $layout_pins] pins, $pin_shapes shapes, by name, direction, use, layer, shape and place"

# Area covered by a list of shapes, overlaps counted once
proc covered_area {shapes} {
    set xs {}
    set ys {}
    foreach item $shapes {
        lassign $item - x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0
    foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
        foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
            foreach item $shapes {
                lassign $item - sx1 sy1 sx2 sy2
                if {$sx1 <= $x1 && $x2 <= $sx2 && $sy1 <= $y1 && $y2 <= $sy2} {
                    incr area [expr {($x2 - $x1) * ($y2 - $y1)}]
                    break
                }
            }
        }
    }
    return $area
}

# Check the obstructions: outside the keep-out, and over the rest of the die on the overlap and every routing layer
set obstructions {}
foreach box [$master getObstructions] {
    set item [master_shape $box]
    outside_keepout $item "obstruction"
    dict lappend obstructions [lindex $item 0] $item
}
set l_area [expr {[$die dx] * [$die dy] - ($keep_x2 - $keep_x1) * ($keep_y2 - $keep_y1)}]
foreach layer_name [concat OVERLAP $routing_layers] {
    set area [covered_area [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}]]
    if {$area != $l_area} {
        error [format "obstructions on %s cover %.1f um2, the die less the keep-out is %.1f um2" $layer_name \
            [microns [microns $area]] [microns [microns $l_area]]]
    }
}
puts [format "obstructions leave the keep-out free on %d layers and cover the L of %.0f um2 on OVERLAP and %s" \
    [dict size $obstructions] [microns [microns $l_area]] [join $routing_layers {, }]]

# Check that the outline comes last among the obstructions
# A reader whose technology has no overlap layer drops the obstructions that follow that layer, so none may.
set source [open $lef_path]
set lef_text [read $source]
close $source
if {![regexp {LAYER OVERLAP ;(\s*RECT[^;]*;)+\s*END\s} $lef_text]} {
    error "the OVERLAP outline of $lef_path is not the last of its obstructions"
}
puts "abstract read-back passed"
