// Arrival-order queue of lanes that hold a finished block.
module chan_queue #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] block_ready,
  input  logic             take,          // head lane is served
  input  logic [LANES-1:0] block_done,    // last word of a lane's block is popped
  output logic [2:0]       head_lane,
  output logic             not_empty,
  output logic             arriving       // a lane joins this cycle
);

  logic [LANES-1:0] ready_seen;
  logic [LANES-1:0] arrival;
  logic [2:0]       entries [8];
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [3:0]       count;
  logic [3:0]       arrival_count;
  logic [2:0]       offset [LANES];

  // ARRIVALS
  // A lane joins on the rising edge of block_ready, or when block_ready stays
  // high after its block is popped because a second block is complete. Lanes
  // that join together go in in lane order.
  assign arrival = block_ready & ~ready_seen;
  assign arriving = |arrival;

  always_comb begin
    arrival_count = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      offset[lane] = tail + arrival_count[2:0];
      arrival_count = arrival_count + {3'd0, arrival[lane]};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (arrival[lane]) begin
        entries[offset[lane]] <= 3'(lane);
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      ready_seen <= block_ready & ~block_done;
      tail <= tail + arrival_count[2:0];
      if (take) begin
        head <= head + 3'd1;
      end
      count <= count + arrival_count - {3'd0, take};
    end
  end

  assign head_lane = entries[head];
  assign not_empty = count != 4'd0;

endmodule
