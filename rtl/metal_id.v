// Stepping number in metal

module metal_id (
    output wire [7:0] id
);

    // Tie each bit to its cell's HI or LO pin
    // A later stepping changes a bit by moving its wire to the other pin, in metal alone, so the cells must
    // survive synthesis and tie repair as placed here.
    (* keep *) sky130_fd_sc_hd__conb_1 u_bit0 (.HI(id[0]), .LO());
    (* keep *) sky130_fd_sc_hd__conb_1 u_bit1 (.HI(), .LO(id[1]));
    (* keep *) sky130_fd_sc_hd__conb_1 u_bit2 (.HI(), .LO(id[2]));
    (* keep *) sky130_fd_sc_hd__conb_1 u_bit3 (.HI(), .LO(id[3]));
    (* keep *) sky130_fd_sc_hd__conb_1 u_bit4 (.HI(), .LO(id[4]));
    (* keep *) sky130_fd_sc_hd__conb_1 u_bit5 (.HI(), .LO(id[5]));
    (* keep *) sky130_fd_sc_hd__conb_1 u_bit6 (.HI(), .LO(id[6]));
    (* keep *) sky130_fd_sc_hd__conb_1 u_bit7 (.HI(), .LO(id[7]));

endmodule
