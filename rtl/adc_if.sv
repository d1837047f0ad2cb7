// ADC port registers, sample fan-out to the lanes and the attenuator gain loop.
module adc_if #(
  parameter int LANES = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [13:0]             adc_data,
  input  logic                    adc_ovr,
  input  logic [7:0]              gain_hold,
  input  logic [4:0]              gain_decay,
  input  logic                    gain_enable,
  input  logic [1:0]              gain_headroom,
  input  logic                    gain_settle,
  output logic [4:0]              adc_atten,
  output logic                    adc_blank,
  output logic [LANES-1:0][13:0]  lane_sample,
  output logic                    overrange_seen
);

  localparam int PAIRS = (LANES + 1) / 2;

  logic [13:0]            data_port;
  logic                   ovr_port;
  logic [PAIRS-1:0][13:0] pair_sample;

  // PORT REGISTERS

  // nothing may sit between the pins and these registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_port <= '0;
      ovr_port <= 1'b0;
    end else begin
      data_port <= adc_data;
      ovr_port <= adc_ovr;
    end
  end

  assign overrange_seen = ovr_port;

  // SAMPLE FAN-OUT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sample <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_sample[p] <= data_port;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sample <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_sample[l] <= pair_sample[l / 2];
      end
    end
  end

  // GAIN LOOP

  logic [4:0]  atten_state;
  logic [4:0]  atten_next;
  logic        atten_changed;
  logic        blank_settle;
  logic [7:0]  hold_count;
  logic [30:0] quiet_count;
  logic [30:0] quiet_limit;
  logic        step_up;
  logic        step_down;
  logic        near_full;

  // A sample that does not fit in 14 - headroom signed bits is near full
  // scale. It holds the attenuation like an overrange but never steps it up.
  always_comb begin
    case (gain_headroom)
      2'd1: near_full = data_port[12] != data_port[13];
      2'd2: near_full = data_port[12:11] != {2{data_port[13]}};
      2'd3: near_full = data_port[12:10] != {3{data_port[13]}};
      default: near_full = 1'b0;
    endcase
  end

  assign quiet_limit = 31'((32'd1 << gain_decay) - 32'd1);
  assign step_up = ovr_port && atten_state != 5'd31 && hold_count == 8'd0;
  assign step_down = !ovr_port && !near_full && quiet_count >= quiet_limit && atten_state != 5'd0;

  always_comb begin
    atten_next = atten_state;
    if (!gain_enable) begin
      atten_next = 5'd0;
    end else if (step_up) begin
      atten_next = atten_state + 5'd1;
    end else if (step_down) begin
      atten_next = atten_state - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      atten_state <= 5'd0;
      atten_changed <= 1'b0;
      blank_settle <= 1'b0;
      hold_count <= 8'd0;
      quiet_count <= 31'd0;
    end else begin
      atten_state <= atten_next;
      atten_changed <= atten_next != atten_state;
      blank_settle <= atten_changed;

      // step up at most once in gain_hold cycles
      if (!gain_enable) begin
        hold_count <= 8'd0;
      end else if (step_up && gain_hold != 8'd0) begin
        hold_count <= gain_hold - 8'd1;
      end else if (hold_count != 8'd0) begin
        hold_count <= hold_count - 8'd1;
      end

      // cycles without overrange or near-full sample since the last one or the last step down
      if (!gain_enable || ovr_port || near_full || quiet_count >= quiet_limit) begin
        quiet_count <= 31'd0;
      end else begin
        quiet_count <= quiet_count + 31'd1;
      end
    end
  end

  // OUTPUT PORT REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_atten <= 5'd0;
      adc_blank <= 1'b0;
    end else begin
      adc_atten <= atten_state;
      adc_blank <= atten_changed || (gain_settle && blank_settle);
    end
  end

endmodule
