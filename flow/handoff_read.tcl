# gtc_deframer hand-off views of one corner in a timing session

set cell_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

# Read the cells and the SRAMs' own typical views
read_liberty $cell_liberty
foreach master {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $sram_liberty_dir/${master}_TT_1p8V_25C.lib
}

# Read the netlist and the corner's parasitics
read_verilog $handoff_dir/gtc_deframer.v
link_design gtc_deframer
read_spef $handoff_dir/gtc_deframer_$corner.spef
puts "read hand-off views of $corner from $handoff_dir"

# Write the worst slack of every timed endpoint
proc write_endpoint_slacks {path} {
    set out [open $path w]
    foreach pin [lsort [lmap pin [sta::endpoints] {get_full_name $pin}]] {
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
            set object [get_ports $pin]
        }
        puts $out [format "%s %s %s" $pin [get_property $object slack_max] [get_property $object slack_min]]
    }
    close $out
}
