// In-place 32-point decimation-in-frequency FFT with one pipelined butterfly.
module fft32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_valid,      // branch output to store this cycle
  input  logic [4:0]  load_index,
  input  logic [35:0] load_data,       // {I18, Q18}
  output logic        frame_done,      // last butterfly issued, readout follows
  output logic        busy,
  output logic        bin_valid,
  output logic [4:0]  bin_position,
  output logic [35:0] bin_data
);

  // POINT ARRAY
  logic [35:0] points [32];

  // SEQUENCER
  logic [5:0]  load_count;             // branch outputs stored for the next frame
  logic [2:0]  stage;
  logic [3:0]  butterfly;
  logic        reading;
  logic [4:0]  read_position;
  logic        issue;
  logic        stage_end;
  logic [4:0]  top_index;
  logic [4:0]  span;
  logic [4:0]  bottom_index;
  logic [3:0]  twiddle_index;
  logic [4:0]  read_index;

  // Stage 0 runs while the branch outputs arrive, since butterfly q needs
  // only v[q] and v[q + 16].
  assign issue = !reading && ((stage != 3'd0) || (load_count > {2'b01, butterfly}));
  assign stage_end = issue && (butterfly == 4'd15);
  assign frame_done = stage_end && (stage == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= '0;
      stage <= '0;
      butterfly <= '0;
      reading <= 1'b0;
      read_position <= '0;
    end else begin
      if (stage_end && (stage == 3'd0)) begin
        load_count <= {5'd0, load_valid};
      end else begin
        load_count <= load_count + {5'd0, load_valid};
      end

      if (issue) begin
        butterfly <= butterfly + 4'd1;
      end

      if (frame_done) begin
        stage <= 3'd0;
      end else if (stage_end) begin
        stage <= stage + 3'd1;
      end

      if (frame_done) begin
        reading <= 1'b1;
      end else if (read_position == 5'd31) begin
        reading <= 1'b0;
      end

      if (reading) begin
        read_position <= read_position + 5'd1;
      end
    end
  end

  // BUTTERFLY INDICES
  always_comb begin
    case (stage)
      3'd0: top_index = {1'b0, butterfly};
      3'd1: top_index = {butterfly[3], 1'b0, butterfly[2:0]};
      3'd2: top_index = {butterfly[3:2], 1'b0, butterfly[1:0]};
      3'd3: top_index = {butterfly[3:1], 1'b0, butterfly[0]};
      default: top_index = {butterfly, 1'b0};
    endcase
  end

  always_comb begin
    case (stage)
      3'd0: twiddle_index = butterfly;
      3'd1: twiddle_index = {butterfly[2:0], 1'b0};
      3'd2: twiddle_index = {butterfly[1:0], 2'b00};
      3'd3: twiddle_index = {butterfly[0], 3'b000};
      default: twiddle_index = 4'd0;
    endcase
  end

  assign span = 5'd16 >> stage;
  assign bottom_index = top_index | span;
  assign read_index = reading ? read_position : top_index;

  // OPERAND READ
  logic signed [17:0] a_real;
  logic signed [17:0] a_imag;
  logic signed [17:0] b_real;
  logic signed [17:0] b_imag;
  logic               valid_1;
  logic [3:0]         twiddle_1;
  logic [4:0]         top_1;
  logic [4:0]         bottom_1;

  always_ff @(posedge clk) begin
    {a_real, a_imag} <= points[read_index];
    {b_real, b_imag} <= points[bottom_index];
    twiddle_1 <= twiddle_index;
    top_1 <= top_index;
    bottom_1 <= bottom_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= issue;
    end
  end

  // SUM AND DIFFERENCE
  logic signed [17:0] top_real;
  logic signed [17:0] top_imag;
  logic signed [18:0] difference_real;
  logic signed [18:0] difference_imag;
  logic signed [16:0] twiddle_real;
  logic signed [16:0] twiddle_imag;

  assign top_real = 18'((a_real + b_real + 19'sd1) >>> 1);
  assign top_imag = 18'((a_imag + b_imag + 19'sd1) >>> 1);
  assign difference_real = a_real - b_real;
  assign difference_imag = a_imag - b_imag;

  // Wr(k) and Wi(k) for N = 32. The trivial twiddles are exact powers of two
  // (32768 at k = 0, -32768 at k = 8), so those butterflies share the rounding
  // and saturation of the products.
  always_comb begin
    case (twiddle_1)
      4'd0:  begin twiddle_real =  17'sd32768; twiddle_imag =  17'sd0;      end
      4'd1:  begin twiddle_real =  17'sd32137; twiddle_imag = -17'sd6393;   end
      4'd2:  begin twiddle_real =  17'sd30273; twiddle_imag = -17'sd12539;  end
      4'd3:  begin twiddle_real =  17'sd27245; twiddle_imag = -17'sd18204;  end
      4'd4:  begin twiddle_real =  17'sd23170; twiddle_imag = -17'sd23170;  end
      4'd5:  begin twiddle_real =  17'sd18204; twiddle_imag = -17'sd27245;  end
      4'd6:  begin twiddle_real =  17'sd12539; twiddle_imag = -17'sd30273;  end
      4'd7:  begin twiddle_real =  17'sd6393;  twiddle_imag = -17'sd32137;  end
      4'd8:  begin twiddle_real =  17'sd0;     twiddle_imag = -17'sd32768;  end
      4'd9:  begin twiddle_real = -17'sd6393;  twiddle_imag = -17'sd32137;  end
      4'd10: begin twiddle_real = -17'sd12539; twiddle_imag = -17'sd30273;  end
      4'd11: begin twiddle_real = -17'sd18204; twiddle_imag = -17'sd27245;  end
      4'd12: begin twiddle_real = -17'sd23170; twiddle_imag = -17'sd23170;  end
      4'd13: begin twiddle_real = -17'sd27245; twiddle_imag = -17'sd18204;  end
      4'd14: begin twiddle_real = -17'sd30273; twiddle_imag = -17'sd12539;  end
      default: begin twiddle_real = -17'sd32137; twiddle_imag = -17'sd6393; end
    endcase
  end

  logic signed [18:0] difference_real_2;
  logic signed [18:0] difference_imag_2;
  logic signed [16:0] twiddle_real_2;
  logic signed [16:0] twiddle_imag_2;
  logic               valid_2;
  logic [4:0]         bottom_2;

  always_ff @(posedge clk) begin
    difference_real_2 <= difference_real;
    difference_imag_2 <= difference_imag;
    twiddle_real_2 <= twiddle_real;
    twiddle_imag_2 <= twiddle_imag;
    bottom_2 <= bottom_1;
  end

  // PRODUCTS
  logic signed [35:0] product_rr;
  logic signed [35:0] product_ii;
  logic signed [35:0] product_ri;
  logic signed [35:0] product_ir;
  logic               valid_3;
  logic [4:0]         bottom_3;

  always_ff @(posedge clk) begin
    product_rr <= difference_real_2 * twiddle_real_2;
    product_ii <= difference_imag_2 * twiddle_imag_2;
    product_ri <= difference_real_2 * twiddle_imag_2;
    product_ir <= difference_imag_2 * twiddle_real_2;
    bottom_3 <= bottom_2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  // ROUNDING AND SATURATION
  logic signed [20:0] rounded_real;
  logic signed [20:0] rounded_imag;
  logic signed [17:0] bottom_real;
  logic signed [17:0] bottom_imag;

  assign rounded_real = 21'((product_rr - product_ii + 37'sd32768) >>> 16);
  assign rounded_imag = 21'((product_ri + product_ir + 37'sd32768) >>> 16);

  always_comb begin
    if (rounded_real > 21'sd131071) begin
      bottom_real = 18'sh1FFFF;
    end else if (rounded_real < -21'sd131072) begin
      bottom_real = 18'sh20000;
    end else begin
      bottom_real = rounded_real[17:0];
    end
    if (rounded_imag > 21'sd131071) begin
      bottom_imag = 18'sh1FFFF;
    end else if (rounded_imag < -21'sd131072) begin
      bottom_imag = 18'sh20000;
    end else begin
      bottom_imag = rounded_imag[17:0];
    end
  end

  // WRITE PORTS
  // Port A takes a branch output or a butterfly's top result, port B its
  // bottom result. A branch output comes at least eight cycles after the one
  // that released the last stage-0 butterfly, so the two users of port A
  // never meet.
  logic        top_write;
  logic [4:0]  top_write_index;
  logic [35:0] top_write_data;

  assign top_write = load_valid || valid_1;
  assign top_write_index = load_valid ? load_index : top_1;
  assign top_write_data = load_valid ? load_data : {top_real, top_imag};

  always_ff @(posedge clk) begin
    if (top_write) begin
      points[top_write_index] <= top_write_data;
    end
    if (valid_3) begin
      points[bottom_3] <= {bottom_real, bottom_imag};
    end
  end

  port_a_shared : assert property (@(posedge clk) disable iff (!rst_n) (load_valid && valid_1) !== 1'b1);

  // BIN STREAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_position <= '0;
    end else begin
      bin_valid <= reading;
      bin_position <= read_position;
    end
  end

  assign bin_data = {a_real, a_imag};
  assign busy = reading || bin_valid || (stage != 3'd0) || (load_count != 6'd0);

endmodule
