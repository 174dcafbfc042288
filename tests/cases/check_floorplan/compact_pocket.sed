# Move the west map macro to 470 um, which leaves the grant pocket about 42 um wide
0,/sky130_sram_1kbyte_1rw1r_8x1024_8 + \(FIXED\|FIRM\|PLACED\) ( [0-9]* \([0-9]*\) )/s//sky130_sram_1kbyte_1rw1r_8x1024_8 + \1 ( 470000 \2 )/
