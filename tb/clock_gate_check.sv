module clock_gate_check (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  import buea_crx_tb_pkg::*;

  // ENABLE SEEN BY THE LATCH
  // The enable comes from a register on the rising edge, so its value 1 ns
  // into the low phase is the one the latch holds at the next rising edge.
  bit enabled = 1'b1;

  always @(negedge clk) begin
    #1ns;
    enabled = enable;
  end

  // NO EDGE WHILE IDLE
  // The check is bound into the gate cell, which keeps its instance in a
  // flattened netlist, so the bench's scan_en and test_mode are read from the
  // top by name.
  always @(posedge gated_clk) begin
    if ($root.buea_crx_tb.monitors_on && !$root.buea_crx_tb.scan_en && !$root.buea_crx_tb.test_mode
        && !enabled) begin
      fail($sformatf("%m: gated clock ran with its enable low"));
    end
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_2 clock_gate_check u_idle_check (
  .clk       (CLK),
  .enable    (GATE),
  .gated_clk (GCLK)
);
