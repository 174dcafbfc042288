# ECO 5 anchors in revision D: the queue's nets found by function and checked

# Check an anchor net by its driver
# The anchors are revision D nets, found by function with eco/find_queue_nets.py.
proc eco5_expect {net_name driver master} {
    set inst [metal_driving_cell $net_name]
    if {$inst eq "" || [plain_name $inst] ne $driver || ![string match sky130_fd_sc_hd__$master [[$inst getMaster] getName]]} {
        set found [expr {$inst eq "" ? "nothing" : "[plain_name $inst] ([[$inst getMaster] getName])"}]
        error "$net_name is driven by $found, not by the $driver analysed"
    }
}

proc eco5_expect_pin {inst_name pin net_name} {
    if {[metal_root [metal_pin_net $inst_name $pin]] ne [metal_root $net_name]} {
        error "$inst_name/$pin is on [metal_pin_net $inst_name $pin], not on a copy of $net_name"
    }
}

# Return the net that an output pin of a cell drives
proc eco5_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [plain_name [$iterm getNet]]
        }
    }
    return ""
}

# List the logic pins that a register reaches through its repeaters, scan inputs aside
# Each entry is the cell, its pin, the net on it, and 1 where the repeaters invert.
proc eco5_tree_loads {net_name {parity 0}} {
    set loads {}
    foreach iterm [[metal_net $net_name] getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        set inst [$iterm getInst]
        set polarity [metal_repeater $inst]
        if {$polarity eq ""} {
            lappend loads [list [plain_name $inst] [[$iterm getMTerm] getName] $net_name $parity]
        } else {
            lappend loads {*}[eco5_tree_loads [eco5_output_net $inst] [expr {$parity ^ $polarity}]]
        }
    }
    return $loads
}

# Return the registers and clock gates that a net reaches through logic
proc eco5_ends {net_name} {
    if {[info exists ::eco5_end_memo($net_name)]} {
        return $::eco5_end_memo($net_name)
    }
    set ::eco5_end_memo($net_name) {}
    set ends [dict create]
    foreach iterm [[metal_net $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [eco5_output_net $inst]
        if {[[$inst getMaster] isSequential] || [string match *dlclkp* [[$inst getMaster] getName]] || $output eq ""} {
            dict set ends [list [plain_name $inst] [[$iterm getMTerm] getName]] 1
            continue
        }
        foreach end [eco5_ends $output] {
            dict set ends $end 1
        }
    }
    set ::eco5_end_memo($net_name) [dict keys $ends]
}

# Return an inverted copy of a net, the output of an inverter that it drives
proc eco5_complement {net_name} {
    foreach iterm [[metal_net $net_name] getITerms] {
        if {![$iterm isOutputSignal] && [metal_repeater [$iterm getInst]] eq "1"} {
            return [eco5_output_net [$iterm getInst]]
        }
    }
    error "$net_name drives no inverter"
}

# Find the queue's registers
proc eco5_flop {pattern what} {
    set names [metal_insts_like $pattern]
    if {[llength $names] != 1} {
        error "[llength $names] matches for $what: $names"
    }
    lindex $names 0
}
set count0_flop [eco5_flop {u_ploam_queue/count\[0\]\$.*} "count\[0\]"]
set count1_flop [eco5_flop {u_ploam_queue/count\[1\]\$.*} "count\[1\]"]
set drop_flop [eco5_flop {u_ploam_queue/ev_ploam_drop\$.*} "ev_ploam_drop"]
set count0 [metal_pin_net $count0_flop Q]
set count1 [metal_pin_net $count1_flop Q]
set commit u_burst_parser/pm_commit
set valid0 u_burst_parser/pm_valid\[0\]
set valid1 u_burst_parser/pm_valid\[1\]

# Check the anchors
set count_gate _15779_
set count_not_two _00835_
set accept_gate _19183_
set accepted _04273_
set accepted_n _04274_
set lane0_last _04275_
set lane0_last_n net4001
set lane1_moves _04298_
set first0_n _04269_
set first1_n _04306_
set slot0_select _04277_
set slot1_select _04384_
set slot1_hold _04279_
eco5_expect $count_not_two $count_gate nand2_*
eco5_expect $accepted $accept_gate and2_*
eco5_expect $accepted_n _19184_ inv_*
eco5_expect $lane0_last _19185_ and3b_*
eco5_expect $lane0_last_n rebuffer4001 clkinv_*
eco5_expect $lane1_moves _19208_ nor2_*
eco5_expect $first0_n _19179_ or2_*
eco5_expect $first1_n _19216_ or2_*
eco5_expect $slot0_select _19187_ inv_*
eco5_expect $slot1_select _19294_ inv_*
eco5_expect $slot1_hold _19189_ nand3_*
eco5_expect_pin $count_gate A $count1
set count0_n [eco5_complement $count0]
if {[metal_pin_net $count_gate B] ne $count0_n} {
    error "$count_gate/B is not count\[0\] inverted ($count0_n)"
}
eco5_expect_pin $accept_gate A $commit
if {[metal_pin_net $accept_gate B] ne $count_not_two} {
    error "$accept_gate/B is not the count test $count_not_two"
}
eco5_expect_pin _19184_ A $accepted
eco5_expect_pin rebuffer4001 A $lane0_last
eco5_expect_pin _19208_ A $accepted_n
eco5_expect_pin _19208_ B $lane0_last_n
eco5_expect [metal_pin_net _19187_ A] _19182_ or2_*
eco5_expect_pin _19182_ A u_ploam_queue/write_slot\[0\]
eco5_expect_pin _19182_ B u_ploam_queue/write_slot\[1\]
eco5_expect_pin _19189_ A u_ploam_queue/write_slot\[0\]
eco5_expect_pin _19189_ B $accepted
eco5_expect [metal_pin_net _19189_ C] _19181_ inv_*
eco5_expect_pin _19181_ A u_ploam_queue/write_slot\[1\]
eco5_expect [metal_pin_net _19294_ A] _19188_ or2_*
eco5_expect_pin _19188_ B u_ploam_queue/write_slot\[1\]
eco5_expect [metal_pin_net _19188_ A] _19180_ inv_*
eco5_expect_pin _19180_ A u_ploam_queue/write_slot\[0\]

# Check that each lane's valid reaches nothing but the queue's decodes
# Every load must hang on a copy of the register's own polarity, so that the masked valid can take it.
foreach register [list $valid1 $valid0] {
    set loads [eco5_tree_loads $register]
    set ::eco5_loads($register) $loads
    foreach load $loads {
        lassign $load inst_name pin net_name parity
        if {$parity} {
            error "$inst_name/$pin takes $register inverted, on $net_name"
        }
        foreach end [eco5_ends [eco5_output_net [metal_inst $inst_name]]] {
            if {![string match u_ploam_queue/* [lindex $end 0]]} {
                error "$register reaches [join $end /] outside the queue through $inst_name"
            }
        }
    }
    puts "anchors: $register feeds [llength $loads] queue decodes"
}

# Find the commit inputs whose cones end only at the crc_ok D pins
set crc_ok_flops [lmap slot {0 1 2} {
    eco5_flop [format {u_ploam_queue/slot_crc_ok\[%d\]\$.*} $slot] "slot_crc_ok\[$slot\]"
}]
set crc_ok_loads {}
foreach load [eco5_tree_loads $commit] {
    lassign $load inst_name pin net_name parity
    set ends [eco5_ends [eco5_output_net [metal_inst $inst_name]]]
    if {[llength $ends] && ![llength [lmap end $ends {
            expr {[lindex $end 0] in $crc_ok_flops && [lindex $end 1] eq "D" ? [continue] : $end}
        }]]} {
        if {$parity} {
            error "$inst_name/$pin takes pm_commit inverted"
        }
        lappend crc_ok_loads [list $inst_name $pin $net_name]
    }
}
if {[llength $crc_ok_loads] != 5} {
    error "[llength $crc_ok_loads] commit inputs of the crc_ok write, expected the 5 analysed"
}

# Find the drop event's AND of pm_commit and the count test
set drop_gate [plain_name [metal_driving_cell [metal_pin_net $drop_flop D]]]
if {![string match sky130_fd_sc_hd__and3_* [[[metal_inst $drop_gate] getMaster] getName]]} {
    error "ev_ploam_drop is driven by $drop_gate, not by the AND3 analysed"
}
set drop_commit_pin ""
foreach pin {A B C} {
    if {[metal_root [metal_pin_net $drop_gate $pin]] eq $commit} {
        set drop_commit_pin $pin
    }
}
if {$drop_commit_pin eq ""} {
    error "$drop_gate takes no copy of pm_commit"
}

# Check that the count test feeds nothing but the accept gate
foreach iterm [[metal_net $count_not_two] getITerms] {
    set pin [string cat [plain_name [$iterm getInst]] / [[$iterm getMTerm] getName]]
    if {![$iterm isOutputSignal] && $pin ne "$accept_gate/B"} {
        error "$count_not_two also feeds $pin"
    }
}
# Find each slot's NAND of select and commit and the gate that writes its crc_ok
set slot_nands {}
set slot_gates {}
foreach flop $crc_ok_flops {
    set nands [lmap load $crc_ok_loads {
        lassign $load inst_name pin
        expr {[string match sky130_fd_sc_hd__nand2_* [[[metal_inst $inst_name] getMaster] getName]]
            && $pin eq "B" && [list $flop D] in [eco5_ends [metal_pin_net $inst_name Y]] ? $inst_name : [continue]}
    }]
    if {[llength $nands] != 1} {
        error "[llength $nands] NANDs of select and commit for $flop, expected 1"
    }
    lappend slot_nands [lindex $nands 0]
    lappend slot_gates [plain_name [metal_driving_cell [metal_pin_net $flop D]]]
}
lassign $slot_nands slot0_nand slot1_nand slot2_nand
lassign $slot_gates slot0_gate slot1_gate slot2_gate
foreach nand [list $slot0_nand $slot1_nand] gate [list $slot0_gate $slot1_gate] {
    if {![string match sky130_fd_sc_hd__a32o_* [[[metal_inst $gate] getMaster] getName]]
        || [metal_pin_net $gate A1] ne [metal_pin_net $nand A] || [metal_pin_net $gate A2] ne [metal_pin_net $nand B]
        || [metal_pin_net $gate B1] ne [metal_pin_net $nand Y]} {
        error "$nand and $gate are not the NAND and AND-OR of a slot's crc_ok write as analysed"
    }
}
if {[metal_pin_net $slot0_nand A] ne $slot0_select || [metal_pin_net $slot0_nand B] ne [metal_pin_net $accept_gate A]} {
    error "$slot0_nand is not slot 0's NAND on the accept gate's commit wire"
}
if {[metal_pin_net $slot1_nand A] ne $slot1_select} {
    error "$slot1_nand is not slot 1's NAND of select and commit"
}
set slot2_load [plain_name [metal_driving_cell [metal_pin_net $slot2_gate B1]]]
if {![string match sky130_fd_sc_hd__a22o_* [[[metal_inst $slot2_gate] getMaster] getName]]
    || [metal_pin_net $slot2_gate A1] ne [metal_pin_net $slot2_nand Y]
    || [metal_pin_net $slot2_load A] ne [metal_pin_net $slot2_nand Y]} {
    error "$slot2_nand and $slot2_gate are not slot 2's crc_ok write as analysed"
}

puts "anchors: count test $count_gate, accept gate $accept_gate, lane 1 moves $lane1_moves,\
    first bytes low $first0_n $first1_n, drop gate $drop_gate, [llength $crc_ok_loads] crc_ok commit inputs"
