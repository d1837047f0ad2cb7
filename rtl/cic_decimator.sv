// Fourth-order CIC decimator by 256 on the mixed I and Q samples.
module cic_decimator (
  input  logic             clk,
  input  logic             clk_free,       // the lane's ungated clock, for the comb gates
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             lane_enable,    // the lane gate's enable
  input  logic [1:0][13:0] mixed,          // {I, Q}
  input  logic             first,          // sample 0 of the sweep
  input  logic             decimate,       // sample 256*m + 255
  input  logic             final_sample,   // last sample of the sweep
  output logic             out_valid,
  output logic             out_final,
  output logic [31:0]      out_data        // {I16, Q16}
);

  // FLAG PIPELINE

  logic [2:0] first_delay;
  logic [3:0] decimate_delay;
  logic [3:0] final_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delay <= '0;
      decimate_delay <= '0;
      final_delay <= '0;
    end else begin
      first_delay <= {first_delay[1:0], first};
      decimate_delay <= {decimate_delay[2:0], decimate};
      final_delay <= {final_delay[2:0], final_sample};
    end
  end

  // COMB SEQUENCE

  // One subtractor per channel runs the four combs in four cycles. The comb
  // delays rotate through a shift register, so its head is always the delay
  // that the current comb needs.
  logic [2:0] comb_step;                   // 0 idle, 1 to 4 comb in progress
  logic       comb_first;                  // comb delays read as 0 for output 0
  logic       comb_final;
  logic       comb_load;
  logic       comb_run;

  assign comb_load = decimate_delay[3];
  assign comb_run = comb_step != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_step <= 3'd0;
      comb_first <= 1'b0;
      comb_final <= 1'b0;
      out_valid <= 1'b0;
      out_final <= 1'b0;
    end else begin
      if (comb_load) begin
        comb_step <= 3'd1;
        comb_final <= final_delay[3];
      end else if (comb_step == 3'd4) begin
        comb_step <= 3'd0;
      end else if (comb_run) begin
        comb_step <= comb_step + 3'd1;
      end

      if (first) begin
        comb_first <= 1'b1;
      end else if (comb_step == 3'd4) begin
        comb_first <= 1'b0;
      end

      out_valid <= comb_step == 3'd4;
      out_final <= comb_step == 3'd4 && comb_final;
    end
  end

  // COMB CLOCK GATES
  // The comb value is clocked on load and on each comb step. The comb delays
  // hold in the load cycle, so their gate opens only on a step. Both gates
  // take the ungated clock with the lane gate's enable in their own.
  logic comb_value_clk;
  logic comb_delay_clk;

  clock_gate u_comb_value_gate (
    .clk         (clk_free),
    .enable      (lane_enable && (comb_load || comb_run)),
    .test_enable (scan_en),
    .gated_clk   (comb_value_clk)
  );

  clock_gate u_comb_delay_gate (
    .clk         (clk_free),
    .enable      (lane_enable && comb_run && !comb_load),
    .test_enable (scan_en),
    .gated_clk   (comb_delay_clk)
  );

  // INTEGRATORS AND COMBS

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [45:0] integrator1;
    logic [45:0] integrator2;
    logic [45:0] integrator3;
    logic [45:0] integrator4;
    logic [45:0] comb_value;
    logic [45:0] comb_delay [4];
    logic [45:0] comb_head;

    // each integrator starts from 0 when sample 0 reaches it
    always_ff @(posedge clk) begin
      integrator1 <= (first ? 46'd0 : integrator1) + {{32{mixed[c][13]}}, mixed[c]};
      integrator2 <= (first_delay[0] ? 46'd0 : integrator2) + integrator1;
      integrator3 <= (first_delay[1] ? 46'd0 : integrator3) + integrator2;
      integrator4 <= (first_delay[2] ? 46'd0 : integrator4) + integrator3;
    end

    assign comb_head = comb_first ? 46'd0 : comb_delay[0];

    always_ff @(posedge comb_value_clk) begin
      if (comb_load) begin
        comb_value <= integrator4;
      end else begin
        comb_value <= comb_value - comb_head;
      end
    end

    always_ff @(posedge comb_delay_clk) begin
      comb_delay[0] <= comb_delay[1];
      comb_delay[1] <= comb_delay[2];
      comb_delay[2] <= comb_delay[3];
      comb_delay[3] <= comb_value;
    end

    // rnd(c4, 30) can only overflow upwards, from 0x7FFF
    assign out_data[16*c +: 16] = comb_value[45:30] == 16'h7FFF
                                  ? 16'h7FFF
                                  : comb_value[45:30] + 16'(comb_value[29]);
  end

endmodule
