# ECO 3 netlist edits: the delimiter search of revision C

# The grant tracker's window comparison gets a copy that places the line word against the next grant in the
# queue, read from a new register of that entry, into new stage-1 registers. On a switch, stage 2 takes the
# copy's flags, so the next grant searches from the word after the head's last one.
source eco/edits.tcl
source eco/cone.tcl

set unit u_grant_tracker
set near [eco_flop $unit/after_stage2]
set stage1_registers [list $unit/inside_stage1 $unit/before_stage1]
for {set bit 0} {$bit < 8} {incr bit} {
    lappend stage1_registers $unit/relative_stage1\[$bit\]
}
set head_load [eco_pin_net $unit/u_head_gate/u_cell GATE]

# Keep each new flip-flop on the scan enable of its clock leaf
# Its chain link may lie across the block, and that link's scan enable net, stretched to the grant tracker and
# buffered by repair, coupled onto ECO 1's delineator path (runs/signoff-revc-1.rst).
set ::eco_leaf_scan_enable 1

# Keep the next grant's window, a cycle late
# The head register's D pin carries the queue entry at the read pointer.
set sources [dict create]
foreach bit {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 48 49} {
    set head $unit/head_grant\[$bit\]
    set entry [eco_pin_net [eco_flop $head] D]
    set field [expr {$bit < 32 ? $bit - 16 : $bit - 32}]
    dict set sources $head [eco_add_flop sdfxtp_1 $unit/next_window\[$field\] $entry [eco_quiet_flop $near 100]]
}
for {set bit 0} {$bit < 2} {incr bit} {
    set frame u_line_input/li_frame_number\[$bit\]
    eco_add_flop sdfxtp_1 $unit/frame_stage1\[$bit\] $frame [eco_quiet_flop $near 100]
}

# Trust the next grant's flags only when its queue entry stayed in place
eco_gate or3_1 eco3_queue_held [list A $unit/fifo_count\[0\] B $unit/fifo_count\[1\] C $unit/fifo_count\[2\]] X $near
eco_gate and2b_1 eco3_next_valid_next [list A_N $head_load B eco3_queue_held] X $near
set next_valid [eco_add_flop sdfrtp_1 $unit/next_valid eco3_next_valid_next [eco_quiet_flop $near 100 1]]
eco_gate and2b_1 eco3_stage1_next_next [list A_N $head_load B $next_valid] X $near
set stage1_next [eco_add_flop sdfrtp_1 $unit/stage1_next eco3_stage1_next_next [eco_quiet_flop $near 100 1]]

# Place the line word against the next grant's window
set targets {}
foreach register $stage1_registers {
    lappend targets [list [eco_flop $register] D]
}
set next_flags [cone_clone $targets $sources eco3_next]

# Keep the copy beside the comparison it copies, with stronger adders
# Its carry chain ends the ECO's longest path, so the copy's adders and majority gates are taken at drive 2, and
# repair keeps the sizes of the copy and of its registers.
set ::eco_kept_sizes [dict create]
foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {![string match eco3_next_* $name]} {
        continue
    }
    lappend ::eco_anchored $name
    dict set ::eco_kept_sizes $name 1
    set master [[$inst getMaster] getName]
    if {[regsub {__(fa|maj3)_1$} $master {__\1_2} stronger]} {
        $inst swapMaster [[ord::get_db] findMaster $stronger]
    }
}

# Register the next grant's flags
set next_registers {}
foreach register $stage1_registers target $targets {
    set next_register $unit/next_[string range $register [string length $unit/] end]
    set master [expr {[string match *relative* $register] ? "sdfxtp_1" : "sdfrtp_1"}]
    set next_net [eco_add_flop $master $next_register [dict get $next_flags $target] \
        [eco_quiet_flop $near 100 [string equal $master sdfrtp_1]]]
    dict set ::eco_kept_sizes [eco_flop $next_net] 1
    lappend next_registers $next_net
}

# Switch to the next grant when the head's window passes
eco_gate and2b_1 eco3_searching [list A_N $unit/state\[1\] B $unit/state\[0\]] X $near
eco_gate and2_1 eco3_window_passed [list A eco3_searching B $unit/after_stage2] X $near
eco_gate xnor2_1 eco3_next_frame0 [list A [eco_pin_net [eco_flop $unit/head_grant\[48\]] D] \
    B u_line_input/li_frame_number\[0\]] Y $near
eco_gate xnor2_1 eco3_next_frame1 [list A [eco_pin_net [eco_flop $unit/head_grant\[49\]] D] \
    B u_line_input/li_frame_number\[1\]] Y $near
eco_gate and3b_1 eco3_next_searchable [list A_N [eco_pin_net [eco_flop $unit/head_grant\[50\]] D] \
    B eco3_next_frame0 C eco3_next_frame1] X $near
eco_gate and4_1 eco3_switch_search [list A eco3_window_passed B eco3_queue_held C $stage1_next \
    D eco3_next_searchable] X $near
set switched [eco_add_flop sdfrtp_1 $unit/switched eco3_switch_search [eco_quiet_flop $near 100 1]]

# Take the stage-1 flags of the grant that heads the queue when the word reaches stage 2
eco_gate or2_1 eco3_use_next [list A eco3_switch_search B $switched] X $near
set selected {}
foreach register $stage1_registers next_register $next_registers {
    set name eco3_stage1_[string map {[ _ ] {}} [string range $register [string length $unit/] end]]
    eco_gate mux2_1 $name [list A0 $register A1 $next_register S eco3_use_next] X $near
    eco_move_loads $register $name [list $name/A0]
    lappend selected $name
}

# Mark a passed window in after_stage2, its last word included
# The last word lies 29 or 30 bytes after the start, or is the last word of its frame.
set inside [lindex $selected 0]
set relative [lrange $selected 2 end]
eco_gate nor3_1 eco3_relative_high [list A [lindex $relative 7] B [lindex $relative 6] C [lindex $relative 5]] Y $near
eco_gate and3_1 eco3_relative_mid [list A [lindex $relative 4] B [lindex $relative 3] C [lindex $relative 2]] X $near
eco_gate xor2_1 eco3_relative_low [list A [lindex $relative 1] B [lindex $relative 0]] X $near
eco_gate and3_1 eco3_relative_last [list A eco3_relative_high B eco3_relative_mid C eco3_relative_low] X $near
eco_gate xor2_1 eco3_frame_changed0 [list A u_line_input/li_frame_number\[0\] B $unit/frame_stage1\[0\]] X $near
eco_gate xor2_1 eco3_frame_changed1 [list A u_line_input/li_frame_number\[1\] B $unit/frame_stage1\[1\]] X $near
eco_gate or3_1 eco3_last_word [list A eco3_relative_last B eco3_frame_changed0 C eco3_frame_changed1] X $near
eco_patch_d $unit/after_stage2 a21o_1 eco3_passed B1 [list A1 $inside A2 eco3_last_word] X

# Stay in search when the next grant takes over
# A find in the same cycle sets state[1] for the burst, so its next state stands in for ds_found.
eco_gate and2b_1 eco3_stay_searching [list A_N [eco_pin_net [eco_flop $unit/state\[1\]] D] B eco3_switch_search] \
    X $near
eco_patch_d $unit/state\[0\] or2_1 eco3_state0_next A [list B eco3_stay_searching] X

# Clear window_seen when the window passes
eco_patch_d $unit/window_seen and2b_1 eco3_seen_next B [list A_N eco3_window_passed] X

# Count the word in stage 2 as seen for the retire and miss events
set seen $unit/window_seen
eco_gate or2_1 eco3_window_counted [list A $seen B $unit/inside_stage2] X $near
cone_rewire [list [list [eco_flop $unit/ev_grant_retired] D] [list [eco_flop $unit/ev_delim_missed] D]] \
    [dict create $seen eco3_window_counted] eco3_events

# Take the delineator's syndrome buffer to drive 4
# The chain links of the new flip-flops still cross the delineator and cost its paths from syndrome[6] about
# 3 ps. This buffer starts all four of them (gp_valid[0], remaining[11], withdraw_state, remaining[10]). It keeps
# its origin, grows into the fill on its right and is routed again.
set syndrome u_gem_delineator/u_hec_decoder0/syndrome\[6\]
set syndrome_buffer ""
foreach iterm [[eco_net $syndrome] getITerms] {
    if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__buf_* [[[$iterm getInst] getMaster] getName]]} {
        set syndrome_buffer [$iterm getInst]
    }
}
if {$syndrome_buffer eq ""} {
    error "no buffer on $syndrome"
}
set old_master [[$syndrome_buffer getMaster] getName]
$syndrome_buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set box [$syndrome_buffer getBBox]
foreach inst [$::eco_block getInsts] {
    set other [$inst getBBox]
    if {$inst eq $syndrome_buffer || [$other yMin] != [$box yMin] || [$other xMax] <= [$box xMin]
        || [$other xMin] >= [$box xMax]} {
        continue
    }
    if {[[$inst getMaster] getName] ni $::filler_cells} {
        error "[$syndrome_buffer getName] at drive 4 would overlap [$inst getName]"
    }
    odb::dbInst_destroy $inst
}
foreach iterm [$syndrome_buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend ::eco_touched_nets [[$iterm getNet] getName]
    }
}
puts "ECO 3: [$syndrome_buffer getName] resized from $old_master to [[$syndrome_buffer getMaster] getName]"

puts "ECO 3: [llength $::eco_new_insts] cells added, [llength $::eco_new_flops] of them flip-flops,\
    [llength [lsort -unique $::eco_touched_nets]] nets touched"
