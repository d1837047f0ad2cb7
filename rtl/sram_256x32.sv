// Wrapper of the 256 x 32 SRAM macro: port 0 read and write, port 1 read.
module sram_256x32 #(
  parameter bit READ_PORT1 = 1'b1
) (
  input  logic        clk,
  input  logic        enable0,
  input  logic        write0,
  input  logic [7:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,
  input  logic        enable1,
  input  logic [7:0]  address1,
  output logic [31:0] read_data1
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        port1_clk;

  // an unused read port gets no clock
  assign port1_clk = READ_PORT1 ? clk : 1'b0;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~enable0),
    .web0   (~write0),
    .wmask0 (4'hF),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (macro_dout0),
    .clk1   (port1_clk),
    .csb1   (~(enable1 & READ_PORT1)),
    .addr1  (address1),
    .dout1  (macro_dout1)
  );

  // read data arrives after the falling edge, so nothing may sit before these registers
  always_ff @(posedge clk) begin
    read_data0 <= macro_dout0;
    read_data1 <= macro_dout1;
  end

endmodule
