// Behavioural clock gate cell for RTL simulation outside sign-off.
module sky130_fd_sc_hd__sdlclkp_2 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  reg enable_latch;

  // transparent while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
