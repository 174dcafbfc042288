# Move the buffer of the reassembly's second spare group to 4 um above the first context macro, inside its halo
s/^\(    - spare_reassembly_1_buf sky130_fd_sc_hd__buf_4 + PLACED ( \)[0-9]* [0-9]*\( ) [A-Z]* ;\)$/\11880040 514760\2/
