// Radix-2 decimation-in-frequency butterfly with a single-path delay feedback.
module range_sdf_stage #(
  parameter int SPAN = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  input  logic [3:0]         in_index,
  input  logic               in_valid,
  output logic signed [16:0] out_real,   // a + b or a - b, not yet rounded
  output logic signed [16:0] out_imag,
  output logic [3:0]         out_index,
  output logic               out_valid
);

  localparam int HALF_BIT = $clog2(SPAN);

  logic signed [16:0] delay_real [SPAN];
  logic signed [16:0] delay_imag [SPAN];
  logic signed [16:0] head_real;
  logic signed [16:0] head_imag;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;
  logic               second_half;
  logic               frame_valid;      // frame now entering
  logic               previous_valid;   // frame before it
  logic               leaving_valid;

  // BUTTERFLY
  assign head_real = delay_real[SPAN-1];
  assign head_imag = delay_imag[SPAN-1];
  assign second_half = in_index[HALF_BIT];

  assign sum_real = head_real + 17'(in_real);
  assign sum_imag = head_imag + 17'(in_imag);
  assign difference_real = head_real - 17'(in_real);
  assign difference_imag = head_imag - 17'(in_imag);

  // DELAY LINE
  always_ff @(posedge clk) begin
    delay_real[0] <= second_half ? difference_real : 17'(in_real);
    delay_imag[0] <= second_half ? difference_imag : 17'(in_imag);
    for (int slot = 1; slot < SPAN; slot++) begin
      delay_real[slot] <= delay_real[slot-1];
      delay_imag[slot] <= delay_imag[slot-1];
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_real <= second_half ? sum_real : head_real;
    out_imag <= second_half ? sum_imag : head_imag;
    out_index <= in_index - 4'(SPAN);
  end

  // FRAME VALID
  // the element leaving belongs to the entering frame once the index reaches the span
  assign leaving_valid = (in_index >= 4'(SPAN) || in_index == 4'd0) ? frame_valid : previous_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      previous_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (in_index == 4'd0) begin
        frame_valid <= in_valid;
        previous_valid <= frame_valid;
      end
      out_valid <= leaving_valid;
    end
  end

endmodule
