// Noise-floor recursion across the bins of one frame, one bin per cycle.
module noise_floor (
  input  logic        clk,
  input  logic        enable,        // a bin in this cycle
  input  logic        frame_start,   // bin at position 0
  input  logic [23:0] level,         // long-term power L of the bin
  output logic [23:0] floor_level    // floor in force for the bin, before its update
);

  logic        [23:0] floor_q;
  logic signed [24:0] floor_signed;
  logic signed [24:0] difference;
  logic               clipped;
  logic        [23:0] floor_raised;
  logic        [23:0] floor_stepped;
  logic        [23:0] floor_next;

  // SHARED DIFFERENCE
  assign floor_signed = signed'({1'b0, floor_q});
  assign difference = signed'({1'b0, level}) - floor_signed;
  assign clipped = difference > floor_signed;

  // Both outcomes of the clip are summed beside the compare, so the loop holds
  // two carry chains in series instead of three.
  assign floor_raised = 24'(floor_signed + (floor_signed >>> 3));
  assign floor_stepped = 24'(floor_signed + (difference >>> 3));

  always_comb begin
    if (frame_start) begin
      floor_next = level;
    end else if (clipped) begin
      floor_next = floor_raised;
    end else begin
      floor_next = floor_stepped;
    end
  end

  // LOOP REGISTER
  always_ff @(posedge clk) begin
    if (enable) begin
      floor_q <= floor_next;
    end
  end

  assign floor_level = frame_start ? level : floor_q;

endmodule
