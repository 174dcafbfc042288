# Leave the NAND of lb_offset[4:3] on a copy of lb_offset[6] in place of bit 3
# The pin leaves its net's connection list and joins the list of the net that feeds the other NAND's bit 6.
/^    - .*\( spare_reg_file_2_nand_a B \)/ {
    sub(/ \( spare_reg_file_2_nand_a B \)/, "")
}
/^    - .*\( spare_reg_file_2_nand_b A \)/ {
    sub(/ \( spare_reg_file_2_nand_b A \)/, "& ( spare_reg_file_2_nand_a B )")
}
{ print }
