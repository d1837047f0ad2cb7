// Four-state watch on every clock gate, bound into the wrapper.
`timescale 1ns/1ps
package reset_x_pkg;
  bit armed;           // from the end of reset to the end of the run
  int gates_checked;
  int gates_failed;
endpackage

module reset_x_gate_check (
  input logic enable,
  input logic gated_clk
);
  import reset_x_pkg::*;

  bit failed = 1'b0;

  // Only the first unknown of a gate is reported, so that a gate whose
  // enable stays unknown gives one line and not one per clock edge.
  initial begin
    wait (armed);
    gates_checked++;
    while (armed && !failed) begin
      if ($isunknown(enable) || $isunknown(gated_clk)) begin
        failed = 1'b1;
        gates_failed++;
        $display("RESETX FAIL gate %m: enable=%b gated_clk=%b at %0.1f ns", enable, gated_clk, $realtime);
      end else begin
        @(enable or gated_clk or armed);
      end
    end
  end

endmodule

bind clock_gate reset_x_gate_check u_x_check (
  .enable    (enable),
  .gated_clk (gated_clk)
);
