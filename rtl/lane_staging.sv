// Block staging FIFO of a lane with the tag of the block at its head.
module lane_staging #(
  parameter int DEPTH = 48
) (
  input  logic        clk,
  input  logic        clk_free,        // the lane's ungated clock, for the word gates
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_enable,     // the lane gate's enable
  input  logic        start,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        block_pop,
  output logic        block_ready,
  output logic [7:0]  block_tag,
  output logic [31:0] block_data,
  output logic        holding
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][31:0]  storage;         // the words, as their registers give them
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   word_count;
  logic [4:0]              write_word;     // word of the block being written
  logic [4:0]              read_word;      // word of the block at the head
  logic [1:0]              complete_blocks;
  logic                    block_written;
  logic                    block_taken;

  // STORAGE

  // Each word has a clock gate of its own on the ungated clock. Its enable
  // holds the lane gate's enable, so that a word is clocked only on an edge
  // that also reaches the lane, and only one gate stands before its flops.
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic word_clk;

    clock_gate u_gate (
      .clk         (clk_free),
      .enable      (lane_enable && write && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    // Each word is a register of its own block, so that no process writes
    // into an array that another process writes too.
    logic [31:0] word;

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign storage[i] = word;
  end

  // explicit mux, so that pointer values past the last entry read as 0
  always_comb begin
    block_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        block_data = storage[i];
      end
    end
  end

  // POINTERS AND COUNTS

  assign block_written = write && write_word == 5'd31;
  assign block_taken = block_pop && read_word == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      word_count <= '0;
      write_word <= 5'd0;
      read_word <= 5'd0;
      complete_blocks <= 2'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
        write_word <= write_word + 5'd1;
      end

      if (block_pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
        read_word <= read_word + 5'd1;
      end

      word_count <= word_count + COUNT_BITS'(write) - COUNT_BITS'(block_pop);
      complete_blocks <= complete_blocks + 2'(block_written) - 2'(block_taken);
    end
  end

  assign block_ready = complete_blocks != 2'd0;
  assign holding = word_count != '0;

  // HEAD BLOCK TAG

  logic [3:0] head_frame;
  logic [2:0] head_since;                  // blocks since the sweep started, held at 7

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_frame <= 4'd0;
      head_since <= 3'd0;
    end else if (start) begin
      head_frame <= 4'd0;
      head_since <= 3'd0;
    end else if (block_taken) begin
      head_frame <= head_frame + 4'd1;
      if (head_since != 3'd7) begin
        head_since <= head_since + 3'd1;
      end
    end
  end

  assign block_tag = {head_since, head_since == 3'd0, head_frame};

endmodule
