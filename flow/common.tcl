# gtc_deframer layout session set-up

source flow/config.tcl
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne ""} {
    source $::env(FLOW_CONFIG)
}
set_thread_count $thread_count

# Read the timing views
proc read_timing_views {} {
    read_liberty $::slow_liberty
    foreach master $::sram_masters {
        read_liberty $::views_dir/$master.lib
    }
}

# Read the timing views of both corners
proc read_corner_views {} {
    read_liberty $::slow_liberty
    read_liberty $::fast_liberty
    foreach master $::sram_masters {
        read_liberty $::views_dir/$master.lib
    }
}

# Time both modes at both corners
# Shift mode leaves scan_en free, so that the scan enable tree and the shift paths are repaired as well. The
# SRAMs have a typical view only, which serves both corners under the derate of the constraints.
proc read_mode_constraints {} {
    read_sdc -mode func $::func_sdc
    read_sdc -mode shift $::shift_sdc
    if {![info exists ::scenes]} {
        set sram_views [lmap master $::sram_masters {string cat $::views_dir/ $master .lib}]
        set ::scenes {}
        foreach mode {func shift} {
            foreach {corner liberty} [list $::slow_corner $::slow_liberty $::fast_corner $::fast_liberty] {
                define_scene ${mode}_$corner -mode $mode -liberty [concat [list $liberty] $sram_views]
                lappend ::scenes ${mode}_$corner
            }
        }
    }
    source $::platform_dir/setRC.tcl
}

# Open the database of an earlier stage
proc open_stage {name {views slow}} {
    if {$views eq "corners"} {
        read_corner_views
    } else {
        read_timing_views
    }
    read_db $::build_dir/$name.odb
    puts "opened stage $name"
}

# Save a stage as database and DEF
proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    puts "saved stage $name"
}

# Time the design with the functional constraints
proc read_func_constraints {} {
    read_sdc $::func_sdc
    source $::platform_dir/setRC.tcl
}

# Give each flip-flop master its scan twin
proc scan_twin {master_name} {
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $master_name -> prefix kind size]} {
        return ""
    }
    set twin_kind [expr {[string index $kind 0] eq "e" ? "se[string range $kind 1 end]" : "s$kind"}]
    set db [ord::get_db]
    foreach candidate [list ${prefix}${twin_kind}_$size ${prefix}${twin_kind}_1] {
        set twin [$db findMaster $candidate]
        if {$twin ne "NULL"} {
            return $twin
        }
    }
    error "no scan twin for $master_name"
}

# List the SRAM instances by master
proc sram_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
    string compare [$a getName] [$b getName]
}

# Keep cells with a notch in their NPC layer off their neighbours
# These cells draw NPC up to their edge with a notch within the rule's 0.27 um, so a neighbour whose NPC also
# reaches the edge breaks npc.2; each gets sites of room on that side before every legalization.
proc pad_npc_cells {} {
    foreach {master sides} $::npc_padding {
        lassign $sides left right
        set_placement_padding -masters $master -left $left -right $right
    }
}

# Convert between microns and database units
proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Report slack in every scene for a stage
proc report_scene_timing {stage} {
    set summary [open $::build_dir/${stage}_timing.rpt w]
    foreach scene $::scenes {
        set line [format "%s wns_ns %.3f tns_ns %.3f hold_ns %.3f hold_tns_ns %.3f" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
        puts $summary $line
        puts $line
    }
    close $summary
    set slow_scenes [lmap mode {func shift} {string cat $mode _ $::slow_corner}]
    set fast_scenes [lmap mode {func shift} {string cat $mode _ $::fast_corner}]
    report_checks -path_delay max -scenes $slow_scenes -group_path_count 5 -format full_clock_expanded \
        > $::build_dir/${stage}_setup.rpt
    report_checks -path_delay min -scenes $fast_scenes -group_path_count 5 -format full_clock_expanded \
        > $::build_dir/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/${stage}_limits.rpt
    report_design_area
}
