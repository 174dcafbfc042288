# Move the delay cell of the register file's first spare group into the keep-out, 200 um from the die's west edge
s/^\(    - spare_reg_file_0_delay sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( \)[0-9]* [0-9]*\( ) [A-Z]* ;\)$/\1200100 1500640\2/
