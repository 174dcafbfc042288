# ECO finishing steps

set block [ord::get_db_block]

# Save the database of a step
proc save_step {name} {
    write_db $::build_dir/$name.odb
    puts "saved step $name"
}

# Collect the new cells and touched nets
set new_insts {}
set new_names [dict create]
foreach name [lsort -unique $::eco_new_insts] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO cell $name is not in the database"
    }
    lappend new_insts $inst
    dict set new_names $name 1
}
set start_names [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        dict set start_names [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
}

# Count the start cells that moved or changed size
proc count_changed_start_cells {} {
    set moved 0
    set resized 0
    set removed 0
    dict for {name state} $::start_names {
        set inst [$::block findInst $name]
        lassign $state place master
        if {$inst eq "NULL"} {
            if {$master ni $::filler_cells} {
                incr removed
                puts "removed start cell $name"
            }
            continue
        }
        if {[$inst getLocation] ne $place} {
            incr moved
            puts "moved start cell $name from $place to [$inst getLocation]"
        }
        if {[[$inst getMaster] getName] ne $master} {
            incr resized
            puts "resized start cell $name from $master to [[$inst getMaster] getName]"
        }
    }
    list [expr {$moved + $removed}] $resized
}
puts "edits: [llength $new_insts] new cells, [llength [lsort -unique $::eco_touched_nets]] nets touched"
save_step eco_edits

# Tell buffers and inverters, which timing repair may leave between two chain links
proc is_repeater {inst} {
    regexp {^sky130_fd_sc_hd__(buf|bufbuf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Find the next scan data input, or the scan output, behind a net
proc next_link {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            return [list port $bterm]
        }
    }
    if {$depth < 24} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_repeater $inst]} {
                continue
            }
            set output [output_iterm $inst]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set found [next_link [$output getNet] [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# Follow every chain from scan_in to scan_out
proc walk_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {$index <= $::reg_chain} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set chain {}
        while {1} {
            set link [next_link $net]
            if {$link eq ""} {
                set last [expr {[llength $chain] ? [[lindex $chain end] getName] : "scan_in\[$index\]"}]
                error "chain $index breaks after [llength $chain] flip-flops, behind $last: no scan data input follows\
                    its output through buffers and inverters"
            }
            lassign $link kind object
            if {$kind eq "port"} {
                if {[$object getName] ne "scan_out\[$index\]"} {
                    error "chain $index ends on [$object getName]"
                }
                break
            }
            lappend chain $object
            set net [[$object findITerm Q] getNet]
            if {$net eq "NULL" || [llength $chain] > 100000} {
                error "chain $index cannot be followed past [$object getName]"
            }
        }
        lappend chains $chain
    }
    return $chains
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Tell the clock of a chain, clk_reg for the last and clk_line for the others
proc chain_clock {index} {
    expr {$index == $::reg_chain ? "clk_reg" : "clk_line"}
}

# Find the clock of a new flop from a chained flop on the same clock net
proc flop_clock {inst chains} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
        foreach iterm [$clock_net getITerms] {
            for {set index 0} {$index < [llength $chains]} {incr index} {
                if {[$iterm getInst] in [lindex $chains $index]} {
                    return [chain_clock $index]
                }
            }
        }
    }
    error "[$inst getName] shares its clock net with no chained flip-flop"
}

# Join each new scan flip-flop to the nearest chain position
# Only the shortest chains of the flop's own clock are candidates, so that no chain crosses a clock and the
# clk_line chains stay within one flip-flop of each other. The flop goes in front of the chain link whose detour
# through it is shortest, and takes its scan enable from that neighbour, a leaf of the scan_en tree. Edits that
# set eco_leaf_scan_enable keep the scan enable that they gave the flop from its clock leaf instead, because a
# distant link would stretch its scan enable net across the block.
foreach inst $new_insts {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set chains [walk_chains]
    set clock [flop_clock $inst $chains]
    set shortest ""
    for {set index 0} {$index < [llength $chains]} {incr index} {
        if {[chain_clock $index] eq $clock} {
            set length [llength [lindex $chains $index]]
            if {$shortest eq "" || $length < $shortest} {
                set shortest $length
            }
        }
    }
    set here [center [$inst getBBox]]
    set best ""
    for {set index 0} {$index < [llength $chains]} {incr index} {
        if {[chain_clock $index] ne $clock || [llength [lindex $chains $index]] != $shortest} {
            continue
        }
        set previous [center [[$block findBTerm "scan_in\[$index\]"] getBBox]]
        foreach flop [lindex $chains $index] {
            set next [center [$flop getBBox]]
            set detour [expr {[distance $previous $here] + [distance $here $next] - [distance $previous $next]}]
            if {$best eq "" || $detour < [lindex $best 0]} {
                set best [list $detour $index $flop]
            }
            set previous $next
        }
    }
    lassign $best detour index next
    set next_scd [$next findITerm SCD]
    set link_net [$next_scd getNet]
    set new_q [$inst findITerm Q]
    if {[$new_q getNet] eq "NULL"} {
        $new_q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set q_net [$new_q getNet]
    set enable_net [[$next findITerm SCE] getNet]
    if {[info exists ::eco_leaf_scan_enable] && [[$inst findITerm SCE] getNet] ne "NULL"} {
        set enable_net [[$inst findITerm SCE] getNet]
    }
    foreach {pin net} [list SCD $link_net SCE $enable_net] {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend ::eco_touched_nets [[$iterm getNet] getName]
            $iterm disconnect
        }
        $iterm connect $net
    }
    $next_scd disconnect
    $next_scd connect $q_net
    lappend ::eco_touched_nets [$link_net getName] [$q_net getName] [$enable_net getName]
    puts [format "scan: %s joins chain %d in front of %s (detour %.1f um)" [$inst getName] $index [$next getName] \
        [microns $detour]]
}

# Write the chain report
set chains [walk_chains]
set scan_total 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_total
    }
}
set report [open $build_dir/chains.rpt w]
set chained 0
for {set index 0} {$index < [llength $chains]} {incr index} {
    set line "chain $index: [llength [lindex $chains $index]] flip-flops"
    puts $report $line
    puts $line
    incr chained [llength [lindex $chains $index]]
}
close $report
if {$chained != $scan_total} {
    error "[expr {$scan_total - $chained}] scan flip-flops are on no chain"
}
save_step eco_scan

# Move each new cell to the middle of the pins that it connects to
# The edits leave many cells on one anchor. A few passes of averaging shorten their wires before timing and
# legalization. Nets of more than 30 pins, such as clocks, resets and scan_en, do not pull.
proc pin_center {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [center [[$iterm getInst] getBBox]] x y
    }
    list $x $y
}

for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_insts {
        if {[$inst getName] in $::eco_anchored} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 30} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [pin_center $other] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            foreach bterm [$net getBTerms] {
                lassign [center [$bterm getBBox]] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
}
save_step eco_spread

# Hold every start cell, and every net that no new cell touches, out of repair
# New cells that the edits list in eco_kept_sizes are held as well, to keep the sizes that the edits chose.
# Repair makes room for its buffers by nudging neighbours, even those under dont_touch, so the start cells are
# also locked in place. It also rebuilds buffer trees over the database's dont_touch flag, so the start
# buffers and inverters get the timer's dont_touch as well.
proc hold_start_design {} {
    set ::held {}
    set ::held_places {}
    set repeaters {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_names [$inst getName]]
            && !([info exists ::eco_kept_sizes] && [dict exists $::eco_kept_sizes [$inst getName]])} {
            continue
        }
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::held $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::held_places $inst
        }
        if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
            lappend repeaters [string map {[ \\[ ] \\]} [$inst getName]]
        }
    }
    set ::held_repeaters [get_cells -quiet $repeaters]
    set_dont_touch $::held_repeaters
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} {
            continue
        }
        set touched 0
        foreach iterm [$net getITerms] {
            if {[dict exists $::new_names [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
        if {!$touched} {
            $net setDoNotTouch 1
            lappend ::held $net
        }
    }
}

proc release_start_design {} {
    unset_dont_touch $::held_repeaters
    foreach object $::held {
        $object setDoNotTouch 0
    }
    foreach inst $::held_places {
        $inst setPlacementStatus PLACED
    }
}

# Take cells that repair added into the new cells, and return them
proc collect_added_cells {} {
    set added {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_names [$inst getName]] && ![dict exists $::new_names [$inst getName]]} {
            lappend ::new_insts $inst
            lappend added $inst
            dict set ::new_names [$inst getName] 1
        }
    }
    return $added
}

# Remove fill around cells that need sites
# Cells that share a place form a group. The window around it grows until the fill inside covers three times
# the group's area, which leaves the legalizer a choice of sites.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed [dict create]
proc free_sites {cells} {
    set fill_rows [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::filler_cells} {
            set box [$inst getBBox]
            dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    dict for {row_y row} $fill_rows {
        dict set fill_rows $row_y [lsort -integer -index 0 $row]
    }
    set groups [dict create]
    set group_widths [dict create]
    foreach inst $cells {
        set master [$inst getMaster]
        set anchor [$inst getLocation]
        dict incr groups $anchor [expr {[$master getWidth] * [$master getHeight]}]
        if {![dict exists $group_widths $anchor] || [$master getWidth] > [dict get $group_widths $anchor]} {
            dict set group_widths $anchor [$master getWidth]
        }
    }
    set freed [dict create]
    set widest 0
    dict for {anchor need} $groups {
        lassign $anchor x y
        set half [dbu 5]
        while {1} {
            set area 0
            set longest_run 0
            set inside {}
            dict for {row_y row} $fill_rows {
                if {$row_y < $y - $half || $row_y + $::row_height > $y + $half} {
                    continue
                }
                set run_start ""
                set run_end ""
                foreach filler $row {
                    lassign $filler x1 x2 inst
                    if {$x1 < $x - $half || $x2 > $x + $half} {
                        continue
                    }
                    incr area [expr {($x2 - $x1) * $::row_height}]
                    lappend inside $inst
                    if {$run_end ne $x1} {
                        set run_start $x1
                    }
                    set run_end $x2
                    set longest_run [expr {max($longest_run, $run_end - $run_start)}]
                }
            }
            # Stop once the freed pieces hold the group's area three times and its widest cell in one piece
            if {($area >= 3 * $need && $longest_run >= [dict get $group_widths $anchor]) || $half > [dbu 200]} {
                break
            }
            set half [expr {$half * 3 / 2}]
        }
        foreach inst $inside {
            dict set freed $inst 1
        }
        set widest [expr {max($widest, $half)}]
    }
    foreach inst [dict keys $freed] {
        dict set ::removed [$inst getName] 1
        odb::dbInst_destroy $inst
    }
    puts [format "fill: %d fill cells removed around %d places, within %.1f um at most" [dict size $freed] \
        [dict size $groups] [microns $widest]]
}

# Legalize the new cells with every other cell locked
proc place_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set anchors [dict create]
    foreach inst $::new_insts {
        dict set anchors [$inst getName] [$inst getLocation]
    }
    pad_npc_cells
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    lassign [count_changed_start_cells] moved resized
    set farthest 0
    foreach inst $::new_insts {
        set farthest [expr {max($farthest, [distance [$inst getLocation] [dict get $anchors [$inst getName]]])}]
    }
    puts [format "placement: %d new cells legalized, at most %.1f um from where they stood" [llength $::new_insts] \
        [microns $farthest]]
    if {$moved || $resized} {
        error "$moved start cells moved or removed and $resized resized in legalization"
    }
}

set eco_setup_margin 0.5

# Size the new cells and buffer their nets
# Only sizing and buffering for slew and load are used, so that the ECO adds few cells.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $repair_dont_use]
estimate_parasitics -placement
set slow_scene func_$slow_corner
puts [format "timing: worst setup slack %.3f ns before repair" [sta::worst_slack -max -scene $slow_scene]]
hold_start_design
# Aim past zero, since routing the ECO's long wires has cost up to 0.6 ns against the placement estimate
repair_timing -setup -setup_margin $eco_setup_margin -sequence size
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
release_start_design
set added [collect_added_cells]
puts [format "timing: worst setup slack %.3f ns after repair of the new cells, %d buffers added" \
    [sta::worst_slack -max -scene $slow_scene] [llength $added]]
save_step eco_repair

# Open an incremental global route with the layout's layers and capacities
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Free sites and legalize
free_sites $new_insts
place_new_cells
save_step eco_place

# Repair slew, load and hold again from the legal places, and legalize what that adds
# New chain links are short scan paths, so hold is repaired here with the layout's own margin.
estimate_parasitics -placement
hold_start_design
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
release_start_design
set added [collect_added_cells]
if {[llength $added]} {
    free_sites $added
    place_new_cells
}
set fast_scene func_$fast_corner
puts [format "timing: worst setup slack %.3f ns, hold slack %.3f ns on legal places, %d more buffers" \
    [sta::worst_slack -max -scene $slow_scene] [sta::worst_slack -min -scene $fast_scene] [llength $added]]
lassign [count_changed_start_cells] moved resized
puts "placement: [llength $new_insts] cells added, $moved start cells moved or removed, $resized resized"
save_step eco_place_repair

# Destroy the wires of every net whose pins changed or moved, and route them again
# A touched net that repair merged away has no wires left to destroy.
set touched_nets [lsort -unique $::eco_touched_nets]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched_nets [$net getName]
        }
    }
}
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "routing: [llength $touched_nets] nets routed again"
global_route -end_incremental
save_step eco_global_route

# Route in detail on met1 to met4
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
proc route_in_detail {} {
    detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
        -output_drc $::build_dir/route_drc.rpt -verbose 1
    set violations 0
    if {[file exists $::build_dir/route_drc.rpt]} {
        set report [open $::build_dir/route_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
    }
    puts "router violations $violations"
}
route_in_detail
save_step eco_route

# Repair antennas on the rerouted nets, three rounds at most
set antenna_nets [check_antennas]
set round 0
while {$antenna_nets > 0 && $round < 3} {
    incr round
    puts "antennas: $antenna_nets nets in violation, repair round $round"
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    route_in_detail
    set antenna_nets [check_antennas]
}
puts "antenna violations $antenna_nets"
save_step eco_antennas

# Fill the freed rows and join every supply pin
filler_placement -prefix ${eco_prefix}FILLER_ $filler_cells
set refilled [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${eco_prefix}FILLER_*]]
puts "fill: $refilled fill cells placed in the freed rows"
global_connect
check_placement -verbose
lassign [count_changed_start_cells] moved resized
puts "placement: $moved start cells moved or removed, $resized resized, [dict size $removed] fill cells removed, over\
    the whole ECO"
save_step eco_fill

# Rename each net that shares its name with an instance
# A Verilog module cannot hold a net and a cell of one name, and the edits name a gate's output after the gate.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set suffix 0
        while {[$block findNet ${name}_net$suffix] ne "NULL"} {
            incr suffix
        }
        $net rename ${name}_net$suffix
        incr renamed
    }
}
puts "netlist: $renamed nets renamed apart from instances"

# Write the final database, DEF and netlist
# Extraction drops the router's metal patches, so the files are written ahead of it.
file mkdir $build_dir/final
write_db $build_dir/final/gtc_deframer.odb
write_def $build_dir/final/gtc_deframer.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/final/gtc_deframer.v

# Time the routed design on the kit's own extraction rules
foreach {bound rules corner} [list max $rc_rules_max $slow_corner min $rc_rules_min $fast_corner] {
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/final/gtc_deframer.$bound.spef
    foreach mode {func shift} {
        read_spef -corner ${mode}_$corner $build_dir/final/gtc_deframer.$bound.spef
    }
}
report_scene_timing final
set clock_report_path $build_dir/final_clock.rpt
source scripts/clock_report.tcl
