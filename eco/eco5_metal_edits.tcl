# ECO 5 edits in metal: PLOAMu queue slots taken at a message's first byte

source eco/eco5_metal_anchors.tcl

# Give count[0] back through the old count test
# A new branch on count[0] stops the metal route, which reports the branch's faults against the net's own kept
# wiring under the escaped name and counts them as violations. So the NAND2 that no longer tests for two
# messages inverts count[0]'s inverted copy instead, with both inputs on it.
metal_connect $count_gate A $count0_n
set count0_copy $count_not_two

# Take the refused flag's flip-flop nearest the count and its logic from the same group
set refused [spare_take sdfrtp $count1_flop "u_ploam_queue/refused"]
metal_register $refused [regsub {count\[1\]} $count1_flop refused]
set full_nand [spare_take nand2 $refused "count not full"]
set full_inv [spare_take inv $refused "count full"]
set lane0_and [spare_take and2 $refused "lane 0 valid"]
set accept_nor [spare_take nor2 $refused "accept allowed"]
set lane1_mux [spare_take mux2 $refused "lane 1 slot held"]
set lane1_nor [spare_take nor2 $refused "lane 1 valid"]
set lane1_buffer [spare_take buf $lane1_nor "lane 1 valid to the decodes"]
set lane0_xor [spare_take xor2 $refused "lane 0 byte refused"]
set lanes_oai [spare_take o21ai $refused "a lane's byte refused, low"]
set kept_nand [spare_take nand2 $refused "refused flag kept, low"]
set first1_inv [spare_take inv $refused "lane 1 first byte"]
set next_aoi [spare_take a21oi $refused "refused flag next state"]
set slot0_or [spare_take or2 [plain_name [metal_driving_cell $slot0_select]] "slot 0 crc_ok kept"]

# Pick each input's nearest copy before the valid loads move
set valid1_copy [metal_nearest_copy $valid1 $lane0_and]
set valid1_refused_copy [metal_nearest_copy $valid1 $lane0_xor]
set valid0_copy [metal_nearest_copy $valid0 $lanes_oai]
set valid0_n_copy [metal_nearest_copy [eco5_complement $valid0] $lane1_nor]

# Tell when three messages are held
metal_connect $full_nand A $count0_copy
metal_connect $full_nand B [metal_nearest_copy $count1 $full_nand]
metal_output $full_nand Y eco5_full_n
metal_connect $full_inv A eco5_full_n
metal_output $full_inv Y eco5_full

# Mask the lane 0 byte while the write slot is held
metal_connect $lane0_and A $valid1_copy
metal_connect $lane0_and B eco5_full_n
metal_output $lane0_and X eco5_lane0_valid
foreach load $::eco5_loads($valid1) {
    metal_connect [lindex $load 0] [lindex $load 1] eco5_lane0_valid
}

# Accept a message only if none of its bytes was refused and its slot is free
set refused_q [metal_pin_net $refused Q]
metal_connect $accept_nor A $refused_q
metal_connect $accept_nor B eco5_full
metal_output $accept_nor Y eco5_accept_ok
metal_connect $accept_gate B eco5_accept_ok

# Raise the drop event on a commit that is not accepted
# The AND3's third input takes pm_commit below, with the slot 2 write.
set drop_other_pins [lsearch -all -inline -not -exact {A B C} $drop_commit_pin]
metal_connect $drop_gate [lindex $drop_other_pins 0] [metal_nearest_copy $accepted_n $drop_gate]

# Mask the lane 1 byte
# Behind an accepted message in lane 0 it starts the next one in the following slot, which is held when two
# messages were held before, else it shares the lane 0 byte's slot.
metal_connect $lane1_mux A0 eco5_full
metal_connect $lane1_mux A1 [metal_nearest_copy $count1 $lane1_mux]
metal_connect $lane1_mux S [metal_nearest_copy $lane1_moves $lane1_mux]
metal_output $lane1_mux X eco5_lane1_full
metal_connect $lane1_nor A $valid0_n_copy
metal_connect $lane1_nor B eco5_lane1_full
metal_output $lane1_nor Y eco5_lane1_valid

# Drive the lane 1 decodes through the group's buffer
# A NOR2 is too weak for six decode inputs about 95 um away within the 0.5 ns slew limit.
metal_connect $lane1_buffer A eco5_lane1_valid
metal_output $lane1_buffer X eco5_lane1_valid_buffered
foreach load $::eco5_loads($valid0) {
    metal_connect [lindex $load 0] [lindex $load 1] eco5_lane1_valid_buffered
}

# Tell when a byte of either lane is refused
# A lane 0 byte is refused only when the count is full, and lane 1's slot is then held too, so the two terms
# share the lane 1 slot's test: (valid0 or lane 0 refused) and lane 1 slot held.
metal_connect $lane0_xor A $valid1_refused_copy
metal_connect $lane0_xor B eco5_lane0_valid
metal_output $lane0_xor X eco5_lane0_refused
metal_connect $lanes_oai A1 $valid0_copy
metal_connect $lanes_oai A2 eco5_lane0_refused
metal_connect $lanes_oai B1 eco5_lane1_full
metal_output $lanes_oai Y eco5_lane_refused_n

# Keep the flag until the next message's first byte
# The first bytes come from the masked decodes: a lane 0 first byte clears the kept flag, a lane 1 first byte
# clears the next state.
metal_connect $kept_nand A $refused_q
metal_connect $kept_nand B [metal_nearest_copy $first0_n $kept_nand]
metal_output $kept_nand Y eco5_refused_kept_n
metal_connect $first1_inv A [metal_nearest_copy $first1_n $first1_inv]
metal_output $first1_inv Y eco5_lane1_first
metal_connect $next_aoi A1 eco5_refused_kept_n
metal_connect $next_aoi A2 eco5_lane_refused_n
metal_connect $next_aoi B1 eco5_lane1_first
metal_output $next_aoi Y eco5_refused_next
metal_connect $refused D eco5_refused_next
metal_connect $refused RESET_B [metal_pin_net $count1_flop RESET_B]

# Write a slot's crc_ok only for an accepted message
# With three messages held the write slot is the delivered one, whose crc_ok a dropped message must not touch.
# Slot 0's commit input lies on the wire that carries pm_commit on to the accept gate, and the long met3 run of
# the other slots' commit net needs their gate area against antennas, so the commit inputs stay. Slots 0 and 1
# feed their NAND and AND-OR a hold select instead, low when the slot takes an accepted message, and slot 2's
# NAND takes the accepted commit while the drop gate's third input takes its place on the commit net.
proc eco5_hold_slot {nand and_or hold} {
    metal_connect $nand A $hold
    metal_connect $and_or A1 [metal_pin_net $nand Y]
    metal_connect $and_or B1 $hold
}

metal_connect $slot0_or A [metal_nearest_copy [eco5_complement $slot0_select] $slot0_or]
metal_connect $slot0_or B [metal_nearest_copy $accepted_n $slot0_or]
metal_output $slot0_or X eco5_slot0_hold
eco5_hold_slot $slot0_nand $slot0_gate eco5_slot0_hold
eco5_hold_slot $slot1_nand $slot1_gate $slot1_hold
set slot2_commit [metal_pin_net $slot2_nand B]
metal_connect $slot2_nand B $accepted
metal_connect $drop_gate [lindex $drop_other_pins 1] $slot2_commit
