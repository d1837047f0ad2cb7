// Mixer of the ADC sample with the chirp cosine and negated sine.
module lane_mixer (
  input  logic               clk,
  input  logic signed [13:0] sample,
  input  logic [12:0]        cos_magnitude,
  input  logic               cos_negative,
  input  logic [12:0]        sin_magnitude,
  input  logic               sin_negative,
  output logic signed [13:0] mixed_i,
  output logic signed [13:0] mixed_q
);

  // SAMPLE ALIGNMENT

  logic signed [13:0] sample_taken;
  logic signed [13:0] sample_delayed;

  always_ff @(posedge clk) begin
    sample_taken <= sample;
    sample_delayed <= sample_taken;
  end

  // PRODUCTS

  logic signed [26:0] product_i;
  logic signed [26:0] product_q;
  logic               negate_i;
  logic               negate_q;

  // Q takes -(x * sin), so its sign is the opposite of the sine's
  always_ff @(posedge clk) begin
    product_i <= 27'(sample_delayed * $signed({1'b0, cos_magnitude}));
    product_q <= 27'(sample_delayed * $signed({1'b0, sin_magnitude}));
    negate_i <= cos_negative;
    negate_q <= !sin_negative;
  end

  // ROUNDING

  // rnd(-p, 13) is ~p[26:13] plus a carry when p[12:0] <= 4096, which saves
  // negating the product. |p| <= 8192 * 8191, so the result always fits 14
  // bits and the saturation of the mixer never engages.
  function automatic logic signed [13:0] round_product(input logic signed [26:0] product,
                                                       input logic negate);
    logic carry;
    if (negate) begin
      carry = !product[12] || product[11:0] == 12'd0;
      round_product = ~product[26:13] + 14'(carry);
    end else begin
      carry = product[12];
      round_product = product[26:13] + 14'(carry);
    end
  endfunction

  always_ff @(posedge clk) begin
    mixed_i <= round_product(product_i, negate_i);
    mixed_q <= round_product(product_q, negate_q);
  end

endmodule
