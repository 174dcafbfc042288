# ECO 4 edits: BURST_STATUS bit 13 and stepping 02, from spares

# Find the register file's anchors
proc only {names what} {
    if {[llength $names] != 1} {
        error "[llength $names] matches for $what: $names"
    }
    lindex $names 0
}
set status12 [only [metal_insts_like {u_reg_file/burst_status\[12\]\$.*}] "burst_status\[12\]"]
set rdata13 [only [metal_insts_like {u_reg_file/rf_rdata\[13\]\$.*}] "rf_rdata\[13\]"]
set rdata12 [only [metal_insts_like {u_reg_file/rf_rdata\[12\]\$.*}] "rf_rdata\[12\]"]
set valid_root [only [metal_nets_like {u_burst_parser/ev_burst}] "the parser's ev_burst, which is lb_valid"]

# Find the clear of a BURST_STATUS read
# Every status bit's next state goes through one net that is low in the cycle of a clearing read. It is the
# only root shared by the D cones of all thirteen bits, and a NAND of the read strobe and the address decode
# drives it.
set shared ""
foreach flop [metal_insts_like {u_reg_file/burst_status\[[0-9]+\]\$.*}] {
    set roots [metal_cone_roots $flop 2]
    set shared [expr {$shared eq "" ? $roots : [lmap net $shared {expr {$net in $roots ? $net : [continue]}}]}]
}
set keep_root [only $shared "a root shared by the status bits"]
set clear_gate [metal_driving_cell $keep_root]
if {![string match *__nand2_* [[$clear_gate getMaster] getName]]} {
    error "$keep_root is driven by [[$clear_gate getMaster] getName], not by a NAND of strobe and decode"
}

# Find the BURST_STATUS decode on rf_rdata[12]'s D cone
# It is the partner of burst_status[12] in an AND-OR gate of the read multiplexer, and an input of the clear's
# NAND as well.
set status12_net [metal_pin_net $status12 Q]
set select_root ""
foreach root [metal_cone_roots $rdata12 3] {
    set gate [metal_driving_cell $root]
    if {$gate eq ""} {
        continue
    }
    foreach iterm [$gate getITerms] {
        if {[$iterm getNet] eq "NULL" || [metal_root [plain_name [$iterm getNet]]] ne $status12_net} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^([A-Z])([12])$} $pin -> letter index]} {
            set partner [$gate findITerm $letter[expr {3 - $index}]]
            set select_root [metal_root [plain_name [$partner getNet]]]
        }
    }
}
set clear_inputs [lmap iterm [$clear_gate getITerms] {
    expr {[$iterm isInputSignal] ? [metal_root [plain_name [$iterm getNet]]] : [continue]}
}]
if {$select_root eq "" || $select_root ni $clear_inputs} {
    error "no BURST_STATUS decode found beside burst_status\[12\] that also feeds the clear ($clear_inputs)"
}
puts "anchors: clear's complement $keep_root, decode $select_root, lb_valid $valid_root"

# Take a spare flip-flop for bit 13 and its logic from the groups nearest burst_status[12]
# Its taps then stay short. The read multiplexer comes from the group nearest the BURST_STATUS decode's driver,
# since that weak gate cannot drive a long branch to its select within the slew limit.
set flop [spare_take sdfrtp $status12 "burst_status\[13\]"]
metal_register $flop [string map {{[12]} {[13]}} $status12]
set nand_high [spare_take nand2 $flop "NAND of lb_offset\[6:5\]"]
set nand_low [spare_take nand2 $flop "NAND of lb_offset\[4:3\]"]
set valid_and [spare_take and2 $flop "AND of lb_valid and lb_offset\[7\]"]
set early_n [spare_take o21ai $flop "early delimiter, low"]
set early [spare_take inv $flop "early delimiter"]
set hold_n [spare_take a21oi $flop "next state, low"]
set next [spare_take inv $flop "next state"]
set select [spare_take mux2 [plain_name [metal_driving_cell $select_root]] "read multiplexer of bit 13"]

# Flag an offset below -8: bit 7 set and bits 6 to 3 not all set
foreach {gate pin bit} [list $nand_high A 6 $nand_high B 5 $nand_low A 4 $nand_low B 3 $valid_and B 7] {
    metal_connect $gate $pin [metal_nearest_copy u_burst_parser/lb_offset\[$bit\] $gate]
}
metal_connect $valid_and A [metal_nearest_copy $valid_root $valid_and]
metal_output $nand_high Y eco4_offset_high_n
metal_output $nand_low Y eco4_offset_low_n
metal_output $valid_and X eco4_negative_valid
metal_connect $early_n A1 eco4_offset_high_n
metal_connect $early_n A2 eco4_offset_low_n
metal_connect $early_n B1 eco4_negative_valid
metal_output $early_n Y eco4_early_n
metal_connect $early A eco4_early_n
metal_output $early Y eco4_early

# Keep bit 13 until a clearing read, and take an event in that read's cycle
set status13 [metal_pin_net $flop Q]
metal_connect $hold_n A1 $status13
metal_connect $hold_n A2 [metal_nearest_copy $keep_root $hold_n]
metal_connect $hold_n B1 eco4_early
metal_output $hold_n Y eco4_status13_next_n
metal_connect $next A eco4_status13_next_n
metal_output $next Y eco4_status13_next
metal_connect $flop D eco4_status13_next
metal_connect $flop RESET_B [metal_pin_net $status12 RESET_B]

# Read bit 13 through the multiplexer in front of rf_rdata[13]
# The old read value of bit 13 is low whenever BURST_STATUS is addressed, so selecting the status bit there
# gives the OR of the two. The spare flip-flop is weak, so a spare buffer beside it drives a far multiplexer.
set old_read [metal_pin_net $rdata13 D]
set read_status $status13
if {[metal_distance [metal_center $flop] [metal_center $select]] > [dbu 50]} {
    set repeater [spare_take buf $flop "buffer of bit 13 to the read multiplexer"]
    metal_connect $repeater A $status13
    set read_status [metal_output $repeater X eco4_status13_read]
}
metal_connect $select A0 $old_read
metal_connect $select A1 $read_status

# Copy the decode beside the multiplexer when its driver is a small AND2 far away
# The decode's own gate (and2_0 in revision D) cannot drive a long branch within the 0.5 ns slew limit, so a spare
# AND2 of the multiplexer's group takes the gate's two inputs and drives the select alone.
set select_net [metal_nearest_copy $select_root $select]
set decode_gate [metal_driving_cell $select_net]
set decode_master [[$decode_gate getMaster] getName]
if {[metal_distance [metal_center [plain_name $decode_gate]] [metal_center $select]] > [dbu 20]} {
    if {![regexp {^sky130_fd_sc_hd__and2_[0-9]+$} $decode_master]} {
        error "the BURST_STATUS decode $select_net is driven by $decode_master, far from $select, and no copy is planned"
    }
    set decode_copy [spare_take and2 $select "copy of the BURST_STATUS decode"]
    foreach pin {A B} {
        metal_connect $decode_copy $pin [metal_nearest_copy [metal_root [plain_name [[$decode_gate findITerm $pin] getNet]]] $decode_copy]
    }
    set select_net [metal_output $decode_copy X eco4_status_select]
}
metal_connect $select S $select_net
metal_output $select X eco4_read13
metal_connect $rdata13 D eco4_read13

# Step the ID to 0x47544302
metal_move u_reg_file/u_metal_id/u_bit0 HI LO
metal_move u_reg_file/u_metal_id/u_bit1 LO HI
