# Leave the netlist as it is, to see the bad-input run fail on a netlist equal to the RTL
