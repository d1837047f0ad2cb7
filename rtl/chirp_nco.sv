// Chirp NCO: frequency and phase accumulators and the cosine and sine lookup.
module chirp_nco (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] start_freq,
  input  logic [31:0] rate,
  output logic [12:0] cos_magnitude,
  output logic        cos_negative,
  output logic [12:0] sin_magnitude,
  output logic        sin_negative
);

  logic [47:0] frequency;
  logic [31:0] phase;

  // ACCUMULATORS

  // phase steps by the frequency from before its own update
  always_ff @(posedge clk) begin
    if (load) begin
      frequency <= {start_freq, 16'd0};
      phase <= 32'd0;
    end else begin
      frequency <= frequency + {{16{rate[31]}}, rate};
      phase <= phase + frequency[47:16];
    end
  end

  // QUARTER-WAVE LOOKUP

  logic [1:0]  quadrant;
  logic [7:0]  index;
  logic [12:0] cos_table;
  logic [12:0] sin_table;

  assign quadrant = phase[31:30];
  assign index = phase[29:22];

  // odd quadrants read the table backwards for sine, even ones for cosine
  sine_table u_cos_table (
    .index (index ^ {8{!quadrant[0]}}),
    .value (cos_table)
  );

  sine_table u_sin_table (
    .index (index ^ {8{quadrant[0]}}),
    .value (sin_table)
  );

  always_ff @(posedge clk) begin
    cos_magnitude <= cos_table;
    cos_negative <= quadrant[0] ^ quadrant[1];
    sin_magnitude <= sin_table;
    sin_negative <= quadrant[1];
  end

endmodule
