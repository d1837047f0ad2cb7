// Sub-band power tracking, noise floor and blanking of the channelizer bins.
module excision (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bin_valid,
  input  logic [2:0]  bin_lane,
  input  logic [7:0]  bin_tag,
  input  logic [4:0]  bin_position,
  input  logic [35:0] bin_data,
  input  logic [3:0]  ashift,
  input  logic [3:0]  threshold,
  input  logic        blank_enable,
  input  logic        block_taken,
  output logic        word_valid,
  output logic [2:0]  word_lane,
  output logic [3:0]  word_frame,
  output logic        word_first,
  output logic [4:0]  word_subband,
  output logic [4:0]  word_position,
  output logic [31:0] word_data,
  output logic [15:0] block_cycles_max
);

  // CLOCK GATE
  // block_taken is caught on the ungated clock because the gate may still be
  // closed in that cycle.
  logic taken_q;
  logic gate_enable;
  logic [1:0] block_active;
  logic gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
      gate_enable <= 1'b0;
    end else begin
      taken_q <= block_taken;
      gate_enable <= block_taken || taken_q || (|block_active);
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // INPUT REGISTER
  logic               valid_1;
  logic [2:0]         lane_1;
  logic [4:0]         tag_1;           // first flag and frame
  logic [4:0]         position_1;
  logic signed [17:0] real_1;
  logic signed [17:0] imag_1;
  logic [4:0]         subband_1;
  logic               load_1;          // average loaded, not updated

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= bin_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    lane_1 <= bin_lane;
    tag_1 <= bin_tag[4:0];
    load_1 <= bin_tag[7:5] != 3'd7;
    position_1 <= bin_position;
    {real_1, imag_1} <= bin_data;
  end

  assign subband_1 = {position_1[0], position_1[1], position_1[2], position_1[3], position_1[4]};

  // SQUARES AND OUTPUT ROUNDING
  logic               valid_2;
  logic [2:0]         lane_2;
  logic [4:0]         tag_2;
  logic [4:0]         position_2;
  logic [4:0]         subband_2;
  logic               load_2;
  logic signed [35:0] square_real_2;
  logic signed [35:0] square_imag_2;
  logic [31:0]        data_2;
  logic signed [18:0] round_real;
  logic signed [18:0] round_imag;
  logic signed [15:0] narrow_real;
  logic signed [15:0] narrow_imag;

  // rnd(x, 2) fits 17 bits, so only +32768 can overflow 16 bits.
  assign round_real = (real_1 + 19'sd2) >>> 2;
  assign round_imag = (imag_1 + 19'sd2) >>> 2;
  assign narrow_real = round_real > 19'sd32767 ? 16'sh7FFF : round_real[15:0];
  assign narrow_imag = round_imag > 19'sd32767 ? 16'sh7FFF : round_imag[15:0];

  always_ff @(posedge gated_clk) begin
    lane_2 <= lane_1;
    tag_2 <= tag_1;
    position_2 <= position_1;
    subband_2 <= subband_1;
    load_2 <= load_1;
    square_real_2 <= real_1 * real_1;
    square_imag_2 <= imag_1 * imag_1;
    data_2 <= {narrow_real, narrow_imag};
  end

  // POWER
  logic        valid_3;
  logic [2:0]  lane_3;
  logic [4:0]  tag_3;
  logic [4:0]  position_3;
  logic [4:0]  subband_3;
  logic        load_3;
  logic [29:0] power_scaled;
  logic [31:0] data_3;
  logic [23:0] power_3;

  assign power_scaled = 30'((square_real_2 + square_imag_2) >> 6);

  always_ff @(posedge gated_clk) begin
    lane_3 <= lane_2;
    tag_3 <= tag_2;
    position_3 <= position_2;
    subband_3 <= subband_2;
    load_3 <= load_2;
    data_3 <= data_2;
    power_3 <= power_scaled[29:24] != 6'd0 ? 24'hFFFFFF : power_scaled[23:0];
  end

  // LONG-TERM POWER
  // The power memory is read in the cycle after the bin arrives, so A is on
  // its output together with p.
  logic [31:0]        average_3;
  logic [31:0]        average_write;
  logic [31:0]        power_unused;
  logic               valid_5;
  logic [2:0]         lane_5;
  logic [4:0]         subband_5;

  sram_256x32 u_power (
    .clk         (gated_clk),
    .enable0     (valid_5),
    .write0      (1'b1),
    .address0    ({lane_5, subband_5}),
    .write_data0 (average_write),
    .read_data0  (power_unused),
    .enable1     (valid_1),
    .address1    ({lane_1, subband_1}),
    .read_data1  (average_3)
  );

  logic               valid_4;
  logic [2:0]         lane_4;
  logic [4:0]         tag_4;
  logic [4:0]         position_4;
  logic [4:0]         subband_4;
  logic               load_4;
  logic [31:0]        data_4;
  logic [23:0]        power_4;
  logic [31:0]        average_4;
  logic signed [32:0] step_4;
  logic signed [32:0] change;

  assign change = signed'({1'b0, power_3, 8'd0}) - signed'({1'b0, average_3});

  always_ff @(posedge gated_clk) begin
    lane_4 <= lane_3;
    tag_4 <= tag_3;
    position_4 <= position_3;
    subband_4 <= subband_3;
    load_4 <= load_3;
    data_4 <= data_3;
    power_4 <= power_3;
    average_4 <= average_3;
    step_4 <= change >>> ashift;
  end

  logic [4:0]  tag_5;
  logic [4:0]  position_5;
  logic [31:0] data_5;
  logic [23:0] power_5;

  always_ff @(posedge gated_clk) begin
    lane_5 <= lane_4;
    tag_5 <= tag_4;
    position_5 <= position_4;
    subband_5 <= subband_4;
    data_5 <= data_4;
    power_5 <= power_4;
    average_write <= load_4 ? {power_4, 8'd0} : 32'({1'b0, average_4} + step_4);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
    end
  end

  // NOISE FLOOR AND BLANKING
  logic [23:0] floor_level;
  logic [38:0] blank_limit;
  logic        blank;

  noise_floor u_floor (
    .clk         (gated_clk),
    .enable      (valid_5),
    .frame_start (position_5 == 5'd0),
    .level       (average_write[31:8]),
    .floor_level (floor_level)
  );

  assign blank_limit = {15'd0, floor_level} << threshold;
  assign blank = blank_enable && ({15'd0, power_5} > blank_limit);

  // WORD OUTPUT
  // The tags load only with a word, so they stay known while the pipeline
  // behind them still holds unknown values after reset.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_lane <= '0;
      word_frame <= '0;
      word_first <= 1'b0;
      word_subband <= '0;
      word_position <= '0;
    end else begin
      word_valid <= valid_5;
      if (valid_5) begin
        word_lane <= lane_5;
        word_frame <= tag_5[3:0];
        word_first <= tag_5[4];
        word_subband <= subband_5;
        word_position <= position_5;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    word_data <= blank ? 32'd0 : data_5;
  end

  // BLOCK LATENCY
  // Two blocks at most are in flight, because the next one is taken when the
  // FFT starts its readout. In the cycle of a block's last word its age holds
  // the cycles since block_taken plus two, one for the range buffer's input
  // register and one for its write.
  logic        take_slot;
  logic        done_slot;
  logic [15:0] age [2];
  logic        last_word;

  assign last_word = word_valid && (word_position == 5'd31);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_slot <= 1'b0;
      done_slot <= 1'b0;
      block_active <= '0;
      age[0] <= '0;
      age[1] <= '0;
      block_cycles_max <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (taken_q && (take_slot == 1'(index))) begin
          age[index] <= 16'd4;
        end else if (block_active[index] && (age[index] != 16'hFFFF)) begin
          age[index] <= age[index] + 16'd1;
        end
      end

      if (taken_q) begin
        block_active[take_slot] <= 1'b1;
        take_slot <= !take_slot;
      end

      if (last_word) begin
        block_active[done_slot] <= 1'b0;
        done_slot <= !done_slot;
        if (age[done_slot] > block_cycles_max) begin
          block_cycles_max <= age[done_slot];
        end
      end
    end
  end

  in_flight_limit : assert property (@(posedge gated_clk) disable iff (!rst_n) (taken_q && block_active[take_slot]) !== 1'b1);

endmodule
