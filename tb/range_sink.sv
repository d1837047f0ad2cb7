module range_sink (
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        quiet,            // a reset of the output FIFO is active or recent
  input  logic [31:0] rng_data,
  input  logic [2:0]  rng_lane,
  input  logic        rng_last,
  input  logic        rng_valid,
  output logic        rng_ready
);

  import buea_crx_tb_pkg::*;

  // EXPECTED STREAMS
  logic [35:0] expected [MAX_LANES * MAX_WORDS];
  int          lane_words [MAX_LANES];
  int          lanes = 0;

  // CHECK STATE
  ready_mode_t ready_mode = READY_ALWAYS;
  bit          allow_drops = 1'b0;     // readouts may end early with rng_last
  bit          expect_none = 1'b0;     // any word is an error
  bit          checking = 1'b0;        // off before the resets act
  int          readout [MAX_LANES];    // readout index in the lane's stream
  int          position [MAX_LANES];   // word within the readout
  int          taken [MAX_LANES];
  int          dropped = 0;            // words of abandoned readouts never delivered
  int          taken_total = 0;
  longint unsigned fab_edges = 0;

  // DELIVERY PER READOUT
  // Readout n of every lane is dwell n's, so the first and last word taken for
  // each n give the time that the lanes' readouts of one dwell take to drain.
  int          readout_taken [MAX_LANES][MAX_READOUTS];
  realtime     dwell_first [MAX_READOUTS];
  realtime     dwell_last [MAX_READOUTS];

  initial begin
    rng_ready = 1'b1;
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      lane_words[lane] = 0;
      readout[lane] = 0;
      position[lane] = 0;
      taken[lane] = 0;
      for (int index = 0; index < MAX_READOUTS; index++) begin
        readout_taken[lane][index] = 0;
      end
    end
    for (int index = 0; index < MAX_READOUTS; index++) begin
      dwell_first[index] = -1.0;
      dwell_last[index] = -1.0;
    end
  end

  function automatic int load(string directory, int lane_count, int words [MAX_LANES]);
    lanes = lane_count;
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_words[lane] = words[lane];
      if (words[lane] % READOUT_WORDS != 0 || words[lane] > MAX_WORDS || words[lane] == 0) begin
        fail($sformatf("lane %0d expects %0d words, not a whole number of readouts", lane, words[lane]));
        return 0;
      end
      for (int index = 0; index < words[lane]; index++) begin
        expected[lane * MAX_WORDS + index] = 36'hF_FFFF_FFFF;
      end
      $readmemh($sformatf("%s/lane%0d.hex", directory, lane), expected, lane * MAX_WORDS,
                lane * MAX_WORDS + words[lane] - 1);
      for (int index = 0; index < words[lane]; index++) begin
        if (expected[lane * MAX_WORDS + index][35:33] != 3'b000) begin
          fail($sformatf("lane%0d.hex has no valid word %0d", lane, index));
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic bit lane_done(int lane);
    return readout[lane] * READOUT_WORDS >= lane_words[lane];
  endfunction

  function automatic bit all_done();
    for (int lane = 0; lane < lanes; lane++) begin
      if (!lane_done(lane)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int words_expected();
    int total = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      total += lane_words[lane];
    end
    return total;
  endfunction

  // Called when the output FIFO is cleared: words of a readout in progress may be
  // lost without rng_last, so the lane's next word starts a readout.
  function automatic void fifo_cleared();
    for (int lane = 0; lane < lanes; lane++) begin
      if (position[lane] != 0) begin
        readout[lane]++;
        position[lane] = 0;
      end
    end
  endfunction

  // READY PATTERN
  always @(posedge clk_fab) begin
    fab_edges <= fab_edges + 1;
    case (ready_mode)
      READY_ALWAYS: rng_ready <= 1'b1;
      READY_ONE_IN_16: rng_ready <= (fab_edges % 16) == 15;
      READY_HELD_LOW: rng_ready <= 1'b0;
      default: rng_ready <= 1'($urandom_range(0, 1));
    endcase
  end

  // WORD CHECK
  always @(posedge clk_fab) begin
    if (checking && rng_valid === 1'b1) begin
      if (rst_fab_n === 1'b0) begin
        fail("rng_valid high while rst_fab_n is low");
      end else if (rng_ready === 1'b1) begin
        take_word(int'(rng_lane), rng_last, rng_data);
      end
    end
  end

  function automatic void report_mismatch(int lane, int index, logic last, logic [31:0] data);
    fail($sformatf("lane %0d word %0d (readout %0d position %0d): got last %b data %08h, expected last %b data %08h",
                   lane, index, readout[lane], position[lane], last, data,
                   expected[lane * MAX_WORDS + index][32], expected[lane * MAX_WORDS + index][31:0]));
  endfunction

  function automatic void take_word(int lane, logic last, logic [31:0] data);
    int index;
    int readouts;

    taken_total++;
    if (expect_none) begin
      fail($sformatf("word from lane %0d after its readouts were cleared", lane));
      return;
    end
    if ($isunknown({rng_lane, last, data})) begin
      fail("unknown bits in a range word");
      return;
    end
    if (lane >= lanes) begin
      fail($sformatf("word tagged with lane %0d, the case has %0d lanes", lane, lanes));
      return;
    end
    taken[lane]++;
    readouts = lane_words[lane] / READOUT_WORDS;

    // a dropped or flushed readout is skipped as a whole
    if (allow_drops && position[lane] == 0) begin
      int start;
      start = readout[lane];
      while (start < readouts && expected[lane * MAX_WORDS + start * READOUT_WORDS][31:0] !== data) begin
        start++;
      end
      if (start < readouts && start != readout[lane]) begin
        note($sformatf("lane %0d: %0d readouts not delivered before readout %0d", lane, start - readout[lane], start));
        dropped += (start - readout[lane]) * READOUT_WORDS;
        readout[lane] = start;
      end
    end

    if (readout[lane] >= readouts) begin
      fail($sformatf("lane %0d delivers more than its %0d words", lane, lane_words[lane]));
      return;
    end
    index = readout[lane] * READOUT_WORDS + position[lane];
    readout_taken[lane][readout[lane]]++;
    if (dwell_first[readout[lane]] < 0.0) begin
      dwell_first[readout[lane]] = $realtime;
    end
    dwell_last[readout[lane]] = $realtime;
    if (data !== expected[lane * MAX_WORDS + index][31:0]) begin
      report_mismatch(lane, index, last, data);
    end else if (last !== expected[lane * MAX_WORDS + index][32]) begin
      if (allow_drops && last === 1'b1) begin
        note($sformatf("lane %0d readout %0d ends after %0d words", lane, readout[lane], position[lane] + 1));
        dropped += READOUT_WORDS - 1 - position[lane];
        readout[lane]++;
        position[lane] = 0;
        return;
      end
      report_mismatch(lane, index, last, data);
    end
    position[lane]++;
    if (position[lane] == READOUT_WORDS) begin
      readout[lane]++;
      position[lane] = 0;
    end
  endfunction

  // PROTOCOL
  property word_held_while_stalled;
    @(posedge clk_fab) disable iff (quiet)
      (rng_valid && !rng_ready) |=> (rng_valid && $stable(rng_data) && $stable(rng_lane) && $stable(rng_last));
  endproperty

  assert property (word_held_while_stalled)
    else fail("range word changed or withdrew while rng_ready was low");

  property valid_known;
    @(posedge clk_fab) disable iff (quiet)
      !$isunknown(rng_valid);
  endproperty

  assert property (valid_known)
    else fail("rng_valid unknown out of reset");

endmodule
