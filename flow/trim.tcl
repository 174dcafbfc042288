# gtc_deframer hold-cell trim on the scan inputs

source flow/common.tcl
open_stage detail_route
set block [ord::get_db_block]

# Open an incremental global route with the layout's layers and capacities
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Step the planned cells down in place
set trimmed {}
set merged {}
set plan [open $build_dir/trim/plan.txt]
foreach line [split [string trim [read $plan]] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "the trim plan names $name, which the routed database does not hold"
    }
    if {$master eq "remove"} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend merged [$net getName]
            }
        }
        # An unmatched name would strip every buffer, so the count is held to one
        set before [llength [$block getInsts]]
        remove_buffers $name
        if {[llength [$block getInsts]] != $before - 1} {
            error "removing $name took [expr {$before - [llength [$block getInsts]]}] cells"
        }
    } else {
        replace_cell [get_cells $name] $master
        lappend trimmed $inst
    }
}
close $plan
puts "trim: [llength $trimmed] cells stepped down, [expr {[llength $merged] / 2}] hold buffers removed"

# Route the stepped cells' nets again
set touched {}
foreach inst [lsort -unique $trimmed] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch $touched $net] < 0} {
            lappend touched $net
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
foreach name $merged {
    set net [$block findNet $name]
    if {$net ne "NULL" && [lsearch $touched $net] < 0} {
        lappend touched $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "trim: [llength $touched] nets routed again"
global_route -end_incremental

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/trim_drc.rpt -verbose 1
set violations 0
if {[file exists $build_dir/trim_drc.rpt]} {
    set report [open $build_dir/trim_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "router violations $violations"
check_antennas

save_stage trim
