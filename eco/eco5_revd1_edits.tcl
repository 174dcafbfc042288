# ECO 5 in metal on revision D: PLOAMu queue slots taken at a message's first byte

source eco/eco5_metal_anchors.tcl

# Find the repeater that drives the lane 1 decodes
set lane1_nets [lsort -unique [lmap load $::eco5_loads($valid0) {lindex $load 2}]]
if {[llength $lane1_nets] != 1} {
    error "$valid0 reaches its queue decodes on [llength $lane1_nets] nets, expected 1"
}
set lane1_repeater [metal_driving_cell [lindex $lane1_nets 0]]
if {[metal_repeater $lane1_repeater] ne "1"} {
    error "the lane 1 decodes are not driven by an inverter"
}
set lane1_repeater [plain_name $lane1_repeater]
set valid0_n [metal_pin_net $lane1_repeater A]
if {[llength [[metal_net $valid0_n] getITerms]] != 2} {
    error "$valid0_n feeds more than $lane1_repeater"
}

# Check the first-byte gate of lane 1, the count test's inverter and slot 1's NAND
set first1_gate [plain_name [metal_driving_cell $first1_n]]
if {![string match sky130_fd_sc_hd__or2_* [[[metal_inst $first1_gate] getMaster] getName]]} {
    error "$first1_n is not driven by an OR2"
}
set count0_inverter [plain_name [metal_driving_cell $count0_n]]
set count0_n_pins [lsort [lmap iterm [[metal_net $count0_n] getITerms] {
    expr {[$iterm isOutputSignal] ? [continue] : "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"}
}]]
if {$count0_n_pins ne [lsort [list $count_gate/B $drop_gate/A]]} {
    error "$count0_n feeds $count0_n_pins, not just the count test and the drop gate"
}
if {[metal_root [metal_pin_net $drop_gate C]] ne [metal_root $count1]} {
    error "$drop_gate/C is not a copy of count\[1\]"
}
set accepted_inverter [plain_name [metal_driving_cell $accepted_n]]
set slot1_nand_loads [llength [[metal_net [metal_pin_net $slot1_nand Y]] getITerms]]
if {$slot1_nand_loads != 2} {
    error "slot 1's NAND drives [expr {$slot1_nand_loads - 1}] pins, not just its AND-OR"
}
puts "anchors: lane 1 decodes driven by $lane1_repeater from $valid0_n, first byte gate $first1_gate,\
    count\[0\] inverter $count0_inverter, accepted commit's inverter $accepted_inverter"

# Take the refused flag's flip-flop and its logic from the queue's spare group
set refused [spare_take sdfrtp $count1_flop "u_ploam_queue/refused"]
metal_register $refused [regsub {count\[1\]} $count1_flop refused]
set reject_or [spare_take or2 $refused "commit refused"]
set lane0_nand [spare_take nand2 $refused "lane 0 valid, low"]
set lane0_inv [spare_take inv [lindex $::eco5_loads($valid1) 0 0] "lane 0 valid to the decodes"]
set full_inv [spare_take inv $refused "count full"]
set moves_and [spare_take and2 $refused "lane 1 moves"]
set lane1_mux [spare_take mux2 $refused "lane 1 slot held"]
set lane1_nor [spare_take nor2 $refused "lane 1 valid"]
set lane1_buffer [spare_take buf $lane1_nor "lane 1 valid to the decodes"]
set lane1_refused_nor [spare_take nor2 $refused "lane 1 byte refused"]
set kept_nand [spare_take nand2 $refused "refused flag kept, low"]
set lanes_aoi [spare_take a21oi $refused "a lane's byte refused, low"]
set next_oai [spare_take o21ai $refused "refused flag next state"]
set gate_load [spare_take xor2 $refused "gate area on the commit net"]

# Repeat lane 1's valid, low, in the next group west, as it reaches the group in some 400 um
set valid0_n_buffer [spare_take buf spare_reassembly_output_queue_0_buf "lane 1 valid, low, to the group"]

# Pick each input's nearest copy
set valid1_lane0 [metal_nearest_copy $valid1 $lane0_nand]
set valid1_lanes [metal_nearest_copy $valid1 $lanes_aoi]
set lane0_last_copy [metal_nearest_copy $lane0_last $moves_and]
set accepted_copy [metal_nearest_copy $accepted $moves_and]
set slot0_select [metal_nearest_copy [metal_pin_net $slot0_nand A] $slot1_nand]
set refused_q [metal_pin_net $refused Q]

# Take first0_n from the inverter pair beside the group rather than from the OR2 beside the decodes
set first0_n_copy [eco5_complement [eco5_complement $first0_n]]

# Turn the count test into the full test and its inverter into the accept enable
# The NAND2 that told two messages apart now tells three, and the inverter of count[0] now inverts the refusal,
# so the accept gate and the drop gate each keep their own cell beside the count.
metal_connect $count_gate B $count0
set full_n $count_not_two
metal_connect $full_inv A $full_n
metal_output $full_inv Y eco5_full
metal_connect $reject_or A $refused_q
metal_connect $reject_or B eco5_full
metal_output $reject_or X eco5_reject
metal_connect $count0_inverter A eco5_reject
metal_connect $accept_gate B $count0_n

# Raise the drop event on a commit that is refused
metal_connect $drop_gate A eco5_reject
metal_connect $drop_gate C [metal_pin_net $slot2_nand B]

# Give the accepted commit's loads to the lane 1 decodes' inverter, and its own inverter to lane 1's first byte
# The OR2 that tells a lane 1 first byte, low, is too weak for a branch to the group, so the inverter of the
# accepted commit beside it inverts that instead. The lane 1 decodes move to the group's buffer below.
foreach iterm [[metal_net $accepted_n] getITerms] {
    if {![$iterm isOutputSignal]} {
        metal_connect [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] [lindex $lane1_nets 0]
    }
}
metal_connect $lane1_repeater A [metal_nearest_copy $accepted $lane1_repeater]
metal_connect $accepted_inverter A $first1_n
set first1 $accepted_n

# Mask the lane 1 byte while its slot is held
# Behind an accepted message in lane 0 it starts the next one in the following slot, which is held when two
# messages were held before, else it shares the lane 0 byte's slot.
metal_connect $valid0_n_buffer A $valid0_n
metal_output $valid0_n_buffer X eco5_valid0_n
metal_connect $moves_and A $accepted_copy
metal_connect $moves_and B $lane0_last_copy
metal_output $moves_and X eco5_moves
metal_connect $lane1_mux S eco5_moves
metal_connect $lane1_mux A0 eco5_full
metal_connect $lane1_mux A1 [metal_nearest_copy $count1 $lane1_mux]
metal_output $lane1_mux X eco5_lane1_full
metal_connect $lane1_nor A eco5_valid0_n
metal_connect $lane1_nor B eco5_lane1_full
metal_output $lane1_nor Y eco5_lane1_valid
metal_connect $lane1_buffer A eco5_lane1_valid
metal_output $lane1_buffer X eco5_lane1_valid_buffered
foreach load $::eco5_loads($valid0) {
    metal_connect [lindex $load 0] [lindex $load 1] eco5_lane1_valid_buffered
}

# Mask the lane 0 byte while the write slot is held
metal_connect $lane0_nand A $valid1_lane0
metal_connect $lane0_nand B $full_n
metal_output $lane0_nand Y eco5_lane0_valid_n
metal_connect $lane0_inv A eco5_lane0_valid_n
metal_output $lane0_inv Y eco5_lane0_valid
foreach load $::eco5_loads($valid1) {
    metal_connect [lindex $load 0] [lindex $load 1] eco5_lane0_valid
}

# Tell when a byte of either lane is refused
# A lane 1 byte is refused when lane 1 is valid but its masked valid is not.
metal_connect $lane1_refused_nor A eco5_valid0_n
metal_connect $lane1_refused_nor B eco5_lane1_valid_buffered
metal_output $lane1_refused_nor Y eco5_lane1_refused
metal_connect $lanes_aoi A1 $valid1_lanes
metal_connect $lanes_aoi A2 eco5_full
metal_connect $lanes_aoi B1 eco5_lane1_refused
metal_output $lanes_aoi Y eco5_lane_refused_n

# Keep the flag until the next message's first byte
# A lane 1 first byte is never refused, so it may join the kept term: next = not ((kept_n or first1) and lanes_n).
metal_connect $kept_nand A $refused_q
metal_connect $kept_nand B $first0_n_copy
metal_output $kept_nand Y eco5_refused_kept_n
metal_connect $next_oai A1 eco5_refused_kept_n
metal_connect $next_oai A2 $first1
metal_connect $next_oai B1 eco5_lane_refused_n
metal_output $next_oai Y eco5_refused_next
metal_connect $refused D eco5_refused_next
metal_connect $refused RESET_B [metal_pin_net $count1_flop RESET_B]

# Write a slot's crc_ok only for an accepted message
# Slot 1's AND-OR takes the accepted commit and the existing hold, which frees its NAND, and that NAND makes slot
# 0's hold beside it, since slot 0's commit inputs lie on the wire that carries pm_commit on to the accept gate.
# Slot 2's NAND takes the accepted commit. The commit net of slots 1 and 2 loses three gates, which the drop
# gate's third input and both inputs of a spare XOR2 make up against antennas on its long met3.
set slot1_commit [metal_pin_net $slot1_gate A2]
metal_connect $slot1_gate A2 $accepted
metal_connect $slot1_gate B1 $slot1_hold
metal_connect $slot1_nand A $slot0_select
metal_connect $slot1_nand B $accepted
set slot0_hold [metal_pin_net $slot1_nand Y]
metal_connect $slot0_nand A $slot0_hold
metal_connect $slot0_gate A1 [metal_pin_net $slot0_nand Y]
metal_connect $slot0_gate B1 $slot0_hold
metal_connect $slot2_nand B $accepted
metal_connect $gate_load A $slot1_commit
metal_connect $gate_load B $slot1_commit

# Release the queue's nets around the group, the gates it taps and the count
# met1 to met3 there are nearly full, so the router lays these nets out again with the changed ones. Nets of
# drive 0 or 1 keep their wiring, since a longer route would cost their slew.
metal_release 2330 640 2530 730 2
