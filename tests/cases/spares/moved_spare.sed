# Move one NAND2 of the grant tracker's first spare group to the empty west edge below the keep-out, 20 um from the core
s/^\(    - spare_grant_tracker_0_nand_a sky130_fd_sc_hd__nand2_1 + PLACED ( \)[0-9]* [0-9]*\( ) [A-Z]* ;\)$/\130360 701760\2/
