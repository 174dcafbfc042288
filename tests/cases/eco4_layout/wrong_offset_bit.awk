# Leave the NAND of lb_offset[4:3] on bit 2 in place of bit 3
# Each cell of the netlist ends with ");". The cell that drives eco4_offset_low_n gets lb_offset[2] on its B pin.
{
    cell = cell $0 "\n"
}
/\);$/ {
    if (cell ~ /\.Y\(eco4_offset_low_n\)/) {
        sub(/\.B\([^)]*\)/, ".B(\\u_burst_parser/lb_offset[2] )", cell)
    }
    printf "%s", cell
    cell = ""
}
END {
    printf "%s", cell
}
