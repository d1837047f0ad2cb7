// PPS time base and the per-slot sweep start schedule.
module sweep_sched #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pps_in,
  input  logic [LANES-1:0]       slot_armed,
  input  logic [LANES-1:0][7:0]  slot_length,
  input  logic [LANES-1:0][26:0] slot_start,
  input  logic [26:0]            pps_period,
  input  logic [15:0]            pps_tolerance,
  input  logic [LANES-1:0]       lane_busy,
  output logic [LANES-1:0]       lane_start,
  output logic                   time_valid,
  output logic [15:0]            pps_ignored,
  output logic [15:0]            pps_missed
);

  // PPS EDGE

  logic pps_sync;
  logic pps_previous;
  logic pps_rise;

  sync_2ff #(.WIDTH(1)) u_pps_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pps_in),
    .q     (pps_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_previous <= 1'b0;
    end else begin
      pps_previous <= pps_sync;
    end
  end

  assign pps_rise = pps_sync && !pps_previous;

  // ACCEPT WINDOW AND MISSING PULSE

  logic [26:0] time_count;
  logic        count_wrapped;                 // count passed 2**27 since the last accepted pulse
  logic        accepted;
  logic [28:0] edges;
  logic [28:0] window_high;
  logic        in_window;
  logic        accept;
  logic        ignore;
  logic        missed;
  logic        valid_now;

  // The rise is seen two edges after E_p, and the count restarts one edge
  // later, so the count plus 2 is the distance to the last accepted E_p.
  assign edges = {1'b0, count_wrapped, time_count} + 29'd2;
  assign window_high = 29'(pps_period) + 29'(pps_tolerance);
  assign in_window = edges + 29'(pps_tolerance) >= 29'(pps_period) && edges <= window_high;
  assign accept = pps_rise && (!time_valid || in_window);
  assign ignore = pps_rise && !accept;

  // A pulse accepted in the last cycle of the window wins over the missing rule.
  // The window end is compared "at or beyond", so that a write that lowers
  // PPS_PERIOD or PPS_TOL below the count already reached ends the window at
  // the next edge.
  assign missed = time_valid && !accepted && !accept && edges >= window_high;
  assign valid_now = time_valid && !missed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      time_count <= 27'd0;
      count_wrapped <= 1'b0;
      time_valid <= 1'b0;
    end else begin
      accepted <= accept;

      if (accepted) begin
        time_count <= 27'd0;
        count_wrapped <= 1'b0;
      end else begin
        time_count <= time_count + 27'd1;
        count_wrapped <= count_wrapped || &time_count;
      end

      if (accepted) begin
        time_valid <= 1'b1;
      end else if (missed) begin
        time_valid <= 1'b0;
      end
    end
  end

  // STATUS COUNTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_ignored <= 16'd0;
      pps_missed <= 16'd0;
    end else begin
      if (ignore && pps_ignored != 16'hFFFF) begin
        pps_ignored <= pps_ignored + 16'd1;
      end
      if (missed && pps_missed != 16'hFFFF) begin
        pps_missed <= pps_missed + 16'd1;
      end
    end
  end

  // SLOT STARTS

  // The count and flag seen here were set at the start edge E. The pulse
  // leaves at E + 1, and the lane mixes the sample taken at E first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_start <= '0;
    end else begin
      for (int s = 0; s < LANES; s++) begin
        lane_start[s] <= valid_now
                         && slot_armed[s]
                         && slot_length[s] != 8'd0
                         && time_count == slot_start[s]
                         && !lane_busy[s]
                         && !lane_start[s];
      end
    end
  end

endmodule
