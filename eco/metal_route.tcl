# Metal-only ECO: route the changed nets with every other net held

source flow/common.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $views_dir/$master.lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

# Read the nets to route and their new pins
# A second round routes only the nets that METAL_NETS lists, on the layers up to METAL_TOP_LAYER, with the other
# changed nets held as the first round left them. Its branches still end on the kept wiring up to met3, so that
# a gate sees no long met3 of its own before via3 joins the driver.
set routed [dict create]
set pads [dict create]
set taps [dict create]
set changes [open $::env(METAL_CHANGES)]
set only [expr {[info exists ::env(METAL_NETS)] ? [split [string trim $::env(METAL_NETS)] \n] : {}}]
foreach line [split [read $changes] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "net" && [lindex $fields 2] in {branch reroute}
        && (![llength $only] || [lindex $fields 1] in $only)} {
        dict set routed [lindex $fields 1] [lindex $fields 2]
    } elseif {[lindex $fields 0] eq "new"} {
        dict set new_pins [lindex $fields 1] [lrange $fields 2 end]
    } elseif {[lindex $fields 0] eq "tap"} {
        dict set taps [lindex $fields 1] [lrange $fields 2 end]
    } elseif {[lindex $fields 0] in {move pad}} {
        dict lappend pads [lindex $fields 3] [lrange $fields 4 6]
    }
}
close $changes

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# Hold a net: its wiring becomes special wiring, which the router keeps and routes around
# Each shape is written as a box with a shape type, so that the router reads its ends as drawn.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
proc hold_shape {swire} {
    if {[$::shape isVia]} {
        lassign [$::shape getViaXY] x y
        set via [$::shape getTechVia]
        if {$via eq "NULL"} {
            set via [$::shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
    } else {
        odb::dbSBox_create $swire [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] \
            [$::shape yMax] STRIPE
    }
}

proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $::iterator begin $wire
        while {[$::iterator next $::shape]} {
            hold_shape $swire
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend ::held_nets $net
}

# Give a changed net pins on its kept wiring, and hold the rest of that wiring apart
# One pin is the kept met1 to met3 segment nearest the new pins, and the met1 pad of each via that a moved pin
# brought along is another, so that the router draws only the branches between them and the other new pins.
# The other kept shapes go to a net of their own that the router keeps clear of, since the router would
# otherwise join every piece of a pin again, and the net's old pins go with them unless no segment is kept. A moved via stays out of that
# net, because its pad would then have no access left. Nothing here is written back: the kept wiring
# stays as it is in the pruned layout.
set top_layer [expr {[info exists ::env(METAL_TOP_LAYER)] ? $::env(METAL_TOP_LAYER) : "met3"}]
set route_layers {met1 met2 met3}

set tap_index 0
set kept_index 0
set kept_of [dict create]
proc add_pin {net box_layer x1 y1 x2 y2} {
    set bterm [odb::dbBTerm_create $net metal_tap_$::tap_index]
    incr ::tap_index
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $box_layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    format "%s (%.3f %.3f) (%.3f %.3f)" [$box_layer getName] [microns $x1] [microns $y1] [microns $x2] [microns $y2]
}

proc tap_net {net new pads chosen} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set pad_pins [lmap pad $pads {lindex $pad 0}]

    # Find the tap segment that eco/metal.tcl chose
    # A net routed again bare keeps only its moved vias, and then has no segment to find.
    set best ""
    set segments 0
    set index 0
    $::iterator begin $wire
    while {[$::iterator next $::shape]} {
        if {![$::shape isVia] && [[$::shape getTechLayer] getName] in $::route_layers} {
            incr segments
            if {[list [[$::shape getTechLayer] getName] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
                eq $chosen} {
                set best $index
            }
        }
        incr index
    }
    if {$best eq "" && $segments} {
        error "[$net getName]: no kept segment is the tap that eco/metal.tcl chose ($chosen)"
    }

    set kept [odb::dbNet_create [ord::get_db_block] metal_kept_[incr ::kept_index]]
    dict set ::kept_of [$kept getName] [plain_name $net]
    set swire [odb::dbSWire_create $kept ROUTED]
    set taps {}
    set index 0
    $::iterator begin $wire
    while {[$::iterator next $::shape]} {
        set pad ""
        if {[$::shape isVia]} {
            lassign [$::shape getViaXY] via_x via_y
            foreach candidate $pads {
                if {[lindex $candidate 1] == $via_x && [lindex $candidate 2] == $via_y} {
                    set pad $candidate
                }
            }
        }
        if {$pad ne ""} {
            foreach box [[$::shape getTechVia] getBoxes] {
                if {[[$box getTechLayer] getName] eq "met1"} {
                    lappend taps [add_pin $net [$box getTechLayer] [expr {$via_x + [$box xMin]}] \
                        [expr {$via_y + [$box yMin]}] [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
                }
            }
        } elseif {$index == $best} {
            lappend taps [add_pin $net [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] \
                [$::shape yMax]]
        } else {
            hold_shape $swire
        }
        incr index
    }
    $kept setSpecial
    lappend ::held_nets $kept
    odb::dbWire_destroy $wire
    foreach iterm [$net getITerms] {
        set pin [string cat [plain_name [$iterm getInst]] / [[$iterm getMTerm] getName]]
        if {($best ne "" && $pin ni $new) || $pin in $pad_pins} {
            $iterm disconnect
            $iterm connect $kept
        }
    }
    if {[llength $taps] != ($best ne "") + [llength $pads]} {
        error "[$net getName]: [llength $taps] pins on its kept wiring, for [llength $pads] moved vias"
    }
    join $taps ", "
}

set held 0
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $routed $name]} {
        set tap [tap_net $net [dict get $new_pins $name] [expr {[dict exists $pads $name] ? [dict get $pads $name] : {}}] \
            [expr {[dict exists $taps $name] ? [dict get $taps $name] : {}}]]
        puts "route: [plain_name $net], [dict get $routed $name], [llength [dict get $new_pins $name]] new pins,\
            [expr {$tap eq "" ? "no kept wiring" : "tap on $tap"}]"
    } elseif {![$net isSpecial]} {
        hold_net $net
        incr held
    }
}
puts "route: $held nets held as special wiring, [dict size $routed] nets to route"

# Route below met4 only
# Antennas are left to the check of the spliced layout, since this session sees only part of each net. The
# global route keeps 30% of each layer's tracks free, as the spare groups and the gates that an ECO taps sit in
# dense logic whose pins the detailed router could not reach through full guides, and finishes over any
# overflow, which the detailed router then clears.
set_routing_layers -signal met1-$top_layer
foreach layer $route_layers {
    set_global_routing_layer_adjustment $layer 0.3
}
global_route -verbose -allow_congestion
detailed_route -bottom_routing_layer met1 -top_routing_layer $top_layer -output_drc $build_dir/metal_drc.rpt -verbose 1 \
    -skip_antennas

# Count the router's violations
# The router sees a net's kept wiring as a pin and a net of its own, so it finds faults between pieces of one
# net that the real layout joins. Faults within one net are counted apart here, and the check of the spliced
# layout judges them on the real wiring.
set violations 0
set same_net 0
set plain_insts [dict create]
foreach inst [$block getInsts] {
    dict set plain_insts [plain_name $inst] $inst
}
set report [open $build_dir/metal_drc.rpt a+]
seek $report 0
set pattern {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$}
foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline -line $pattern [read $report]] {
    set nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^(net|iterm|bterm):(.*)$} [string map {\\ {}} $source] -> kind name]} {
            lappend nets ""
            continue
        }
        if {$kind eq "iterm"} {
            set inst_name [string range $name 0 [string last / $name]-1]
            set inst [expr {[dict exists $plain_insts $inst_name] ? [dict get $plain_insts $inst_name] : "NULL"}]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [string last / $name]+1 end]]}]
            set name [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [plain_name [$iterm getNet]]}]
        } elseif {$kind eq "bterm"} {
            set bterm [$block findBTerm $name]
            set name [expr {$bterm eq "NULL" ? "" : [plain_name [$bterm getNet]]}]
        }
        if {[dict exists $kept_of $name]} {
            set name [dict get $kept_of $name]
        }
        lappend nets $name
    }
    set nets [lsort -unique $nets]
    set within [expr {[llength $nets] == 1 && $nets ne ""}]
    if {$within} {
        incr same_net
    } else {
        incr violations
        puts "router: $type on $layer at ($x1 $y1) ($x2 $y2), $sources"
    }
}
close $report
puts "router: $same_net faults within one net of the real layout counted apart"
puts "router violations $violations"

# Write the routed nets alone
# The held wiring is dropped first, since the DEF writer refuses some of its patches as special wiring.
foreach net $held_nets {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $build_dir/routed.def
