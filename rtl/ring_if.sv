// Byte-wide register ring node with a fixed latency of two clk_ring cycles.
module ring_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic [15:0] address,
  output logic        write,
  output logic [31:0] write_data,
  output logic        reject_seen,
  input  logic [31:0] read_data,
  input  logic        write_reject
);

  localparam int LAST_BYTE = 6;
  localparam int OVER_LONG = 7;

  // INPUT STAGE
  logic       line_valid;     // ring_in_valid of the previous edge, sampled through reset
  logic [2:0] run_count;      // bytes of the current run taken so far, held at 7
  logic       run_joined;
  logic       in_valid;
  logic [2:0] in_index;
  logic [7:0] in_data;

  // PACKET STATE
  logic        packet_taken;
  logic        packet_write;
  logic        packet_rejected;
  logic [23:0] hold;          // read bytes 4 to 6, or write bytes 3 and 4
  logic        read_taken;
  logic [7:0]  header;
  logic        header_take;

  // The line is sampled without reset so that a run which began before the
  // release is recognised. Its remaining bytes are forwarded unchanged, like
  // those of an over-long run, and start no packet.
  always_ff @(posedge clk) begin
    line_valid <= ring_in_valid;
  end

  assign run_joined = run_count == 3'd0 && line_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count <= 3'd0;
      in_valid <= 1'b0;
      in_index <= 3'd0;
    end else begin
      in_valid <= ring_in_valid;
      in_index <= run_joined ? 3'(OVER_LONG) : run_count;
      if (!ring_in_valid) begin
        run_count <= 3'd0;
      end else if (run_joined) begin
        run_count <= 3'(OVER_LONG);
      end else if (run_count != 3'(OVER_LONG)) begin
        run_count <= run_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // HEADER DECISION
  assign header_take = !in_data[6] && in_data[4:0] == 5'd0;

  always_comb begin
    header = in_data;
    if (header_take) begin
      header[6] = 1'b1;
      header[5] = in_data[5] || (in_data[7] && write_reject);
    end else if (!in_data[6]) begin
      header[4:0] = in_data[4:0] - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_taken <= 1'b0;
      packet_write <= 1'b0;
      packet_rejected <= 1'b0;
    end else if (in_valid && in_index == 3'd0) begin
      packet_taken <= header_take;
      packet_write <= in_data[7];
      packet_rejected <= in_data[7] && write_reject;
    end
  end

  // ADDRESS AND DATA BYTES
  assign read_taken = packet_taken && !packet_write;

  always_ff @(posedge clk) begin
    if (in_valid && in_index == 3'd1) begin
      address[15:8] <= in_data;
    end
    if (in_valid && in_index == 3'd2) begin
      address[7:0] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_index == 3'd3 && read_taken) begin
      hold <= read_data[23:0];
    end else begin
      hold <= {hold[15:0], in_data};
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= in_valid;
      if (in_valid && in_index == 3'd0) begin
        ring_out_data <= header;
      end else if (in_valid && in_index == 3'd3 && read_taken) begin
        ring_out_data <= read_data[31:24];
      end else if (in_valid && in_index > 3'd3 && in_index <= 3'(LAST_BYTE) && read_taken) begin
        ring_out_data <= hold[23:16];
      end else begin
        ring_out_data <= in_data;
      end
    end
  end

  // WRITE AT THE SEVENTH BYTE
  // The write is decided on the port itself, so the request is raised at the
  // edge that takes the last byte.
  assign write = ring_in_valid && run_count == 3'(LAST_BYTE) && packet_taken && packet_write && !packet_rejected;
  assign reject_seen = ring_in_valid && run_count == 3'(LAST_BYTE) && packet_taken && packet_write && packet_rejected;
  assign write_data = {hold[15:0], in_data, ring_in_data};

endmodule
