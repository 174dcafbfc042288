# Metal change check on revision D: ID bit 0 low and one spare NAND2 on two taps

# Move ID bit 0 to its tie cell's LO pin
metal_move u_reg_file/u_metal_id/u_bit0 HI LO

# Tap lb_offset[7] and lb_valid with the spare NAND2 nearest burst_status[12]
# lb_valid is the parser's ev_burst register.
set status12 [lindex [metal_insts_like {u_reg_file/burst_status\[12\]\$.*}] 0]
set nand [spare_take nand2 $status12 "tapped NAND2"]
metal_connect $nand A [metal_nearest_copy u_burst_parser/lb_offset\[7\] $nand]
metal_connect $nand B [metal_nearest_copy u_burst_parser/ev_burst $nand]
