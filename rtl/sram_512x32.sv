// Single-port wrapper of the 512 x 32 SRAM macro with a read capture register.
module sram_512x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (4'hF),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_dout0),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (macro_dout1)
  );

  // read data arrives after the falling edge, so nothing may sit before this register
  always_ff @(posedge clk) begin
    read_data <= macro_dout0;
  end

endmodule
