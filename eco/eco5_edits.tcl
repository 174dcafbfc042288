# ECO 5 netlist edits: PLOAMu queue slots taken at a message's first byte

# Each lane's byte is masked before the queue's write decode, so a byte that finds no free slot writes nothing.
# A new flip-flop remembers a refused byte of the message being assembled, and the acceptance at the CRC byte
# takes it and the free slot in place of the old count test, which stays in place and drives nothing, since the
# frozen placement keeps every cell. The anchors are revision A nets, found by function with eco/find_queue_nets.py
# and checked here by their drivers.
source eco/edits.tcl
source eco/cone.tcl

set queue u_ploam_queue
set count0 $queue/count\[0\]
set count1 $queue/count\[1\]
set valid0 u_burst_parser/pm_valid\[0\]
set valid1 u_burst_parser/pm_valid\[1\]

# Check the anchors
proc eco5_expect {net driver master} {
    set inst [eco_inst [eco_driver $net]]
    if {[$inst getName] ne $driver || ![string match sky130_fd_sc_hd__$master [[$inst getMaster] getName]]} {
        error "$net is driven by [$inst getName] ([[$inst getMaster] getName]), not by the $driver analysed"
    }
}
set accept_gate _19540_
set count_not_two _01978_
set accepted net3883
set lane0_last _05400_
set lane0_first _05420_
set lane1_first _05419_
eco5_expect $count_not_two _16617_ nand2_*
eco5_expect _04930_ $accept_gate nand2_*
eco5_expect $accepted rebuffer3883 inv_*
eco5_expect $lane0_last _19997_ clkinv_*
eco5_expect $lane0_first _20017_ and3b_*
eco5_expect $lane1_first _20016_ nor2_*
if {[eco_pin_net $accept_gate B] ne $count_not_two} {
    error "$accept_gate/B is not the count test $count_not_two"
}
set near [eco_flop $count1]
set added_before [llength $::eco_new_insts]

# Add the refused flag, whose next state follows below
set refused [eco_add_flop sdfrtp_1 $queue/refused $count0 [eco_quiet_flop $near 100 1]]

# Tell when three messages are held
eco_gate and2_1 eco5_full [list A $count0 B $count1] X $near

# Mask the lane 0 byte while the write slot is held
eco_gate and2b_1 eco5_lane0_valid [list A_N eco5_full B $valid1] X $near
eco_move_loads $valid1 eco5_lane0_valid [list eco5_lane0_valid/B]

# Accept a message only if none of its bytes was refused and its slot is free
eco_gate nor2_1 eco5_accept_ok [list A $refused B eco5_full] Y $near
eco_reconnect $accept_gate B eco5_accept_ok

# Flag a drop from the acceptance
# The drop event took pm_commit with the count test's two bits, both of which now take the acceptance's complement.
set drop_gate _29294_
set not_accepted [eco_pin_net $accept_gate Y]
eco5_expect [eco_pin_net $drop_gate X] $drop_gate and3_*
if {[eco_pin_net $drop_gate A] ne "_01977_" || [eco_pin_net $drop_gate C] ne [[eco_net $count1] getName]
    || [eco_driver [eco_pin_net $drop_gate B]] ne [eco_driver [eco_pin_net $accept_gate A]]} {
    error "$drop_gate does not take pm_commit and the count test's bits as analysed"
}
eco_reconnect $drop_gate A $not_accepted
eco_reconnect $drop_gate C $not_accepted

# Mask the lane 1 byte
# Behind an accepted message in lane 0 it starts the next one in the following slot, which is held when two
# messages were held before, else it shares the lane 0 byte's slot.
eco_gate a31o_2 eco5_lane1_full [list A1 $lane0_last A2 $accepted A3 $count1 B1 eco5_full] X $near
set ::eco_kept_sizes [dict create eco5_lane1_full 1]
eco_gate and2b_1 eco5_lane1_valid [list A_N eco5_lane1_full B $valid0] X $near
eco_move_loads $valid0 eco5_lane1_valid [list eco5_lane1_valid/B]

# Remember a refused byte until the next message's first byte
# The first bytes come from the masked decode: a lane 0 first byte that was refused sets the flag itself.
eco_gate and2b_1 eco5_refused_before [list A_N $lane0_first B $refused] X $near
eco_gate a221o_1 eco5_refused_any [list A1 $valid1 A2 eco5_full B1 $valid0 B2 eco5_lane1_full \
    C1 eco5_refused_before] X $near
eco_gate and2b_1 eco5_refused_next [list A_N $lane1_first B eco5_refused_any] X $near
eco_reconnect [eco_flop $queue/refused] D eco5_refused_next

# Write a slot's crc_ok only for an accepted message
# With three messages held the write slot is the delivered one, whose crc_ok a dropped message must not touch.
set crc_ok_flops [lmap slot {0 1 2} {eco_flop $queue/slot_crc_ok\[$slot\]}]
set moved 0
foreach net [list [eco_pin_net $accept_gate A] [eco_pin_net [eco_driver [eco_pin_net $accept_gate A]] A]] {
    foreach iterm [[eco_net $net] getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        set inst [$iterm getInst]
        set ends {}
        foreach output [cone_outputs $inst] {
            lappend ends {*}[cone_ends [[$output getNet] getName]]
        }
        if {![llength $ends] || [llength [lmap end $ends {
                expr {[lindex $end 0] in $crc_ok_flops && [lindex $end 1] eq "D" ? [continue] : $end}
            }]]} {
            continue
        }
        eco_reconnect [$inst getName] [[$iterm getMTerm] getName] $accepted
        incr moved
    }
}
if {$moved != 5} {
    error "moved $moved commit inputs of the crc_ok write, expected the 5 analysed"
}

puts "ECO 5: [expr {[llength $::eco_new_insts] - $added_before}] cells added, one of them a flip-flop,\
    $moved crc_ok inputs moved"
