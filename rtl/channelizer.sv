// Polyphase channelizer shared by the lanes: delay lines, MAC and 32-point FFT.
module channelizer #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       block_ready,
  input  logic [LANES-1:0][7:0]  block_tag,
  input  logic [LANES-1:0][31:0] block_data,
  input  logic                   coef_write,
  input  logic [7:0]             coef_address,
  input  logic [17:0]            coef_data,
  output logic [LANES-1:0]       block_pop,
  output logic                   bin_valid,
  output logic [2:0]             bin_lane,
  output logic [7:0]             bin_tag,
  output logic [4:0]             bin_position,
  output logic [35:0]            bin_data,
  output logic                   block_taken
);

  // LANE QUEUE
  logic       take;
  logic [2:0] head_lane;
  logic       queue_not_empty;
  logic       lane_arriving;
  logic [LANES-1:0] block_done;

  chan_queue #(
    .LANES (LANES)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .block_ready (block_ready),
    .take        (take),
    .block_done  (block_done),
    .head_lane   (head_lane),
    .not_empty   (queue_not_empty),
    .arriving    (lane_arriving)
  );

  // COEFFICIENT WRITE
  // A write is held one cycle and then takes the memory port ahead of the MAC.
  logic        coef_pending;
  logic [7:0]  coef_address_q;
  logic [17:0] coef_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_pending <= 1'b0;
    end else begin
      coef_pending <= coef_write;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_write) begin
      coef_address_q <= coef_address;
      coef_data_q <= coef_data;
    end
  end

  // CLOCK GATE
  // The queue, the coefficient hold and the gate enable run on the ungated
  // clock, so an arrival or a write opens the gate one cycle ahead of use.
  logic gate_enable;
  logic front_busy;
  logic fft_busy;
  logic fft_holds;
  logic gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= coef_write || lane_arriving || queue_not_empty || front_busy || fft_holds || fft_busy;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // FRONT END
  // A block is taken once the FFT has released the previous one, so its
  // branch outputs never reach the point array before the readout is done.
  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_WRITE,
    FRONT_MAC
  } front_state_t;

  front_state_t front_state;
  logic [5:0]   word;
  logic [2:0]   tap;
  logic [4:0]   branch;
  logic [2:0]   lane;
  logic [7:0]   tag;
  logic [2:0]   slot;
  logic [2:0]   slot_pointer [LANES];
  logic         popping;
  logic         tap_read;
  logic         frame_done;
  logic [7:0]   lane_tag;
  logic [31:0]  lane_data;
  logic [2:0]   lane_slot;

  // The gated clock only runs while gate_enable is high, so the queue may
  // only lose its head in such a cycle.
  assign take = (front_state == FRONT_IDLE) && !fft_holds && queue_not_empty && gate_enable;
  assign popping = (front_state == FRONT_WRITE) && !word[5];
  assign tap_read = (front_state == FRONT_MAC) && !coef_pending;
  assign front_busy = front_state != FRONT_IDLE;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state <= FRONT_IDLE;
      word <= '0;
      tap <= '0;
      branch <= '0;
      lane <= '0;
      tag <= '0;
      slot <= '0;
      fft_holds <= 1'b0;
    end else begin
      case (front_state)
        FRONT_IDLE: begin
          if (take) begin
            front_state <= FRONT_WRITE;
            lane <= head_lane;
          end
        end
        FRONT_WRITE: begin
          if (word == 6'd32) begin
            front_state <= FRONT_MAC;
          end
        end
        default: begin
          if (tap_read && (tap == 3'd7) && (branch == 5'd31)) begin
            front_state <= FRONT_IDLE;
          end
        end
      endcase

      // The sample popped last is written in the cycle after, so the MAC
      // waits one cycle for the delay-line port.
      if (front_state == FRONT_WRITE) begin
        word <= word + 6'd1;
      end else begin
        word <= '0;
      end

      if (popping && (word == 6'd0)) begin
        tag <= lane_tag;
        slot <= lane_slot;
      end

      if (tap_read) begin
        tap <= tap + 3'd1;
        if (tap == 3'd7) begin
          branch <= branch + 5'd1;
        end
      end

      if (take) begin
        fft_holds <= 1'b1;
      end else if (frame_done) begin
        fft_holds <= 1'b0;
      end
    end
  end

  // DELAY-LINE SLOTS
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < LANES; index++) begin
        slot_pointer[index] <= '0;
      end
    end else if (popping && (word == 6'd0)) begin
      slot_pointer[lane] <= lane_slot + 3'd1;
    end
  end

  // LANE SELECT
  always_comb begin
    lane_tag = block_tag[0];
    lane_data = block_data[0];
    lane_slot = slot_pointer[0];
    for (int index = 1; index < LANES; index++) begin
      if (lane == 3'(index)) begin
        lane_tag = block_tag[index];
        lane_data = block_data[index];
        lane_slot = slot_pointer[index];
      end
    end
  end

  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      block_pop[index] = popping && (lane == 3'(index));
    end
  end

  assign block_taken = popping && (word == 6'd0);
  assign block_done = block_pop & {LANES{word == 6'd31}};

  // MAC
  logic        branch_valid;
  logic [4:0]  branch_index;
  logic [35:0] branch_data;

  chan_mac #(
    .LANES (LANES)
  ) u_mac (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .lane         (lane),
    .slot         (slot),
    .history      (tag[7:5]),
    .sample_pop   (popping),
    .sample_index (word[4:0]),
    .sample_data  (lane_data),
    .tap_read     (tap_read),
    .tap          (tap),
    .branch       (branch),
    .coef_write   (coef_pending),
    .coef_address (coef_address_q),
    .coef_data    (coef_data_q),
    .branch_valid (branch_valid),
    .branch_index (branch_index),
    .branch_data  (branch_data)
  );

  // FFT
  fft32 u_fft (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .load_valid   (branch_valid),
    .load_index   (branch_index),
    .load_data    (branch_data),
    .frame_done   (frame_done),
    .busy         (fft_busy),
    .bin_valid    (bin_valid),
    .bin_position (bin_position),
    .bin_data     (bin_data)
  );

  // The readout keeps its own lane and tag, since the next block is taken
  // as soon as the readout starts.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_lane <= '0;
      bin_tag <= '0;
    end else if (frame_done) begin
      bin_lane <= lane;
      bin_tag <= tag;
    end
  end

endmodule
