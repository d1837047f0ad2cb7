// One dechirp lane: chirp NCO, mixer, CIC decimator and block staging behind its own clock gate.
module dechirp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] start_freq,
  input  logic [31:0] rate,
  input  logic [7:0]  length,
  input  logic [13:0] sample,
  input  logic        block_pop,
  output logic        busy,
  output logic        block_ready,
  output logic [7:0]  block_tag,
  output logic [31:0] block_data
);

  // CLOCK GATE

  // The start pulse is taken on the ungated clock and opens the gate for the
  // next edge, at which the lane takes the sample of the start edge.
  logic start_taken;
  logic gate_enable;
  logic lane_clk;
  logic active;                            // sweeping or CIC output pending
  logic holding;

  assign busy = start_taken || active || holding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_taken <= 1'b0;
      gate_enable <= 1'b0;
    end else begin
      start_taken <= start;
      gate_enable <= start || busy;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // SWEEP CONTROL

  logic [31:0] rate_taken;
  logic [7:0]  last_dwell;
  logic [24:0] sample_count;
  logic        sweeping;
  logic        first_sample;
  logic        decimate_sample;
  logic        final_sample;
  logic        sweep_done;

  always_ff @(posedge lane_clk) begin
    if (start_taken) begin
      rate_taken <= rate;
      last_dwell <= length - 8'd1;
    end
  end

  assign decimate_sample = sweeping && sample_count[7:0] == 8'hFF;
  assign final_sample = sweeping && sample_count[24:17] == last_dwell && &sample_count[16:0];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 25'd0;
      sweeping <= 1'b0;
      first_sample <= 1'b0;
      active <= 1'b0;
    end else begin
      first_sample <= start_taken;

      if (start_taken) begin
        sample_count <= 25'd0;
      end else if (sweeping) begin
        sample_count <= sample_count + 25'd1;
      end

      if (start_taken) begin
        sweeping <= 1'b1;
      end else if (final_sample) begin
        sweeping <= 1'b0;
      end

      if (start_taken) begin
        active <= 1'b1;
      end else if (sweep_done) begin
        active <= 1'b0;
      end
    end
  end

  // NCO AND MIXER

  logic [12:0]       cos_magnitude;
  logic              cos_negative;
  logic [12:0]       sin_magnitude;
  logic              sin_negative;
  logic [1:0][13:0]  mixed;

  chirp_nco u_nco (
    .clk           (lane_clk),
    .load          (start_taken),
    .start_freq    (start_freq),
    .rate          (rate_taken),
    .cos_magnitude (cos_magnitude),
    .cos_negative  (cos_negative),
    .sin_magnitude (sin_magnitude),
    .sin_negative  (sin_negative)
  );

  lane_mixer u_mixer (
    .clk           (lane_clk),
    .sample        (sample),
    .cos_magnitude (cos_magnitude),
    .cos_negative  (cos_negative),
    .sin_magnitude (sin_magnitude),
    .sin_negative  (sin_negative),
    .mixed_i       (mixed[1]),
    .mixed_q       (mixed[0])
  );

  // flags follow the sample through the three mixer stages
  logic [2:0] first_delay;
  logic [2:0] decimate_delay;
  logic [2:0] final_delay;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delay <= '0;
      decimate_delay <= '0;
      final_delay <= '0;
    end else begin
      first_delay <= {first_delay[1:0], first_sample};
      decimate_delay <= {decimate_delay[1:0], decimate_sample};
      final_delay <= {final_delay[1:0], final_sample};
    end
  end

  // CIC AND STAGING

  logic        cic_valid;
  logic [31:0] cic_data;

  cic_decimator u_cic (
    .clk          (lane_clk),
    .clk_free     (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lane_enable  (gate_enable),
    .mixed        (mixed),
    .first        (first_delay[2]),
    .decimate     (decimate_delay[2]),
    .final_sample (final_delay[2]),
    .out_valid    (cic_valid),
    .out_final    (sweep_done),
    .out_data     (cic_data)
  );

  lane_staging u_staging (
    .clk         (lane_clk),
    .clk_free    (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .lane_enable (gate_enable),
    .start       (start_taken),
    .write       (cic_valid),
    .write_data  (cic_data),
    .block_pop   (block_pop),
    .block_ready (block_ready),
    .block_tag   (block_tag),
    .block_data  (block_data),
    .holding     (holding)
  );

endmodule
