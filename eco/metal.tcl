# Metal-only ECO: netlist edits on a routed layout

source flow/common.tcl
read_corner_views
read_db $::env(ECO_START)
puts "opened start database $::env(ECO_START)"
set ::clock_tree_built 1
read_mode_constraints
set block [ord::get_db_block]

# Index cells and nets by their names without the database's escapes
proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

set ::metal_insts [dict create]
foreach inst [$block getInsts] {
    dict set ::metal_insts [plain_name $inst] $inst
}
set ::metal_nets [dict create]
foreach net [$block getNets] {
    dict set ::metal_nets [plain_name $net] $net
}

proc metal_inst {name} {
    if {![dict exists $::metal_insts $name]} {
        error "no cell $name"
    }
    dict get $::metal_insts $name
}

proc metal_net {name} {
    if {![dict exists $::metal_nets $name]} {
        error "no net $name"
    }
    dict get $::metal_nets $name
}

# Return the names of the nets, or cells, that a regular expression matches whole
proc metal_nets_like {pattern} {
    lsort -dictionary [lsearch -all -inline -regexp [dict keys $::metal_nets] "^(?:$pattern)\$"]
}

proc metal_insts_like {pattern} {
    lsort -dictionary [lsearch -all -inline -regexp [dict keys $::metal_insts] "^(?:$pattern)\$"]
}

proc metal_pin_net {inst_name pin} {
    set iterm [[metal_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$inst_name/$pin has no net"
    }
    plain_name [$iterm getNet]
}

# Tell a repeater's polarity: 0 for a buffer, 1 for an inverter, empty for any other cell
proc metal_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?buf_[0-9]+$} $master]} {
        return 0
    }
    if {[regexp {__(clk)?inv_[0-9]+$} $master]} {
        return 1
    }
    return ""
}

proc metal_driving_cell {net_name} {
    foreach iterm [[metal_net $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Follow a net back through buffers and inverter pairs to the net of its first other driver
# Repair leaves buffers and pairs of inverters on long nets, so a value can reach its loads through either.
proc metal_root {net_name} {
    set root $net_name
    set parity 0
    while {1} {
        set driver [metal_driving_cell $net_name]
        if {$driver eq ""} {
            return $root
        }
        set polarity [metal_repeater $driver]
        if {$polarity eq ""} {
            return $root
        }
        set net_name [metal_pin_net [plain_name $driver] A]
        set parity [expr {$parity ^ $polarity}]
        if {!$parity} {
            set root $net_name
        }
    }
}

# Return the root nets that feed a register's D pin within some levels of logic
proc metal_cone_roots {inst_name levels} {
    set roots [dict create]
    set queue [list [list [metal_root [metal_pin_net $inst_name D]] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net_name level
        if {[dict exists $roots $net_name]} {
            continue
        }
        dict set roots $net_name $level
        set driver [metal_driving_cell $net_name]
        if {$driver eq "" || $level >= $levels || [[$driver getMaster] isSequential]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [list [metal_root [plain_name [$iterm getNet]]] [expr {$level + 1}]]
            }
        }
    }
    dict keys $roots
}

# Return the centre of a cell in database units
proc metal_center {inst_name} {
    set box [[metal_inst $inst_name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc metal_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Return the copy of a root net, through buffers and inverter pairs, whose nearest load is closest to a cell
proc metal_nearest_copy {root inst_name} {
    set here [metal_center $inst_name]
    set best ""
    set best_distance Inf
    set queue [list [list $root 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net_name parity
        if {[dict exists $seen $net_name]} {
            continue
        }
        dict set seen $net_name 1
        foreach iterm [[metal_net $net_name] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set distance [metal_distance $here [metal_center [plain_name $load]]]
            if {!$parity && $distance < $best_distance} {
                set best_distance $distance
                set best $net_name
            }
            set polarity [metal_repeater $load]
            if {$polarity ne ""} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [plain_name [$output getNet]] [expr {$parity ^ $polarity}]]
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        error "$root drives no load"
    }
    return $best
}

# Note the pins of a net before its first edit
set ::metal_before [dict create]
proc metal_note {net} {
    if {$net eq "NULL" || [dict exists $::metal_before [$net getName]]} {
        return
    }
    dict set ::metal_before [$net getName] [lmap iterm [$net getITerms] {
        string cat [plain_name [$iterm getInst]] / [[$iterm getMTerm] getName]
    }]
}

# Move a pin onto a net
# Spares carry dont_touch, which refuses a new connection, so the cell's flag is lifted first.
proc metal_connect {inst_name pin net_name} {
    set inst [metal_inst $inst_name]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    set net [metal_net $net_name]
    metal_note [$iterm getNet]
    metal_note $net
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    puts "edit: $inst_name/$pin to $net_name"
}

# Give an output pin a new net
proc metal_output {inst_name pin net_name} {
    if {[dict exists $::metal_nets $net_name]} {
        error "net $net_name exists already"
    }
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    dict set ::metal_nets $net_name $net
    dict set ::metal_before [$net getName] {}
    metal_connect $inst_name $pin $net_name
    return $net_name
}

# Move a cell's net from one of its pins to another, as for a tie cell's HI and LO
proc metal_move {inst_name from to} {
    set net_name [metal_pin_net $inst_name $from]
    set inst [metal_inst $inst_name]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $from]
    metal_note [$iterm getNet]
    $iterm disconnect
    metal_connect $inst_name $to $net_name
}

# Take the nearest free spare of a kind
# A spare is free while its outputs drive nothing but the scan chain and its D or logic inputs are on tie nets.
set ::metal_taken [dict create]
set ::metal_spares {}
proc metal_is_free {inst} {
    if {[dict exists $::metal_taken [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [[$iterm getMTerm] getName] ne "Q"} {
                return 0
            }
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in {CLK SCD SCE RESET_B SET_B}} {
            continue
        }
        if {$net eq "NULL"} {
            continue
        }
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match *__conb_* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            return 0
        }
    }
    return 1
}

proc spare_take {kind near role} {
    set here [metal_center $near]
    set best ""
    set best_distance Inf
    dict for {name inst} $::metal_insts {
        if {![string match spare_* $name] || ![string match sky130_fd_sc_hd__${kind}_* [[$inst getMaster] getName]]} {
            continue
        }
        set distance [metal_distance $here [metal_center $name]]
        if {$distance < $best_distance && [metal_is_free $inst]} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free $kind spare left for $role"
    }
    dict set ::metal_taken [[metal_inst $best] getName] 1
    set line [format "spare: %s is %s (%s), %.1f um from %s" $role $best \
        [[[metal_inst $best] getMaster] getName] [microns $best_distance] $near]
    lappend ::metal_spares $line
    puts $line
    return $best
}

# Pair a spare flip-flop with the register that it stands for in the RTL
set ::metal_names {}
proc metal_register {inst_name register} {
    lappend ::metal_names [list $inst_name $register]
}

# List the boxes of a wire shape, each with its layer
proc shape_boxes {shape} {
    if {![$shape isVia]} {
        return [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    lmap box [$via getBoxes] {
        list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

# Tell whether a shape lies on the frozen upper layers
proc on_upper_layers {boxes} {
    expr {[llength [lmap box $boxes {expr {[lindex $box 0] in {via3 met4 via4 met5} ? 1 : [continue]}}]] > 0}
}

# Choose each branch's tap segment, which eco/metal_route.tcl takes
# A segment shorter than the tap length counts the penalty more distance, and one that reaches no kept pin below
# via3 counts the isolation distance more.
set ::tap_length [dbu 2.0]
set ::tap_penalty [dbu 20.0]
set ::tap_isolated [dbu 100.0]

# Release the nets that lie wholly in a window on met1 to met3, so that the router lays them out again with
# the changed nets
set ::metal_released [dict create]
proc metal_release {x0 y0 x1 y1 {strength 1}} {
    lassign [lmap value [list $x0 $y0 $x1 $y1] {dbu $value}] x0 y0 x1 y1
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set released 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]
            || [dict exists $::metal_before [$net getName]] || [$net getITermCount] < 2 || [$net getWire] eq "NULL"} {
            continue
        }
        set inside 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && (![regexp {_([0-9]+)$} [[[$iterm getInst] getMaster] getName] -> drive]
                || $drive < $strength)} {
                set inside 0
                break
            }
            set box [[$iterm getInst] getBBox]
            if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
                set inside 0
                break
            }
        }
        $iterator begin [$net getWire]
        while {$inside && [$iterator next $shape]} {
            if {[on_upper_layers [shape_boxes $shape]]} {
                set inside 0
            }
        }
        if {$inside} {
            metal_note $net
            dict set ::metal_released [$net getName] 1
            incr released
        }
    }
    puts "release: $released nets within ($x0 $y0) ($x1 $y1) to route again"
}

# Apply the edits of each ECO in turn
foreach edits $::env(ECO_EDITS) {
    source $edits
}

proc boxes_touch {first second} {
    foreach a $first {
        lassign $a layer ax1 ay1 ax2 ay2
        foreach b $second {
            lassign $b other bx1 by1 bx2 by2
            if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                return 1
            }
        }
    }
    return 0
}

proc via_centre {boxes} {
    foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        if {[regexp {^(mcon|via[0-9]*)$} $layer]} {
            return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        }
    }
    return ""
}

proc bloat_box {box margin} {
    lassign $box layer x1 y1 x2 y2
    list $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

proc pin_boxes {iterm} {
    lmap geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

# List the kept pins that the uncut shapes join to the first one
proc joined_terms {term_shapes shape_terms neighbours cut} {
    set seen_terms [dict create 0 1]
    set seen_shapes [dict create]
    set queue [lmap i [lindex $term_shapes 0] {expr {[dict exists $cut $i] ? [continue] : $i}}]
    while {[llength $queue]} {
        set queue [lassign $queue i]
        if {[dict exists $seen_shapes $i]} {
            continue
        }
        dict set seen_shapes $i 1
        foreach term [lindex $shape_terms $i] {
            if {![dict exists $seen_terms $term]} {
                dict set seen_terms $term 1
                lappend queue {*}[lmap j [lindex $term_shapes $term] {expr {[dict exists $cut $j] ? [continue] : $j}}]
            }
        }
        lappend queue {*}[lmap j [lindex $neighbours $i] {expr {[dict exists $cut $j] ? [continue] : $j}}]
    }
    lsort -integer [dict keys $seen_terms]
}

# Whether a met1 pad lies within spacing of a contact already handed to another net
proc pad_crowded {pad target} {
    foreach handed $::metal_handed {
        lassign $handed other_target other_pad
        if {$other_target ne $target && [boxes_touch [list $pad] [list [bloat_box $other_pad $::met1_spacing]]]} {
            return 1
        }
    }
    return 0
}

# Clearance kept around a lost pin and its vias: each layer's spacing
proc layer_spacing {name} {
    [[ord::get_db_tech] findLayer $name] getSpacing
}
set met1_spacing [layer_spacing met1]
set metal_handed {}

# Cut the stub that led to each pin a net lost
# Shapes are taken from the lost pin outwards while the kept pins, and the kept segment nearest any new pins,
# stay joined without them. A shape that touches a kept pin stays, and none may stay within the clearance of
# the lost pin or its vias. A stub that cannot be cut so, because the lost pin's via also carries the wire on,
# leaves the whole net to be routed again, as does a stub that leaves no segment below met4 for a branch to
# join. A net that keeps fewer than two pins loses all its wiring.
set changes [open $build_dir/changes.tsv w]
set met4_cost 0
dict for {net_name before} $::metal_before {
    set net [[ord::get_db_block] findNet $net_name]
    set after [lmap iterm [$net getITerms] {
        string cat [plain_name [$iterm getInst]] / [[$iterm getMTerm] getName]
    }]
    set lost [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]
    set new [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]
    set kept_terms {}
    set kept_names {}
    set lost_boxes {}
    foreach iterm [$net getITerms] {
        set pin [string cat [plain_name [$iterm getInst]] / [[$iterm getMTerm] getName]]
        if {$pin ni $new} {
            lappend kept_terms [pin_boxes $iterm]
            lappend kept_names $pin
        }
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend kept_terms $boxes
    }
    foreach pin $lost {
        set inst_name [string range $pin 0 [string last / $pin]-1]
        set iterm [[metal_inst $inst_name] findITerm [string range $pin [string last / $pin]+1 end]]
        lappend lost_boxes {*}[pin_boxes $iterm]
    }

    set shapes {}
    set vias {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            lappend shapes [shape_boxes $shape]
            set via ""
            if {[$shape isVia] && [$shape getTechVia] ne "NULL" && [[[$shape getTechVia] getBottomLayer] getName] eq "li1"} {
                set via [$shape getViaXY]
            }
            lappend vias $via
        }
    }
    set count [llength $shapes]
    # Two vias join only where they stack, as the router sees it, not where their pads merely overlap
    set neighbours [lrepeat $count {}]
    set centres [lmap boxes $shapes {via_centre $boxes}]
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set first [lindex $centres $i]
            set second [lindex $centres $j]
            if {$first ne "" && $second ne "" && $first ne $second} {
                continue
            }
            if {[boxes_touch [lindex $shapes $i] [lindex $shapes $j]]} {
                lset neighbours $i end+1 $j
                lset neighbours $j end+1 $i
            }
        }
    }

    # Mark the lost pins and their vias, with room for each layer's spacing, as ground that no kept shape may keep
    set lost_region {}
    foreach box $lost_boxes {
        lappend lost_region [bloat_box $box [layer_spacing [lindex $box 0]]]
    }
    for {set i 0} {$i < $count} {incr i} {
        if {[boxes_touch [lindex $shapes $i] $lost_boxes]} {
            foreach box [lindex $shapes $i] {
                lappend lost_region [bloat_box $box [layer_spacing [lindex $box 0]]]
            }
        }
    }

    # Keep the way to the tap segment nearest the new pins as well, so that their branch starts there
    set real_pins [llength $kept_terms]
    if {[llength $new]} {
        # Mark the wiring that reaches a kept pin below via3
        # A branch on a piece of wiring that only met4 joins to the pins, such as the middle of a net with two
        # met4 jogs, would leave its gate facing that piece's met3 alone until met4 is made.
        set grounded [dict create]
        set queue {}
        foreach iterm [$net getITerms] {
            if {[string cat [plain_name [$iterm getInst]] / [[$iterm getMTerm] getName]] ni $new} {
                for {set i 0} {$i < $count} {incr i} {
                    if {[boxes_touch [lindex $shapes $i] [pin_boxes $iterm]]} {
                        lappend queue $i
                    }
                }
            }
        }
        while {[llength $queue]} {
            set queue [lassign $queue i]
            if {[dict exists $grounded $i] || [on_upper_layers [lindex $shapes $i]]} {
                continue
            }
            dict set grounded $i 1
            lappend queue {*}[lindex $neighbours $i]
        }

        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[string cat [plain_name [$iterm getInst]] / [[$iterm getMTerm] getName]] in $new} {
                set box [$iterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set nearest ""
        set nearest_distance Inf
        for {set i 0} {$i < $count} {incr i} {
            set boxes [lindex $shapes $i]
            if {[llength $boxes] != 1 || [lindex $boxes 0 0] ni {met1 met2 met3} || [boxes_touch $boxes $lost_region]} {
                continue
            }
            lassign [lindex $boxes 0] layer x1 y1 x2 y2
            set length [expr {abs(($x2 - $x1) - ($y2 - $y1))}]
            set distance [expr {max($x1 - $x, $x - $x2, 0) + max($y1 - $y, $y - $y2, 0)
                + ($length < $::tap_length ? $::tap_penalty : 0) + ([dict exists $grounded $i] ? 0 : $::tap_isolated)}]
            if {$distance < $nearest_distance} {
                set nearest $i
                set nearest_distance $distance
            }
        }
        if {$nearest ne "" && [llength $lost]} {
            lappend kept_terms [lindex $shapes $nearest]
        }
    } else {
        set nearest ""
    }

    set kept_pins [llength $kept_terms]
    set term_shapes [lrepeat $kept_pins {}]
    set shape_terms [lrepeat $count {}]
    for {set i 0} {$i < $count} {incr i} {
        for {set term 0} {$term < $kept_pins} {incr term} {
            if {[boxes_touch [lindex $shapes $i] [lindex $kept_terms $term]]} {
                lset term_shapes $term end+1 $i
                lset shape_terms $i end+1 $term
            }
        }
    }
    set cut [dict create]
    set pads_of_net {}
    set action [expr {[llength $new] ? "branch" : "none"}]
    if {$real_pins + [llength $new] < 2} {
        set action drop
        for {set i 0} {$i < $count} {incr i} {
            dict set cut $i 1
        }
    } elseif {[llength $lost]} {
        set joined [joined_terms $term_shapes $shape_terms $neighbours $cut]
        set queue {}
        for {set i 0} {$i < $count} {incr i} {
            if {[boxes_touch [lindex $shapes $i] $lost_region]} {
                lappend queue $i
            }
        }
        while {[llength $queue]} {
            set queue [lassign $queue i]
            if {[dict exists $cut $i] || $i eq $nearest
                || [llength [lmap term [lindex $shape_terms $i] {expr {$term < $real_pins ? $term : [continue]}}]]} {
                continue
            }
            dict set cut $i 1
            if {[joined_terms $term_shapes $shape_terms $neighbours $cut] ne $joined} {
                dict unset cut $i
                continue
            }
            lappend queue {*}[lindex $neighbours $i]
        }
        for {set i 0} {$i < $count} {incr i} {
            if {![dict exists $cut $i] && [boxes_touch [lindex $shapes $i] $lost_region]} {
                set action reroute
            }
        }
    }
    set segments 0
    for {set i 0} {$i < $count} {incr i} {
        set boxes [lindex $shapes $i]
        if {![dict exists $cut $i] && [llength $boxes] == 1 && [lindex $boxes 0 0] in {met1 met2 met3}} {
            incr segments
        }
    }
    if {$action eq "branch" && $count && !$segments} {
        set action reroute
    }
    if {[dict exists $::metal_released $net_name]} {
        set action reroute
    }
    if {$action eq "reroute"} {
        for {set i 0} {$i < $count} {incr i} {
            dict set cut $i 1
        }
    }

    # Hand each lost pin's contact to the net that the pin joined
    # The pin keeps its L1M1 via where it stands, so that the new net reaches it without a new li1 pad. Vias on
    # neighbouring pins were one net and may stand closer than the spacing rule, so a via within the met1 spacing
    # of one already handed to another net stays behind, and the router makes the pin a contact of its own.
    foreach pin $lost {
        set inst_name [string range $pin 0 [string last / $pin]-1]
        set iterm [[metal_inst $inst_name] findITerm [string range $pin [string last / $pin]+1 end]]
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        set target [[$iterm getNet] getName]
        set boxes [pin_boxes $iterm]
        for {set i 0} {$i < $count} {incr i} {
            set via [lindex $vias $i]
            if {$via eq "" || ![dict exists $cut $i] || ![boxes_touch [lindex $shapes $i] $boxes]} {
                continue
            }
            set pad [lsearch -inline -index 0 [lindex $shapes $i] met1]
            if {[pad_crowded $pad $target]} {
                puts "net: [plain_name $net] keeps no contact for $pin, too close to another net's"
            } else {
                lappend ::metal_handed [list $target [bloat_box $pad -1]]
                puts $changes [join [list move $net_name $i $target $pin {*}$via {*}[lrange $pad 1 4]] \t]
                puts "net: [plain_name $net] hands its contact at $pin to [plain_name [$iterm getNet]]"
            }
            break
        }
    }

    # Keep the contacts of a rerouted net's kept pins where they stand
    # They are pins of the new route, as handed contacts are, so the route adds no li1 pad beside them.
    if {$action eq "reroute"} {
        for {set i 0} {$i < $count} {incr i} {
            set via [lindex $vias $i]
            set terms [lmap term [lindex $shape_terms $i] {expr {$term < $real_pins ? $term : [continue]}}]
            if {$via eq "" || [llength $terms] != 1 || [boxes_touch [lindex $shapes $i] $lost_region]} {
                continue
            }
            set pad [lsearch -inline -index 0 [lindex $shapes $i] met1]
            set pin [lindex $kept_names [lindex $terms 0]]
            if {![pad_crowded $pad $net_name] && $pin ne "" && $pin ni [lmap line $pads_of_net {lindex $line 0}]} {
                dict unset cut $i
                lappend pads_of_net [list $pin]
                lappend ::metal_handed [list $net_name [bloat_box $pad -1]]
                puts $changes [join [list pad $net_name $i $net_name $pin {*}$via {*}[lrange $pad 1 4]] \t]
            }
        }
    }

    # Count the cut shapes on the frozen upper layers
    set upper 0
    foreach i [dict keys $cut] {
        incr upper [on_upper_layers [lindex $shapes $i]]
    }
    incr met4_cost $upper
    puts $changes [join [list net $net_name $action $count] \t]
    puts $changes [join [concat [list cut $net_name] [lsort -integer [dict keys $cut]]] \t]
    puts $changes [join [concat [list new $net_name] $new] \t]
    if {$nearest ne "" && ![dict exists $cut $nearest]} {
        puts $changes [join [concat [list tap $net_name] [lindex $shapes $nearest 0]] \t]
    }
    puts [format "net: %s %s, loses %s, gains %s, %d of %d shapes cut, %d of them on via3 to met5" \
        [plain_name $net] $action [expr {[llength $lost] ? [join $lost] : "nothing"}] \
        [expr {[llength $new] ? [join $new] : "nothing"}] [dict size $cut] $count $upper]
}
close $changes
puts "edits: [llength $::metal_spares] spares used, [dict size $::metal_before] nets changed,\
    $met4_cost cut shapes on via3 to met5"

# Write the edited layout, with the stale wiring still in it, and the name map
write_def $build_dir/edit.def
set names [open $build_dir/names.map w]
foreach pair $::metal_names {
    puts $names [join $pair \t]
}
close $names
set report [open $build_dir/spares.rpt w]
puts $report [join $::metal_spares \n]
close $report
