# Rename one port of the written constraints to a name that the netlist lacks
s/\[get_ports {frame_ready}\]/[get_ports {frame_ready_late}]/
