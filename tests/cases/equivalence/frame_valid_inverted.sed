# Turn the inverter that drives frame_valid into a buffer of the same size, so the port shows the complement
/sky130_fd_sc_hd__inv_[0-9]* /{
N
s/sky130_fd_sc_hd__inv_\([0-9]*\)\( .*\)\.Y(frame_valid)/sky130_fd_sc_hd__buf_\1\2.X(frame_valid)/
}
