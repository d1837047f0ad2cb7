// Corner turn into the range buffers and column readout through the 16-point FFT.
module range_compress #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [2:0]  word_lane,
  input  logic [3:0]  word_frame,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        word_first,      // sweeps start at frame 0, so the corner turn needs no mark
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]  word_subband,
  input  logic [4:0]  word_position,
  input  logic [31:0] word_data,
  input  logic [5:0]  fifo_free,
  input  logic        fab_reset_seen,
  output logic        fifo_write,
  output logic [35:0] fifo_word,       // {lane[2:0], last, data[31:0]}
  output logic [31:0] bins_dropped
);

  function automatic logic [8:0] rotate_left(input logic [8:0] value, input logic [3:0] amount);
    return 9'({value, value} << amount >> 9);
  endfunction

  // LANE STATE
  logic [3:0] rotation [LANES];
  logic       active [LANES];          // readout pending or running
  logic       abandoned [LANES];
  logic [5:0] completed [LANES];       // columns whose 16 reads have been issued

  // WORD STREAM EVENTS
  logic [3:0] word_rotation;
  logic       frame_start;
  logic       frame_end;

  always_comb begin
    word_rotation = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (word_lane == 3'(lane))
        word_rotation = rotation[lane];
  end

  assign frame_start = word_valid && word_position == 5'd0;
  assign frame_end = word_valid && word_position == 5'd31 && word_frame == 4'd15;

  // WRITE REGISTER
  logic        write_valid;
  logic [2:0]  write_lane;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= word_valid;
  end

  always_ff @(posedge clk) begin
    write_lane <= word_lane;
    write_address <= rotate_left({word_frame, word_subband}, word_rotation);
    write_data <= word_data;
  end

  // READ ENGINE
  logic       reading;
  logic [2:0] read_lane;
  logic [4:0] read_column;
  logic [3:0] read_row;
  logic [3:0] read_rotation;
  logic [8:0] read_address;
  logic       read_issue;
  logic       column_done;
  logic       start;
  logic       cancel;

  assign read_issue = reading && !(write_valid && write_lane == read_lane);
  assign column_done = read_issue && read_row == 4'd15;
  assign read_address = rotate_left({read_column, read_row}, read_rotation);

  // ABANDONMENT
  // A column counts only once all 16 reads are issued, because the first write of a frame
  // reaches rows of both its columns within two cycles and blocks the buffer for 32 cycles.
  logic       abandon;
  logic [5:0] word_completed;
  logic       word_active;
  logic       word_reading;

  always_comb begin
    word_completed = '0;
    word_active = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (word_lane == 3'(lane)) begin
        word_completed = completed[lane];
        word_active = active[lane];
      end
  end

  assign word_reading = reading && read_lane == word_lane;
  assign abandon = frame_start && word_active
                   && word_completed + 6'(word_reading && column_done) < {1'b0, word_frame, 1'b0} + 6'd2;
  assign cancel = (abandon && word_reading && !column_done) || (fab_reset_seen && reading && !column_done);

  // LANE SELECTION
  // Turns of two columns, round-robin from the lane after the last turn.
  logic       turn_second;
  logic [2:0] turn_lane;
  logic       candidate_valid;
  logic [2:0] candidate_lane;
  logic       search_valid;
  logic [2:0] search_lane;
  logic       candidate_active;
  logic [4:0] candidate_column;
  logic [3:0] candidate_rotation;
  logic       turn_active;

  always_comb begin
    search_valid = 1'b0;
    search_lane = '0;
    for (int offset = LANES; offset >= 1; offset--) begin
      int lane;
      lane = int'(turn_lane) + offset;
      if (lane >= LANES)
        lane = lane - LANES;
      if (active[lane]) begin
        search_valid = 1'b1;
        search_lane = 3'(lane);
      end
    end
  end

  always_comb begin
    turn_active = 1'b0;
    candidate_active = 1'b0;
    candidate_column = '0;
    candidate_rotation = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (turn_lane == 3'(lane))
        turn_active = active[lane];
      if (candidate_lane == 3'(lane)) begin
        candidate_active = active[lane];
        candidate_column = completed[lane][4:0];
        candidate_rotation = rotation[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_lane <= '0;
    end else if (turn_second && turn_active) begin
      candidate_valid <= 1'b1;
      candidate_lane <= turn_lane;
    end else begin
      candidate_valid <= search_valid;
      candidate_lane <= search_lane;
    end
  end

  // FFT FEED PIPELINE
  // A read issued in cycle c is in the capture register in cycle c + 2 and in the feed register in c + 3.
  logic [31:0] buffer_data [LANES];
  logic        read1_valid;
  logic [2:0]  read1_lane;
  logic        read2_valid;
  logic [2:0]  read2_lane;
  logic        feed_valid;
  logic [31:0] feed_data;
  logic [31:0] selected_data;

  always_comb begin
    selected_data = buffer_data[0];
    for (int lane = 1; lane < LANES; lane++)
      if (read2_lane == 3'(lane))
        selected_data = buffer_data[lane];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      read1_valid <= read_issue;
      read2_valid <= read1_valid;
      feed_valid <= read2_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_lane <= read_lane;
    read2_lane <= read1_lane;
    feed_data <= selected_data;
  end

  // RANGE BUFFERS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_buffer
    logic buffer_write;
    logic buffer_read;

    assign buffer_write = write_valid && write_lane == 3'(lane);
    assign buffer_read = read_issue && read_lane == 3'(lane);

    sram_512x32 u_buffer (
      .clk        (clk),
      .enable     (buffer_write || buffer_read),
      .write      (buffer_write),
      .address    (buffer_write ? write_address : read_address),
      .write_data (write_data),
      .read_data  (buffer_data[lane])
    );
  end

  // FFT STEPS
  // The FFT clock runs only on steps: a fed word, or a flush step that pushes the last column out
  // or completes a cancelled column. A column starts only where its row 0 will meet index 0.
  logic [3:0]  step_index;
  logic        step_enable;
  logic        stepped;
  logic        flushing;
  logic        flushing_next;
  logic        aligned;
  logic [3:0]  next_step_index;
  logic        queue_busy;

  assign aligned = step_index + 4'(feed_valid) + 4'(read2_valid) + 4'(read1_valid) == 4'd0;
  assign next_step_index = step_index + 4'(step_enable);

  always_comb begin
    if (flushing)
      flushing_next = step_index != 4'd15;
    else
      flushing_next = !reading && !start && !read1_valid && !read2_valid
                      && (next_step_index != 4'd0 || queue_busy);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_index <= '0;
      flushing <= 1'b0;
      step_enable <= 1'b0;
      stepped <= 1'b0;
    end else begin
      step_index <= next_step_index;
      flushing <= flushing_next;
      step_enable <= read2_valid || flushing_next;
      stepped <= step_enable;
    end
  end

  logic        fft_clk;
  logic [31:0] fft_data;
  logic [3:0]  fft_index;
  logic        fft_valid;

  clock_gate u_fft_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (fft_clk)
  );

  fft16 u_fft (
    .clk       (fft_clk),
    .rst_n     (rst_n),
    .in_data   (feed_data),
    .in_index  (step_index),
    .in_valid  (feed_valid),
    .out_data  (fft_data),
    .out_index (fft_index),
    .out_valid (fft_valid)
  );

  // COLUMN QUEUE
  // Lane and column of the columns in the FFT, oldest first; at most two hold undelivered bins.
  logic [2:0] queue_lane_value [2];
  logic [4:0] queue_column [2];
  logic       queue_discard [2];
  logic       queue_head;
  logic [1:0] queue_count;
  logic       arrival;
  logic       pop;
  logic [2:0] head_lane;
  logic [4:0] head_column;
  logic       head_discard;
  logic       tail;

  assign queue_busy = queue_count != 2'd0;
  assign arrival = stepped && fft_valid;
  assign pop = arrival && fft_index == 4'd15;
  assign head_lane = queue_lane_value[queue_head];
  assign head_column = queue_column[queue_head];
  assign head_discard = queue_discard[queue_head];
  assign tail = queue_head ^ (queue_count == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head ^ pop;
      queue_count <= queue_count + 2'(start) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (start && 1'(slot) == (queue_head ^ (queue_count == 2'd1))) begin
        queue_lane_value[slot] <= candidate_lane;
        queue_column[slot] <= candidate_column;
        queue_discard[slot] <= 1'b0;
      end else if (fab_reset_seen || (cancel && 1'(slot) == tail)) begin
        queue_discard[slot] <= 1'b1;
      end
    end
  end

  // RESERVED SPACE
  // Bins from a column start to their FIFO write or discard, held words included.
  logic [5:0] in_flight;
  logic       room;
  logic       keep_arrival;
  logic       discard_arrival;
  logic       hold_write;
  logic       flush_write;
  logic [2:0] held_count;

  assign room = {1'b0, fifo_free} >= {1'b0, in_flight} + 7'd16;
  assign discard_arrival = arrival && (head_discard || fab_reset_seen);
  assign keep_arrival = arrival && !head_discard && !fab_reset_seen;

  assign start = candidate_valid && candidate_active && !reading && !flushing && aligned && room
                 && !(word_valid && word_lane == candidate_lane) && !fab_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_flight <= '0;
    else
      in_flight <= in_flight + (start ? 6'd16 : 6'd0) - 6'(fifo_write) - 6'(discard_arrival)
                   - (fab_reset_seen ? 6'(held_count) : 6'd0);
  end

  // READ ENGINE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_lane <= '0;
      read_column <= '0;
      read_row <= '0;
      read_rotation <= '0;
      turn_second <= 1'b0;
      turn_lane <= 3'(LANES - 1);
    end else begin
      if (start) begin
        reading <= 1'b1;
        read_lane <= candidate_lane;
        read_column <= candidate_column;
        read_row <= '0;
        read_rotation <= candidate_rotation;
      end else if (cancel || column_done) begin
        reading <= 1'b0;
      end else if (read_issue) begin
        read_row <= read_row + 4'd1;
      end

      if (start) begin
        turn_lane <= candidate_lane;
        turn_second <= !(turn_second && turn_lane == candidate_lane);
      end else if (fab_reset_seen || (abandon && word_lane == turn_lane)) begin
        turn_second <= 1'b0;
      end
    end
  end

  // READOUT STATE
  logic [5:0] unstarted [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      unstarted[lane] = 6'd32 - completed[lane] - 6'(reading && read_lane == 3'(lane));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rotation[lane] <= '0;
        active[lane] <= 1'b0;
        abandoned[lane] <= 1'b0;
        completed[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (column_done && read_lane == 3'(lane)) begin
          completed[lane] <= completed[lane] + 6'd1;
          if (completed[lane] == 6'd31)
            active[lane] <= 1'b0;
        end
        if (abandon && word_lane == 3'(lane)) begin
          active[lane] <= 1'b0;
          abandoned[lane] <= 1'b1;
        end
        if (fab_reset_seen) begin
          active[lane] <= 1'b0;
          abandoned[lane] <= 1'b0;
        end
        if (frame_end && word_lane == 3'(lane)) begin
          rotation[lane] <= rotation[lane] >= 4'd4 ? rotation[lane] - 4'd4 : rotation[lane] + 4'd5;
          active[lane] <= 1'b1;
          abandoned[lane] <= 1'b0;
          completed[lane] <= '0;
        end
      end
    end
  end

  // HELD WORDS
  // Each lane keeps its newest bin until it is known whether the bin ends the readout. The last
  // bin of a column is settled once the next column of the lane is read or the readout ends.
  logic        hold_valid [LANES];
  logic [4:0]  hold_column [LANES];
  logic        hold_tail [LANES];      // row 15 of its column
  logic [31:0] hold_data [LANES];
  logic        settled [LANES];
  logic        hold_last [LANES];
  logic        flush_found;
  logic [2:0]  flush_lane;
  logic [2:0]  write_source;
  logic        head_held;
  logic        head_settled;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hold_last[lane] = hold_tail[lane]
                        && (hold_column[lane] == 5'd31
                            || (abandoned[lane] && completed[lane] == 6'(hold_column[lane]) + 6'd1));
      settled[lane] = !hold_tail[lane] || hold_last[lane] || completed[lane] > 6'(hold_column[lane]) + 6'd1;
    end
  end

  always_comb begin
    head_held = 1'b0;
    head_settled = 1'b0;
    held_count = '0;
    flush_found = 1'b0;
    flush_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (head_lane == 3'(lane)) begin
        head_held = hold_valid[lane];
        head_settled = settled[lane];
      end
      held_count = held_count + 3'(hold_valid[lane]);
      if (hold_valid[lane] && settled[lane]) begin
        flush_found = 1'b1;
        flush_lane = 3'(lane);
      end
    end
  end

  assign hold_write = keep_arrival && head_held;
  assign flush_write = !hold_write && flush_found;
  assign write_source = hold_write ? head_lane : flush_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++)
        hold_valid[lane] <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (fab_reset_seen)
          hold_valid[lane] <= 1'b0;
        else if (keep_arrival && head_lane == 3'(lane))
          hold_valid[lane] <= 1'b1;
        else if (flush_write && flush_lane == 3'(lane))
          hold_valid[lane] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      if (keep_arrival && head_lane == 3'(lane)) begin
        hold_column[lane] <= head_column;
        hold_tail[lane] <= fft_index == 4'd15;
        hold_data[lane] <= fft_data;
      end
  end

  // FIFO WRITE
  always_comb begin
    fifo_word = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (write_source == 3'(lane))
        fifo_word = {3'(lane), hold_last[lane], hold_data[lane]};
  end

  assign fifo_write = (hold_write || flush_write) && !fab_reset_seen;

  // DROPPED BINS
  logic [12:0] drop_increment;
  logic [12:0] unstarted_total;
  logic [5:0]  word_unstarted;

  always_comb begin
    unstarted_total = '0;
    word_unstarted = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (active[lane])
        unstarted_total = unstarted_total + {3'd0, unstarted[lane], 4'd0};
      if (word_lane == 3'(lane))
        word_unstarted = unstarted[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_increment <= '0;
      bins_dropped <= '0;
    end else begin
      if (fab_reset_seen)
        drop_increment <= unstarted_total + 13'(held_count) + 13'(arrival);
      else
        drop_increment <= (abandon ? {3'd0, word_unstarted, 4'd0} : 13'd0) + 13'(discard_arrival);
      if (bins_dropped > 32'hffff_ffff - 32'(drop_increment))
        bins_dropped <= 32'hffff_ffff;
      else
        bins_dropped <= bins_dropped + 32'(drop_increment);
    end
  end

  // CHECKS
  always_ff @(posedge clk)
    if (rst_n && hold_write)
      assert (head_settled);

endmodule
