# gtc_deframer scan stitching

source flow/common.tcl
set start_stage global_place
if {[info exists ::env(STITCH_START)] && $::env(STITCH_START) ne ""} {
    set start_stage $::env(STITCH_START)
}
open_stage $start_stage
read_func_constraints
set block [ord::get_db_block]

# Collect the scan flip-flops of each clock with their places
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $flops
}
set line_flops [scan_flops clk_line]
set reg_flops [scan_flops clk_reg]
set scan_total 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_total
    }
}
if {[llength $line_flops] + [llength $reg_flops] != $scan_total} {
    error "[expr {$scan_total - [llength $line_flops] - [llength $reg_flops]}] scan flip-flops are on neither clock"
}

# Order a chain by place
# Each chain runs up the western half of its band and back down the eastern half, so that it starts and
# ends near the scan pins on the south edge.
proc order_chain {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    concat $up $down
}

# Keep a synchronizer's first stage off the end of a chain
# The chain's last flip-flop drives scan_out, and a first stage must feed only its second stage.
proc move_sync_from_end {chain} {
    set position [expr {[llength $chain] - 1}]
    while {$position >= 0 && [string match {*stage1*} [[lindex $chain $position 0] getName]]} {
        incr position -1
    }
    if {$position < 0} {
        error "every flip-flop of a chain is a synchronizer first stage"
    }
    set last [lindex $chain $position]
    concat [lreplace $chain $position $position] [list $last]
}

# Find or make the net of a port
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Find or make the net on a flip-flop's Q
proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

# Remove a tie net that no longer drives anything
proc remove_tie_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            return
        }
    }
    foreach pin [$net getITerms] {
        set driver [$pin getInst]
        $pin disconnect
        set used [lmap other [$driver getITerms] {expr {[$other getNet] eq "NULL" || [[$other getNet] isSpecial] ? [continue] : $other}}]
        if {[llength $used] == 0} {
            odb::dbInst_destroy $driver
        }
    }
    odb::dbNet_destroy $net
}

# Wire one chain from scan_in to scan_out
# The scan outputs are tied low in the RTL; each is moved off its tie net onto the last flip-flop's output.
proc stitch_chain {index chain} {
    set source [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $source
        set source [output_net $inst]
    }
    set port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $source
    remove_tie_net $tie_net
    puts "chain $index: [llength $chain] flip-flops"
}

# Move a chain's scan pins under its ends
# The chains' flip-flops are known only now, and a scan output far from its chain's last flip-flop misses the
# output budget; the pins stay on the south edge. A layout that keeps another's pin order keeps its pins.
proc place_chain_pins {index chain} {
    if {$::pin_order_def ne ""} {
        return
    }
    place_south_pin "scan_in\[$index\]" [lindex $chain 0 1]
    place_south_pin "scan_out\[$index\]" [lindex $chain end 1]
}

# Place a pin on the south edge at the nearest free track
# A pin forced onto a spot that another pin holds stops global routing, so the spot steps east until no pin
# on the edge lies within two tracks of it.
proc place_south_pin {name x} {
    set block [ord::get_db_block]
    set pitch [dbu 0.46]
    set taken {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq $name} {
            continue
        }
        set box [$bterm getBBox]
        if {[$box yMin] == 0 && [$box xMax] > [$box xMin]} {
            lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set clear 0
    while {!$clear} {
        set clear 1
        foreach other $taken {
            if {abs($other - $x) < 2 * $pitch} {
                set clear 0
                incr x $pitch
                break
            }
        }
    }
    place_pin -pin_name $name -layer $::pin_layer_vertical -location [list [microns $x] 0] -force_to_die_boundary
}

# Chains 0 to 7: clk_line flip-flops in bands of equal count from west to east
set by_x [lsort -integer -index 1 $line_flops]
set count [llength $by_x]
set start 0
for {set index 0} {$index < $line_chains} {incr index} {
    set end [expr {($index + 1) * $count / $line_chains}]
    set chain [move_sync_from_end [order_chain [lrange $by_x $start [expr {$end - 1}]]]]
    stitch_chain $index $chain
    place_chain_pins $index $chain
    set start $end
}

# Chain 8: clk_reg flip-flops
set chain [move_sync_from_end [order_chain $reg_flops]]
stitch_chain $reg_chain $chain
place_chain_pins $reg_chain $chain

# Write the stitched netlist for the equivalence check
write_verilog -remove_cells [list $tap_cell] $build_dir/stitched.v

save_stage scan_stitch
