# Cone procedures for the ECO 3 edits

# Return the sequential pins and ports that a net reaches through combinational cells
proc cone_ends {net_name} {
    if {[info exists ::cone_end_memo($net_name)]} {
        return $::cone_end_memo($net_name)
    }
    set ::cone_end_memo($net_name) {}
    set ends [dict create]
    set net [eco_net $net_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            dict set ends [list [$inst getName] [[$iterm getMTerm] getName]] 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                foreach end [cone_ends [[$output getNet] getName]] {
                    dict set ends $end 1
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        dict set ends [list port [$bterm getName]] 1
    }
    set ::cone_end_memo($net_name) [dict keys $ends]
    return $::cone_end_memo($net_name)
}

# Return the output pins of a cell that drive a net, such as SUM and COUT of an adder
proc cone_outputs {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs $iterm
        }
    }
    if {![llength $outputs]} {
        error "[$inst getName] drives no net"
    }
    return $outputs
}

# Give each source net its database name
proc cone_sources {sources} {
    set canonical [dict create]
    dict for {old_net new_net} $sources {
        dict set canonical [[eco_net $old_net] getName] $new_net
    }
    return $canonical
}

# Return the gates that lie between source nets and target pins, in order from the sources
# Every source must be an input of the targets' fan-in.
proc cone_between {targets sources} {
    set fanin [dict create]
    set boundary [dict create]
    set queue {}
    foreach target $targets {
        lassign $target inst_name pin
        lappend queue [eco_pin_net $inst_name $pin]
    }
    while {[llength $queue]} {
        set net_name [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver ""
        foreach iterm [[eco_net $net_name] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isSequential]} {
            dict set boundary $net_name 1
            continue
        }
        if {[dict exists $fanin [$driver getName]]} {
            continue
        }
        dict set fanin [$driver getName] 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [[$iterm getNet] getName]
            }
        }
    }
    foreach net_name [dict keys $sources] {
        if {![dict exists $boundary $net_name]} {
            error "source net $net_name does not feed the targets"
        }
    }

    set cone {}
    set in_cone [dict create]
    set queue [dict keys $sources]
    set seen [dict create]
    while {[llength $queue]} {
        set net_name [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net_name]} {
            continue
        }
        dict set seen $net_name 1
        foreach iterm [[eco_net $net_name] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![dict exists $fanin [$inst getName]] || [dict exists $in_cone [$inst getName]]} {
                continue
            }
            dict set in_cone [$inst getName] 1
            lappend cone [$inst getName]
            foreach output [cone_outputs $inst] {
                lappend queue [[$output getNet] getName]
            }
        }
    }
    return $cone
}

# Place a copy of each named gate beside it, each output on a new net
# Returns the map of gates to copies and the map of output nets to the copies' nets.
proc cone_copy_gates {names prefix} {
    set copies [dict create]
    set copy_nets [dict create]
    set index 0
    foreach name $names {
        set inst [eco_inst $name]
        set copy_name $prefix$index
        incr index
        set copy [odb::dbInst_create $::eco_block [$inst getMaster] $copy_name]
        foreach output [cone_outputs $inst] {
            set pin [[$output getMTerm] getName]
            set net_name ${copy_name}_$pin
            [$copy findITerm $pin] connect [odb::dbNet_create $::eco_block $net_name]
            lappend ::eco_touched_nets $net_name
            dict set copy_nets [[$output getNet] getName] $net_name
        }
        lassign [$inst getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend ::eco_new_insts $copy_name
        dict set copies $name $copy_name
    }
    return [list $copies $copy_nets]
}

# Feed the input cone of some endpoints from new source nets
# targets lists {instance pin} pairs; sources maps each old source net to its new net. Gates between the sources
# and the targets that reach only the targets are reconnected in place. Gates that also reach other endpoints are
# copied, so that those endpoints keep the old function.
proc cone_rewire {targets sources prefix} {
    array unset ::cone_end_memo
    set sources [cone_sources $sources]
    set target_set [dict create]
    foreach target $targets {
        dict set target_set $target 1
    }
    set cone [cone_between $targets $sources]

    # Split the cone into gates of the targets alone and shared gates
    set shared {}
    set own {}
    foreach name $cone {
        set alone 1
        foreach output [cone_outputs [eco_inst $name]] {
            foreach end [cone_ends [[$output getNet] getName]] {
                if {![dict exists $target_set $end]} {
                    set alone 0
                }
            }
        }
        if {$alone} {
            lappend own $name
        } else {
            lappend shared $name
        }
    }

    # Copy the shared gates, with new output nets
    lassign [cone_copy_gates $shared ${prefix}_copy] copies copy_nets
    foreach name $shared {
        set copy [eco_inst [dict get $copies $name]]
        foreach iterm [[eco_inst $name] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[dict exists $copy_nets [$net getName]]} {
                set net [eco_net [dict get $copy_nets [$net getName]]]
            }
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
            lappend ::eco_touched_nets [$net getName]
        }
    }

    # Move the loads that serve the targets alone onto the copies
    foreach name $shared {
        foreach output [cone_outputs [eco_inst $name]] {
            set output_net [$output getNet]
            foreach iterm [$output_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [[$iterm getInst] getName]
                set pin [[$iterm getMTerm] getName]
                if {$load in $own || [dict exists $target_set [list $load $pin]]} {
                    eco_reconnect $load $pin [dict get $copy_nets [$output_net getName]]
                }
            }
        }
    }

    # Feed the own gates and the copies from the new sources
    set moved 0
    foreach name [concat $own [dict values $copies]] {
        foreach iterm [[eco_inst $name] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net_name [[$iterm getNet] getName]
            if {[dict exists $sources $net_name]} {
                eco_reconnect $name [[$iterm getMTerm] getName] [dict get $sources $net_name]
                incr moved
            }
        }
    }
    foreach target $targets {
        lassign $target inst_name pin
        set net_name [eco_pin_net $inst_name $pin]
        if {[dict exists $sources $net_name]} {
            eco_reconnect $inst_name $pin [dict get $sources $net_name]
            incr moved
        }
    }
    array unset ::cone_end_memo
    puts "cone $prefix: [llength $cone] gates between sources and targets, [llength $own] reconnected in place,\
        [llength $shared] copied, $moved pins moved to new sources"
    return [dict values $copies]
}

# Follow a net through copied buffers to the net that serves its copy
proc cone_resolve {net_name copy_nets sources buffers} {
    while {[dict exists $buffers $net_name]} {
        set net_name [dict get $buffers $net_name]
    }
    if {[dict exists $copy_nets $net_name]} {
        return [dict get $copy_nets $net_name]
    }
    if {[dict exists $sources $net_name]} {
        return [dict get $sources $net_name]
    }
    return $net_name
}

# Copy the cone between source nets and some endpoints, fed by new source nets
# Returns a dict from each target to the copy of the net on its pin. The targets themselves are not touched.
proc cone_clone {targets sources prefix} {
    set sources [cone_sources $sources]
    set cone [cone_between $targets $sources]

    # Copy every gate of the cone but its buffers, whose copies are plain wires
    set buffers [dict create]
    foreach name $cone {
        set inst [eco_inst $name]
        if {[regexp {__(clk)?buf(buf)?_[0-9]+$} [[$inst getMaster] getName]]} {
            set input [lindex [lmap iterm [$inst getITerms] {
                expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]}
            }] 0]
            dict set buffers [[[lindex [cone_outputs $inst] 0] getNet] getName] $input
        }
    }
    set cone [lmap name $cone {expr {[dict exists $buffers [[[lindex [cone_outputs [eco_inst $name]] 0] getNet] getName]] ? [continue] : $name}}]
    lassign [cone_copy_gates $cone ${prefix}_] copies copy_nets
    foreach name $cone {
        set copy [eco_inst [dict get $copies $name]]
        foreach iterm [[eco_inst $name] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net_name [cone_resolve [[$iterm getNet] getName] $copy_nets $sources $buffers]
            [$copy findITerm [[$iterm getMTerm] getName]] connect [eco_net $net_name]
            lappend ::eco_touched_nets $net_name
        }
    }

    # Name the copy of each target's net
    set result [dict create]
    foreach target $targets {
        lassign $target inst_name pin
        set net_name [[[[eco_inst $inst_name] findITerm $pin] getNet] getName]
        set copy_net [cone_resolve $net_name $copy_nets $sources $buffers]
        if {$copy_net eq $net_name} {
            error "target $inst_name/$pin does not depend on the sources"
        }
        dict set result $target $copy_net
    }
    puts "cone $prefix: [llength $cone] gates copied, [dict size $buffers] buffers taken as wires, from\
        [dict size $sources] sources to [llength $targets] targets"
    return $result
}
