// Asynchronous output FIFO from clk_smp to the range port on clk_fab.
module out_fifo (
  /* verilator lint_off SYNCASYNCNET */
  input  logic        clk_smp,
  input  logic        rst_smp_n,       // also the data of the reset crossing into clk_fab
  input  logic        scan_en,
  input  logic        clk_fab,
  input  logic        rst_fab_n,       // also the data of the reset crossing into clk_smp
  /* verilator lint_on SYNCASYNCNET */
  input  logic        write,
  input  logic [35:0] write_word,    // {lane[2:0], last, data[31:0]}
  input  logic        rng_ready,
  output logic [5:0]  free_count,
  output logic        fab_reset_seen,
  output logic        rng_valid,
  output logic [31:0] rng_data,
  output logic [2:0]  rng_lane,
  output logic        rng_last
);

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int bit_index = 4; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    return binary;
  endfunction

  logic [31:0][35:0] words;   // the words, as their registers give them
  logic [5:0]  write_gray;
  logic [5:0]  read_gray;

  // RESET CROSSINGS
  // A side runs once its own reset and the other side's reset are released, and the other side
  // has cleared its pointer. Pointers have no reset of their own: a side clears its pointer only
  // while the other side is seen stopped, so a running side never sees a pointer jump.
  logic fab_released_smp;   // rst_fab_n seen in clk_smp
  logic smp_released_fab;   // rst_smp_n seen in clk_fab
  logic smp_running;
  logic fab_running;
  logic smp_running_fab;
  logic fab_running_smp;
  logic fab_released_last;

  sync_2ff u_fab_reset_to_smp (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (rst_fab_n),
    .q     (fab_released_smp)
  );

  sync_2ff u_smp_reset_to_fab (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (rst_smp_n),
    .q     (smp_released_fab)
  );

  // These two keep running through the receiving side's own reset, so each side can tell
  // when the other has stopped.
  sync_2ff u_fab_running_to_smp (
    .clk   (clk_smp),
    .rst_n (1'b1),
    .d     (fab_running),
    .q     (fab_running_smp)
  );

  sync_2ff u_smp_running_to_fab (
    .clk   (clk_fab),
    .rst_n (1'b1),
    .d     (smp_running),
    .q     (smp_running_fab)
  );

  // WRITE SIDE
  logic [5:0] write_binary;
  logic [5:0] read_gray_smp;
  logic [5:0] read_binary_smp;
  logic [5:0] used_smp;
  logic       write_accept;

  sync_2ff #(.WIDTH(6)) u_read_pointer (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (read_gray),
    .q     (read_gray_smp)
  );

  assign write_accept = write && smp_running;
  assign read_binary_smp = gray_to_binary(read_gray_smp);
  assign used_smp = write_binary - read_binary_smp;
  assign free_count = smp_running ? 6'd32 - used_smp : 6'd0;

  always_ff @(posedge clk_smp) begin
    if (!smp_running && !fab_running_smp) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary + 6'd1;
      write_gray <= (write_binary + 6'd1) ^ ((write_binary + 6'd1) >> 1);
    end
  end

  // One clock gate per word, opened for that word's write
  for (genvar i = 0; i < 32; i++) begin : g_word
    logic word_clk;

    clock_gate u_gate (
      .clk         (clk_smp),
      .enable      (write_accept && write_binary[4:0] == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    // Each word is a register of its own block, so that no process writes
    // into an array that another process writes too.
    logic [35:0] word;

    always_ff @(posedge word_clk)
      word <= write_word;

    assign words[i] = word;
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_running <= 1'b0;
      fab_released_last <= 1'b0;
    end else begin
      smp_running <= fab_released_smp
                     && (smp_running || (fab_running_smp && write_gray == 6'd0 && read_gray_smp == 6'd0));
      fab_released_last <= fab_released_smp;
    end
  end

  assign fab_reset_seen = fab_released_last && !fab_released_smp;

  // READ SIDE
  logic [5:0] read_binary;
  logic [5:0] write_gray_fab;
  logic       empty;
  logic       take;
  logic       fab_active;

  sync_2ff #(.WIDTH(6)) u_write_pointer (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (write_gray),
    .q     (write_gray_fab)
  );

  assign empty = read_gray == write_gray_fab;
  assign fab_active = fab_running && smp_released_fab;
  assign take = fab_active && !empty && (!rng_valid || rng_ready);

  always_ff @(posedge clk_fab) begin
    if (!fab_running && !smp_running_fab) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (take) begin
      read_binary <= read_binary + 6'd1;
      read_gray <= (read_binary + 6'd1) ^ ((read_binary + 6'd1) >> 1);
    end
  end

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      fab_running <= 1'b0;
      rng_valid <= 1'b0;
    end else begin
      fab_running <= smp_released_fab
                     && (fab_running || (read_gray == 6'd0 && write_gray_fab == 6'd0));
      if (!fab_active)
        rng_valid <= 1'b0;
      else if (take)
        rng_valid <= 1'b1;
      else if (rng_ready)
        rng_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab)
    if (take)
      {rng_lane, rng_last, rng_data} <= words[read_binary[4:0]];

endmodule
