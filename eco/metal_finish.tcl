# Metal-only ECO: check and write the spliced layout

source flow/common.tcl
read_corner_views
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $views_dir/$master.lef
}
read_def $::env(METAL_DEF)
set ::clock_tree_built 1
read_mode_constraints
set block [ord::get_db_block]

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# Read the changed nets
set changed {}
set changes [open $::env(METAL_CHANGES)]
foreach line [split [read $changes] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "net" && [lindex $fields 2] in {branch reroute}} {
        lappend changed [lindex $fields 1]
    }
}
close $changes

# Check antennas and placement
# Diodes would add cells, so each changed net in violation is listed for a second round on lower layers.
set antenna_nets [check_antennas -verbose -report_file $build_dir/antenna.rpt]
puts "antenna violations $antenna_nets"
set violating {}
set net_name ""
set report [open $build_dir/antenna.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {^Net: (.*)$} $line -> name]} {
        set net_name $name
    } elseif {[string match *VIOLATED* $line] && $net_name ni $violating} {
        lappend violating $net_name
    }
}
close $report
set list [open $build_dir/antenna_nets.txt w]
foreach name $violating {
    set found [lmap raw $changed {expr {[string map {\\ {}} $raw] eq [string map {\\ {}} $name] ? $raw : [continue]}}]
    if {![llength $found]} {
        error "antenna violation on $name, which the ECO did not change"
    }
    puts $list [lindex $found 0]
    puts "antenna: $name"
}
close $list
check_placement -verbose

# Write the final database, DEF and netlist
file mkdir $build_dir/final
write_db $build_dir/final/gtc_deframer.odb
write_def $build_dir/final/gtc_deframer.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/final/gtc_deframer.v

# Check the spliced wiring as the router checks its own
# The router joins wires only at their ends and at vias, so this also finds a branch that stops beside its net.
set_routing_layers -signal met1-met4
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -check_only -output_drc $build_dir/spliced_drc.rpt
set report [open $build_dir/spliced_drc.rpt a+]
seek $report 0
set faults [regexp -all -inline -line {^\s*srcs: .*$} [read $report]]
close $report
puts "spliced violations [llength $faults]"
set faulty {}
foreach line $faults {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        set found [lmap raw $changed {expr {[string map {\\ {}} $raw] eq [string map {\\ {}} $name] ? $raw : [continue]}}]
        if {![llength $found]} {
            error "wiring fault on $name, which the ECO did not change"
        }
        lappend faulty [lindex $found 0]
    }
}
set list [open $build_dir/faulty_nets.txt w]
foreach name [lsort -unique $faulty] {
    puts $list $name
    puts "wiring fault: $name"
}
close $list

# Leave the timing to the round that routes the faulty nets again
# Extraction stops on an open net, so a layout with wiring faults is not timed here.
if {[llength $faulty]} {
    puts "timing: not run, [llength [lsort -unique $faulty]] nets to route again"
    exit 0
}

# Time the spliced layout at both corners
foreach {bound rules corner} [list max $rc_rules_max $slow_corner min $rc_rules_min $fast_corner] {
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/final/gtc_deframer.$bound.spef
    foreach mode {func shift} {
        read_spef -corner ${mode}_$corner $build_dir/final/gtc_deframer.$bound.spef
    }
}
report_scene_timing final

# Report the slew of every changed net against the constraints' limit
# The layout tool's extraction reads a few percent more capacitance than sign-off's, so these slews are high.
set slew_limit [sta::max_slew_check_limit]
set slew_violations 0
set report [open $build_dir/slews.rpt w]
foreach name $changed {
    set net [$block findNet $name]
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
        if {$pin eq ""} {
            error "no timing pin for [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
        }
        foreach transition {rise fall} {
            set slew [get_property $pin slew_max_$transition]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    if {$worst > $slew_limit} {
        incr slew_violations
    }
    set line [format "slew: %s %.3f ns at %s, %d pins" [plain_name $net] $worst $worst_pin [$net getITermCount]]
    puts $report $line
    puts $line
}
close $report
puts "slew violations $slew_violations over $slew_limit ns"
