// Sample-side working copies of the settings and the status sender.
module cfg_smp #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // clk_ring reset level, 0 while that side is in reset
  input  logic        ring_reset_n,

  // settings handshake from clk_ring
  input  logic        settings_request,
  input  logic [9:0]  settings_address,
  input  logic [31:0] settings_data,
  output logic        settings_acknowledge,

  // working settings
  output logic [LANES-1:0]       slot_armed,
  output logic [LANES-1:0][7:0]  slot_length,
  output logic [LANES-1:0][26:0] slot_start,
  output logic [LANES-1:0][31:0] slot_freq,
  output logic [LANES-1:0][31:0] slot_rate,
  output logic [26:0]            pps_period,
  output logic [15:0]            pps_tolerance,
  output logic [3:0]             ashift,
  output logic [3:0]             threshold,
  output logic                   blank_enable,
  output logic [7:0]             gain_hold,
  output logic [4:0]             gain_decay,
  output logic                   gain_enable,
  output logic [1:0]             gain_headroom,
  output logic                   gain_settle,
  output logic                   coef_write,
  output logic [7:0]             coef_address,
  output logic [17:0]            coef_data,

  // status sources
  input  logic             time_valid,
  input  logic [LANES-1:0] lane_busy,
  input  logic [15:0]      pps_ignored,
  input  logic [15:0]      pps_missed,
  input  logic [31:0]      bins_dropped,
  input  logic [15:0]      block_cycles_max,
  input  logic             overrange_seen,

  // status handshake to clk_ring
  output logic             status_request,
  output logic [LANES+1:0] status_flags,
  output logic [15:0]      status_pps_ignored,
  output logic [15:0]      status_pps_missed,
  output logic [31:0]      status_bins_dropped,
  output logic [31:0]      status_adc_overrange,
  output logic [15:0]      status_block_cycles,
  input  logic             status_acknowledge
);

  // CROSSING SYNCHRONISERS
  logic ring_in_reset;
  logic request_seen;
  logic acknowledge_seen;

  sync_2ff #(.WIDTH(1)) u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~ring_reset_n),
    .q     (ring_in_reset)
  );

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (settings_request),
    .q     (request_seen)
  );

  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (acknowledge_seen)
  );

  // SETTINGS CAPTURE
  logic        capture;
  logic        applying;
  logic [9:0]  held_address;
  logic [31:0] held_data;

  assign capture = request_seen && !settings_acknowledge && !ring_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_acknowledge <= 1'b0;
      applying <= 1'b0;
    end else begin
      applying <= capture;
      if (ring_in_reset) begin
        settings_acknowledge <= 1'b0;
      end else if (capture) begin
        settings_acknowledge <= 1'b1;
      end else if (!request_seen) begin
        settings_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      held_address <= settings_address;
      held_data <= settings_data;
    end
  end

  // ADDRESS DECODE
  // Only the ring side drives this address, so the decode uses just the bits
  // that tell its words apart.
  logic       apply_coef;
  logic       apply_global;
  logic       apply_marker;
  logic       apply_slot;
  logic [2:0] slot_select;

  assign apply_coef = applying && held_address[9:8] == 2'b00;
  assign apply_global = applying && held_address[9:8] == 2'b01 && !held_address[7];
  assign apply_marker = applying && held_address[9:8] == 2'b01 && held_address[7];
  assign apply_slot = applying && held_address[9];
  assign slot_select = held_address[6:4];

  // COEFFICIENT WRITE
  assign coef_write = apply_coef;
  assign coef_address = held_address[7:0];
  assign coef_data = held_data[17:0];

  // SETTINGS CLOCK GATE
  // The global and slot settings are clocked only on a settings write. Their
  // flops spread to the lanes that read them, so they share one gate, which
  // the clock tree copies beside each group of them.
  logic settings_write;
  logic settings_clk;

  assign settings_write = apply_global || apply_slot;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_write),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  // GLOBAL SETTINGS
  logic settings_loaded;

  always_ff @(posedge settings_clk or negedge rst_n) begin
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
      if (apply_global && held_address[2:0] == 3'd2) begin
        pps_period <= held_data[26:0];
      end
      if (apply_global && held_address[2:0] == 3'd3) begin
        pps_tolerance <= held_data[15:0];
      end
      if (apply_global && held_address[2:0] == 3'd4) begin
        ashift <= held_data[3:0];
        threshold <= held_data[7:4];
        blank_enable <= held_data[8];
      end
      if (apply_global && held_address[2:0] == 3'd5) begin
        gain_hold <= held_data[7:0];
        gain_decay <= held_data[12:8];
        gain_enable <= held_data[16];
        gain_headroom <= held_data[21:20];
        gain_settle <= held_data[24];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_loaded <= 1'b0;
    end else if (apply_marker) begin
      settings_loaded <= 1'b1;
    end
  end

  // SLOT SETTINGS
  for (genvar s = 0; s < LANES; s++) begin : g_slot
    logic slot_hit;

    assign slot_hit = apply_slot && slot_select == 3'(s);

    always_ff @(posedge settings_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_armed[s] <= 1'b0;
        slot_length[s] <= 8'd0;
        slot_start[s] <= 27'd0;
        slot_freq[s] <= 32'd0;
        slot_rate[s] <= 32'd0;
      end else if (slot_hit) begin
        case (held_address[1:0])
          2'd0: begin
            slot_armed[s] <= held_data[0];
            slot_length[s] <= held_data[15:8];
          end
          2'd1: slot_start[s] <= held_data[26:0];
          2'd2: slot_freq[s] <= held_data;
          default: slot_rate[s] <= held_data;
        endcase
      end
    end
  end

  // OVERRANGE COUNT
  // The count is split into two halves with a registered carry to keep the
  // carry chain short. A snapshot waits while the carry is pending.
  logic        overrange_taken;
  logic [15:0] overrange_low;
  logic [15:0] overrange_high;
  logic        overrange_carry;
  logic        overrange_full;

  assign overrange_full = overrange_high == 16'hFFFF && overrange_low == 16'hFFFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrange_taken <= 1'b0;
      overrange_low <= 16'd0;
      overrange_high <= 16'd0;
      overrange_carry <= 1'b0;
    end else begin
      overrange_taken <= overrange_seen;
      overrange_carry <= overrange_taken && !overrange_full && overrange_low == 16'hFFFF;
      if (overrange_taken && !overrange_full) begin
        overrange_low <= overrange_low + 16'd1;
      end
      if (overrange_carry) begin
        overrange_high <= overrange_high + 16'd1;
      end
    end
  end

  // STATUS SENDER
  // A new snapshot is taken only when both request and acknowledge are low,
  // so the words never change while the ring side may still capture them.
  // None is taken while this side is in reset: the ring side learns of the
  // reset only through its synchroniser, and may copy the words until then.
  // out_of_reset is cleared by the reset and set at the first edge after
  // the release.
  logic out_of_reset;
  logic send_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  assign send_start = out_of_reset && !status_request && !acknowledge_seen && !ring_in_reset && !overrange_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (ring_in_reset) begin
      status_request <= 1'b0;
    end else if (send_start) begin
      status_request <= 1'b1;
    end else if (acknowledge_seen) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_start) begin
      status_flags <= {lane_busy, settings_loaded, time_valid};
      status_pps_ignored <= pps_ignored;
      status_pps_missed <= pps_missed;
      status_bins_dropped <= bins_dropped;
      status_adc_overrange <= {overrange_high, overrange_low};
      status_block_cycles <= block_cycles_max;
    end
  end

endmodule
