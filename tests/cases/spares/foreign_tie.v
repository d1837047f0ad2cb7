module spare_cluster (a,
    b,
    clk,
    rst_n,
    se,
    si,
    so,
    y);
 input a;
 input b;
 input clk;
 input rst_n;
 input se;
 input si;
 output so;
 output y;

 wire n1;
 wire spare_000_lo;
 wire spare_000_hi;
 wire spare_001_lo;

 sky130_fd_sc_hd__inv_1 u_out (.A(n1),
    .Y(y));
 sky130_fd_sc_hd__conb_1 spare_000_conb_1 (.HI(spare_000_hi),
    .LO(spare_000_lo));
 sky130_fd_sc_hd__nand2_2 spare_000_nand2_2 (.A(a),
    .B(b),
    .Y(n1));
 sky130_fd_sc_hd__inv_2 spare_000_inv_2 (.A(spare_000_lo));
 sky130_fd_sc_hd__sdfrtp_1 spare_000_sdfrtp_1 (.D(n1),
    .RESET_B(rst_n),
    .SCD(si),
    .SCE(se),
    .CLK(clk),
    .Q(so));
 sky130_fd_sc_hd__conb_1 spare_001_conb_1 (.LO(spare_001_lo));
 sky130_fd_sc_hd__inv_2 spare_001_inv_2 (.A(spare_000_lo));
endmodule
