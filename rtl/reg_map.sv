// Ring-side register map, settings handshake sender and status receiver.
module reg_map #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  // ring node
  input  logic [15:0] address,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        reject_seen,
  output logic [31:0] read_data,
  output logic        write_reject,

  // settings handshake to clk_smp
  output logic        settings_request,
  output logic [9:0]  settings_address,
  output logic [31:0] settings_data,
  input  logic        settings_acknowledge,

  // status handshake from clk_smp
  input  logic             status_request,
  input  logic [LANES+1:0] status_flags,
  input  logic [15:0]      status_pps_ignored,
  input  logic [15:0]      status_pps_missed,
  input  logic [31:0]      status_bins_dropped,
  input  logic [31:0]      status_adc_overrange,
  input  logic [15:0]      status_block_cycles,
  output logic             status_acknowledge,

  // clk_smp reset level, 0 while that side is in reset
  input  logic        smp_reset_n
);

  localparam logic [31:0] BLOCK_ID = 32'h4352_5831;
  localparam logic [9:0]  LOADED_MARKER = 10'h180;
  localparam int          GROUP_BITS = $clog2(LANES + 2);
  localparam int          MARKER_GROUP = LANES + 1;

  // CROSSING SYNCHRONISERS
  logic smp_in_reset;
  logic acknowledge_seen;
  logic status_request_seen;

  sync_2ff #(.WIDTH(1)) u_smp_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~smp_reset_n),
    .q     (smp_in_reset)
  );

  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (settings_acknowledge),
    .q     (acknowledge_seen)
  );

  sync_2ff #(.WIDTH(1)) u_status_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  // WRITE DECODE
  logic       address_upper_zero;
  logic       slot_address;
  logic [2:0] slot_select;
  logic       write_coef;
  logic       write_pps_period;
  logic       write_pps_tolerance;
  logic       write_excision;
  logic       write_gain;
  logic       write_handshake;

  assign address_upper_zero = address[15:10] == 6'd0;
  assign slot_address = address_upper_zero && address[9:7] == 3'b100 && address[3:2] == 2'b00 && 32'(address[6:4]) < LANES;
  assign slot_select = address[6:4];

  assign write_coef = write && address[15:8] == 8'h00;
  assign write_pps_period = write && address == 16'h0102;
  assign write_pps_tolerance = write && address == 16'h0103;
  assign write_excision = write && address == 16'h0104;
  assign write_gain = write && address == 16'h0105;
  assign write_handshake = write_coef || write_pps_period || write_pps_tolerance || write_excision || write_gain || (write && slot_address);

  // RING-SIDE MAP
  logic [26:0]            pps_period;
  logic [15:0]            pps_tolerance;
  logic [3:0]             ashift;
  logic [3:0]             threshold;
  logic                   blank_enable;
  logic [7:0]             gain_hold;
  logic [4:0]             gain_decay;
  logic                   gain_enable;
  logic [1:0]             gain_headroom;
  logic                   gain_settle;
  logic [LANES-1:0]       slot_armed;
  logic [LANES-1:0][7:0]  slot_length;
  logic [LANES-1:0][26:0] slot_start;
  logic [LANES-1:0][31:0] slot_freq;
  logic [LANES-1:0][31:0] slot_rate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_period <= 27'd102400000;
      pps_tolerance <= 16'd256;
      ashift <= 4'd4;
      threshold <= 4'd4;
      blank_enable <= 1'b1;
      gain_hold <= 8'h10;
      gain_decay <= 5'h14;
      gain_enable <= 1'b1;
      gain_headroom <= 2'd0;
      gain_settle <= 1'b0;
    end else begin
      if (write_pps_period) begin
        pps_period <= write_data[26:0];
      end
      if (write_pps_tolerance) begin
        pps_tolerance <= write_data[15:0];
      end
      if (write_excision) begin
        ashift <= write_data[3:0];
        threshold <= write_data[7:4];
        blank_enable <= write_data[8];
      end
      if (write_gain) begin
        gain_hold <= write_data[7:0];
        gain_decay <= write_data[12:8];
        gain_enable <= write_data[16];
        gain_headroom <= write_data[21:20];
        gain_settle <= write_data[24];
      end
    end
  end

  for (genvar s = 0; s < LANES; s++) begin : g_slot
    logic slot_hit;

    assign slot_hit = write && slot_address && slot_select == 3'(s);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_armed[s] <= 1'b0;
        slot_length[s] <= 8'd0;
        slot_start[s] <= 27'd0;
        slot_freq[s] <= 32'd0;
        slot_rate[s] <= 32'd0;
      end else if (slot_hit) begin
        case (address[1:0])
          2'd0: begin
            slot_armed[s] <= write_data[0];
            slot_length[s] <= write_data[15:8];
          end
          2'd1: slot_start[s] <= write_data[26:0];
          2'd2: slot_freq[s] <= write_data;
          default: slot_rate[s] <= write_data;
        endcase
      end
    end
  end

  // REGISTER WORDS
  logic [31:0] global_word [4];
  logic [31:0] slot_word [LANES][4];

  assign global_word[0] = {5'd0, pps_period};
  assign global_word[1] = {16'd0, pps_tolerance};
  assign global_word[2] = {23'd0, blank_enable, threshold, ashift};
  assign global_word[3] = {7'd0, gain_settle, 2'd0, gain_headroom, 3'd0, gain_enable, 3'd0, gain_decay, gain_hold};

  for (genvar s = 0; s < LANES; s++) begin : g_slot_word
    assign slot_word[s][0] = {16'd0, slot_length[s], 7'd0, slot_armed[s]};
    assign slot_word[s][1] = {5'd0, slot_start[s]};
    assign slot_word[s][2] = slot_freq[s];
    assign slot_word[s][3] = slot_rate[s];
  end

  // STATUS RECEIVER
  // The copy is cleared while clk_smp is in reset, so reads then return the
  // cleared counts instead of the last values sent.
  logic [LANES+1:0] copy_flags;
  logic [15:0]      copy_pps_ignored;
  logic [15:0]      copy_pps_missed;
  logic [31:0]      copy_bins_dropped;
  logic [31:0]      copy_adc_overrange;
  logic [15:0]      copy_block_cycles;
  logic             status_capture;

  assign status_capture = status_request_seen && !status_acknowledge && !smp_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_acknowledge <= 1'b0;
      copy_flags <= '0;
      copy_pps_ignored <= 16'd0;
      copy_pps_missed <= 16'd0;
      copy_bins_dropped <= 32'd0;
      copy_adc_overrange <= 32'd0;
      copy_block_cycles <= 16'd0;
    end else if (smp_in_reset) begin
      status_acknowledge <= 1'b0;
      copy_flags <= '0;
      copy_pps_ignored <= 16'd0;
      copy_pps_missed <= 16'd0;
      copy_bins_dropped <= 32'd0;
      copy_adc_overrange <= 32'd0;
      copy_block_cycles <= 16'd0;
    end else if (status_capture) begin
      status_acknowledge <= 1'b1;
      copy_flags <= status_flags;
      copy_pps_ignored <= status_pps_ignored;
      copy_pps_missed <= status_pps_missed;
      copy_bins_dropped <= status_bins_dropped;
      copy_adc_overrange <= status_adc_overrange;
      copy_block_cycles <= status_block_cycles;
    end else if (!status_request_seen) begin
      status_acknowledge <= 1'b0;
    end
  end

  // REJECTED WRITES
  logic [15:0] writes_rejected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writes_rejected <= 16'd0;
    end else if (reject_seen && writes_rejected != 16'hFFFF) begin
      writes_rejected <= writes_rejected + 16'd1;
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    read_data = 32'd0;
    if (slot_address) begin
      read_data = slot_word[slot_select][address[1:0]];
    end else begin
      case (address)
        16'h0100: read_data = BLOCK_ID;
        16'h0101: read_data = 32'(LANES);
        16'h0102: read_data = global_word[0];
        16'h0103: read_data = global_word[1];
        16'h0104: read_data = global_word[2];
        16'h0105: read_data = global_word[3];
        16'h0180: read_data = {16'd0, 8'(copy_flags[LANES+1:2]), 6'd0, copy_flags[1:0]};
        16'h0181: read_data = {16'd0, copy_pps_ignored};
        16'h0182: read_data = {16'd0, copy_pps_missed};
        16'h0183: read_data = copy_bins_dropped;
        16'h0184: read_data = copy_adc_overrange;
        16'h0185: read_data = {16'd0, writes_rejected};
        16'h0186: read_data = {16'd0, copy_block_cycles};
        default: read_data = 32'd0;
      endcase
    end
  end

  // RELOAD SEQUENCE
  // Groups are the global settings, one per slot, then the marker that sets
  // STATUS bit 1 on the clk_smp side.
  logic                  reload_needed;
  logic [GROUP_BITS-1:0] reload_group;
  logic [1:0]            reload_item;
  logic                  skip_status;
  logic [9:0]            reload_address;
  logic [31:0]           reload_data;
  logic                  reload_last;
  logic [2:0]            reload_slot;

  assign reload_slot = 3'(reload_group - 1'b1);

  always_comb begin
    reload_address = LOADED_MARKER;
    reload_data = 32'd0;
    if (reload_group == '0) begin
      reload_address = 10'h102 + 10'(reload_item);
      reload_data = global_word[reload_item];
    end else if (32'(reload_group) <= LANES) begin
      reload_address = {3'b100, reload_slot, 2'b00, reload_item};
      reload_data = slot_word[reload_slot][reload_item];
    end
  end

  assign reload_last = 32'(reload_group) == MARKER_GROUP;

  // HANDSHAKE SENDER
  // A write taken while the handshake is still busy waits in a one-word
  // queue. Legal packet spacing never fills it, but a clk_smp reset can hold
  // an open request long enough for the next accepted write to arrive.
  logic        handshake_idle;
  logic        request_done;
  logic        carrying_reload;
  logic        queue_full;
  logic [9:0]  queue_address;
  logic [31:0] queue_data;
  logic        launch_write;
  logic        launch_queue;
  logic        launch_reload;

  assign handshake_idle = !settings_request && !acknowledge_seen;
  assign request_done = settings_request && acknowledge_seen;
  assign launch_write = write_handshake && handshake_idle && !queue_full;
  assign launch_queue = queue_full && handshake_idle;
  assign launch_reload = reload_needed && !smp_in_reset && handshake_idle && !queue_full && !write_handshake;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_request <= 1'b0;
      carrying_reload <= 1'b0;
      queue_full <= 1'b0;
    end else begin
      if (request_done) begin
        settings_request <= 1'b0;
      end else if (smp_in_reset && carrying_reload) begin
        settings_request <= 1'b0;
      end else if (launch_write || launch_queue || launch_reload) begin
        settings_request <= 1'b1;
      end

      if (launch_write || launch_queue) begin
        carrying_reload <= 1'b0;
      end else if (launch_reload) begin
        carrying_reload <= 1'b1;
      end

      if (write_handshake && !launch_write) begin
        queue_full <= 1'b1;
      end else if (launch_queue) begin
        queue_full <= 1'b0;
      end
    end
  end

  // Address and data have no reset: they must hold while the clk_smp side
  // may still take them, whatever reset arrives.
  always_ff @(posedge clk) begin
    if (launch_write) begin
      settings_address <= address[9:0];
      settings_data <= write_data;
    end else if (launch_queue) begin
      settings_address <= queue_address;
      settings_data <= queue_data;
    end else if (launch_reload) begin
      settings_address <= reload_address;
      settings_data <= reload_data;
    end
    if (write_handshake && !launch_write) begin
      queue_address <= address[9:0];
      queue_data <= write_data;
    end
  end

  // RELOAD CONTROL
  // After the marker is acknowledged, the next status copy may still have
  // been taken before it, so one copy is passed over before STATUS bit 1 is
  // trusted again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_needed <= 1'b0;
      reload_group <= '0;
      reload_item <= 2'd0;
      skip_status <= 1'b0;
    end else if (smp_in_reset) begin
      reload_needed <= 1'b1;
      reload_group <= '0;
      reload_item <= 2'd0;
      skip_status <= 1'b1;
    end else if (reload_needed) begin
      if (request_done && carrying_reload) begin
        if (reload_last) begin
          reload_needed <= 1'b0;
          reload_group <= '0;
          reload_item <= 2'd0;
          skip_status <= 1'b1;
        end else if (reload_item == 2'd3) begin
          reload_group <= reload_group + 1'b1;
          reload_item <= 2'd0;
        end else begin
          reload_item <= reload_item + 2'd1;
        end
      end
    end else if (status_capture) begin
      skip_status <= 1'b0;
      if (!skip_status && !status_flags[1]) begin
        reload_needed <= 1'b1;
      end
    end
  end

  assign write_reject = smp_in_reset || reload_needed || queue_full;

endmodule
