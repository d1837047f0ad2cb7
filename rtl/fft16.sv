// Streaming 16-point radix-2 decimation-in-frequency FFT, one word per clock.
module fft16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_data,    // {I16, Q16}
  input  logic [3:0]  in_index,   // position of the word in its column
  input  logic        in_valid,   // sampled at index 0 for the whole column
  output logic [31:0] out_data,
  output logic [3:0]  out_index,  // output position j, range bin bitrev4(j)
  output logic        out_valid
);

  localparam logic signed [16:0] COS_PI_8 = 17'sd30273;
  localparam logic signed [16:0] COS_PI_4 = 17'sd23170;
  localparam logic signed [16:0] SIN_PI_8 = 17'sd12539;

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sh7fff;
    else if (value < -18'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  // rnd(x, 1) then sat to 16 bits
  function automatic logic signed [15:0] round_half(input logic signed [17:0] value);
    logic signed [17:0] rounded;
    rounded = (value + 18'sd1) >>> 1;
    return saturate(rounded);
  endfunction

  // rnd(x, 16) then sat to 16 bits
  function automatic logic signed [15:0] round_product(input logic signed [32:0] value);
    return saturate(18'((value + 33'sd32768) >>> 16));
  endfunction

  // |W| times x for the twiddle magnitude codes of stage 0
  function automatic logic signed [31:0] scale(input logic signed [16:0] value, input logic [2:0] code,
                                               input logic signed [31:0] by_cos_pi_8,
                                               input logic signed [31:0] by_cos_pi_4,
                                               input logic signed [31:0] by_sin_pi_8);
    case (code)
      3'd0:       return 32'(value) <<< 15;
      3'd1, 3'd7: return by_cos_pi_8;
      3'd2, 3'd6: return by_cos_pi_4;
      3'd3, 3'd5: return by_sin_pi_8;
      default:    return '0;
    endcase
  endfunction

  // STAGE 0
  logic signed [16:0] stage0_real;
  logic signed [16:0] stage0_imag;
  logic [3:0]         stage0_index;
  logic               stage0_valid;

  range_sdf_stage #(.SPAN(8)) u_stage0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_real   (in_data[31:16]),
    .in_imag   (in_data[15:0]),
    .in_index  (in_index),
    .in_valid  (in_valid),
    .out_real  (stage0_real),
    .out_imag  (stage0_imag),
    .out_index (stage0_index),
    .out_valid (stage0_valid)
  );

  // STAGE 0 TWIDDLE
  // Sums and k = 0 use W = 2**15 and k = 4 uses W = -j * 2**15, which give rnd(x, 1) exactly.
  logic [2:0]         twiddle0;
  logic signed [31:0] real_by_cos_pi_8;
  logic signed [31:0] real_by_cos_pi_4;
  logic signed [31:0] real_by_sin_pi_8;
  logic signed [31:0] imag_by_cos_pi_8;
  logic signed [31:0] imag_by_cos_pi_4;
  logic signed [31:0] imag_by_sin_pi_8;
  logic signed [31:0] product_real_wr;
  logic signed [31:0] product_imag_wi;
  logic signed [31:0] product_imag_wr;
  logic signed [31:0] product_real_wi;
  logic               product0_negative;
  logic [3:0]         product0_index;
  logic               product0_valid;
  logic signed [32:0] rotated0_real;
  logic signed [32:0] rotated0_imag;
  logic [31:0]        result0_data;
  logic [3:0]         result0_index;
  logic               result0_valid;

  assign twiddle0 = stage0_index[3] ? stage0_index[2:0] : 3'd0;

  assign real_by_cos_pi_8 = 32'(stage0_real) * 32'(COS_PI_8);
  assign real_by_cos_pi_4 = 32'(stage0_real) * 32'(COS_PI_4);
  assign real_by_sin_pi_8 = 32'(stage0_real) * 32'(SIN_PI_8);
  assign imag_by_cos_pi_8 = 32'(stage0_imag) * 32'(COS_PI_8);
  assign imag_by_cos_pi_4 = 32'(stage0_imag) * 32'(COS_PI_4);
  assign imag_by_sin_pi_8 = 32'(stage0_imag) * 32'(SIN_PI_8);

  always_ff @(posedge clk) begin
    product_real_wr <= scale(stage0_real, twiddle0, real_by_cos_pi_8, real_by_cos_pi_4, real_by_sin_pi_8);
    product_imag_wi <= scale(stage0_imag, twiddle0 + 3'd4, imag_by_cos_pi_8, imag_by_cos_pi_4, imag_by_sin_pi_8);
    product_imag_wr <= scale(stage0_imag, twiddle0, imag_by_cos_pi_8, imag_by_cos_pi_4, imag_by_sin_pi_8);
    product_real_wi <= scale(stage0_real, twiddle0 + 3'd4, real_by_cos_pi_8, real_by_cos_pi_4, real_by_sin_pi_8);
    product0_negative <= twiddle0[2];
    product0_index <= stage0_index;
  end

  // Wr is negative for k of 5 to 7 and Wi is never positive.
  assign rotated0_real = (product0_negative ? -33'(product_real_wr) : 33'(product_real_wr)) + 33'(product_imag_wi);
  assign rotated0_imag = (product0_negative ? -33'(product_imag_wr) : 33'(product_imag_wr)) - 33'(product_real_wi);

  always_ff @(posedge clk) begin
    result0_data <= {round_product(rotated0_real), round_product(rotated0_imag)};
    result0_index <= product0_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product0_valid <= 1'b0;
      result0_valid <= 1'b0;
    end else begin
      product0_valid <= stage0_valid;
      result0_valid <= product0_valid;
    end
  end

  // STAGE 1
  logic signed [16:0] stage1_real;
  logic signed [16:0] stage1_imag;
  logic [3:0]         stage1_index;
  logic               stage1_valid;

  range_sdf_stage #(.SPAN(4)) u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_real   (result0_data[31:16]),
    .in_imag   (result0_data[15:0]),
    .in_index  (result0_index),
    .in_valid  (result0_valid),
    .out_real  (stage1_real),
    .out_imag  (stage1_imag),
    .out_index (stage1_index),
    .out_valid (stage1_valid)
  );

  // STAGE 1 TWIDDLE
  // k = 2 and k = 6 need only x * 23170, so both parts share one constant.
  logic [1:0]         twiddle1;         // k / 2
  logic signed [31:0] product_real;
  logic signed [31:0] product_imag;
  logic [1:0]         product1_twiddle;
  logic [3:0]         product1_index;
  logic               product1_valid;
  logic signed [32:0] rotated1_real;
  logic signed [32:0] rotated1_imag;
  logic [31:0]        result1_data;
  logic [3:0]         result1_index;
  logic               result1_valid;

  assign twiddle1 = stage1_index[2] ? stage1_index[1:0] : 2'd0;

  always_ff @(posedge clk) begin
    if (twiddle1[0]) begin
      product_real <= 32'(stage1_real) * 32'(COS_PI_4);
      product_imag <= 32'(stage1_imag) * 32'(COS_PI_4);
    end else begin
      product_real <= 32'(stage1_real) <<< 15;
      product_imag <= 32'(stage1_imag) <<< 15;
    end
    product1_twiddle <= twiddle1;
    product1_index <= stage1_index;
  end

  always_comb begin
    case (product1_twiddle)
      2'd0: begin
        rotated1_real = 33'(product_real);
        rotated1_imag = 33'(product_imag);
      end
      2'd1: begin
        rotated1_real = 33'(product_real) + 33'(product_imag);
        rotated1_imag = 33'(product_imag) - 33'(product_real);
      end
      2'd2: begin
        rotated1_real = 33'(product_imag);
        rotated1_imag = -33'(product_real);
      end
      default: begin
        rotated1_real = 33'(product_imag) - 33'(product_real);
        rotated1_imag = -33'(product_real) - 33'(product_imag);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    result1_data <= {round_product(rotated1_real), round_product(rotated1_imag)};
    result1_index <= product1_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product1_valid <= 1'b0;
      result1_valid <= 1'b0;
    end else begin
      product1_valid <= stage1_valid;
      result1_valid <= product1_valid;
    end
  end

  // STAGE 2
  logic signed [16:0] stage2_real;
  logic signed [16:0] stage2_imag;
  logic [3:0]         stage2_index;
  logic               stage2_valid;
  logic signed [15:0] rotated2_real;
  logic signed [15:0] rotated2_imag;

  range_sdf_stage #(.SPAN(2)) u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_real   (result1_data[31:16]),
    .in_imag   (result1_data[15:0]),
    .in_index  (result1_index),
    .in_valid  (result1_valid),
    .out_real  (stage2_real),
    .out_imag  (stage2_imag),
    .out_index (stage2_index),
    .out_valid (stage2_valid)
  );

  // differences at odd positions take k = 4
  always_comb begin
    if (stage2_index[1] && stage2_index[0]) begin
      rotated2_real = round_half(18'(stage2_imag));
      rotated2_imag = round_half(-18'(stage2_real));
    end else begin
      rotated2_real = round_half(18'(stage2_real));
      rotated2_imag = round_half(18'(stage2_imag));
    end
  end

  // STAGE 3
  logic signed [16:0] stage3_real;
  logic signed [16:0] stage3_imag;

  range_sdf_stage #(.SPAN(1)) u_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_real   (rotated2_real),
    .in_imag   (rotated2_imag),
    .in_index  (stage2_index),
    .in_valid  (stage2_valid),
    .out_real  (stage3_real),
    .out_imag  (stage3_imag),
    .out_index (out_index),
    .out_valid (out_valid)
  );

  assign out_data = {round_half(18'(stage3_real)), round_half(18'(stage3_imag))};

endmodule
