module buea_crx_tb;

  import buea_crx_tb_pkg::*;

  // CLOCKS
  real  smp_period_ns = 9.765625;
  logic clk_smp = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", smp_period_ns));
    #2.1ns;
    forever begin
      clk_smp = 1'b1;
      #(smp_period_ns / 2.0 * 1ns);
      clk_smp = 1'b0;
      #(smp_period_ns / 2.0 * 1ns);
    end
  end

  initial begin
    #5.3ns;
    forever begin
      clk_fab = 1'b1;
      #8ns;
      clk_fab = 1'b0;
      #8ns;
    end
  end

  initial begin
    #13.7ns;
    forever begin
      clk_ring = 1'b1;
      #25ns;
      clk_ring = 1'b0;
      #25ns;
    end
  end

  // PORTS
  logic        rst_smp_n = 1'b1;
  logic        rst_fab_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [13:0] adc_data = '0;
  logic        adc_ovr = 1'b0;
  logic [4:0]  adc_atten;
  logic        adc_blank;
  logic        pps_sync = 1'b0;
  logic        pps_async = 1'b0;
  logic        pps_in;
  logic [31:0] rng_data;
  logic [2:0]  rng_lane;
  logic        rng_last;
  logic        rng_valid;
  logic        rng_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        fifo_quiet;

  assign pps_in = pps_sync | pps_async;

  buea_crx dut (
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .adc_data       (adc_data),
    .adc_ovr        (adc_ovr),
    .adc_atten      (adc_atten),
    .adc_blank      (adc_blank),
    .pps_in         (pps_in),
    .clk_fab        (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .rng_data       (rng_data),
    .rng_lane       (rng_lane),
    .rng_last       (rng_last),
    .rng_valid      (rng_valid),
    .rng_ready      (rng_ready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ring_host host (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  range_sink sink (
    .clk_fab   (clk_fab),
    .rst_fab_n (rst_fab_n),
    .quiet     (fifo_quiet),
    .rng_data  (rng_data),
    .rng_lane  (rng_lane),
    .rng_last  (rng_last),
    .rng_valid (rng_valid),
    .rng_ready (rng_ready)
  );

  // SAMPLE CLOCK EDGES
  // smp_edge counts finished edges, so the edge being taken is smp_edge + 1 and a
  // value driven now is sampled at smp_edge + 2.
  longint smp_edge = 0;
  int     smp_ready = 0;                  // edges since rst_smp_n rose, 0 in reset
  logic   smp_reset_between = 1'b0;
  bit     monitors_on = 1'b0;

  always @(negedge rst_smp_n) begin
    smp_reset_between = 1'b1;
  end

  function automatic longint this_edge();
    return smp_edge + 1;
  endfunction

  // CASE DATA
  string       case_directory;
  int          case_lanes = 0;
  int          case_samples = 0;
  int          case_words [MAX_LANES];
  longint      case_pps_period = PPS_PERIOD_DEFAULT;
  longint      case_pps2 = -1;
  logic [31:0] case_slot [MAX_LANES][4];
  logic [15:0] setup_addresses [$];
  logic [31:0] setup_values [$];
  logic [13:0] adc_samples [MAX_SAMPLES];
  longint      pps_first_edge = -1;       // E_p of the case's first pulse

  // ADC AND PPS DRIVERS
  longint      pps_rise_edge = -1;
  longint      pps_fall_edge = -1;
  bit          adc_random = 1'b0;

  always @(posedge clk_smp) begin
    longint next_edge;

    next_edge = smp_edge + 2;
    if (pps_first_edge >= 0 && next_edge >= pps_first_edge && next_edge - pps_first_edge < case_samples) begin
      adc_data <= adc_samples[next_edge - pps_first_edge];
    end else if (adc_random) begin
      adc_data <= 14'($urandom);
    end else begin
      adc_data <= '0;
    end
    if (next_edge == pps_rise_edge) begin
      pps_sync <= 1'b1;
    end
    if (next_edge == pps_fall_edge) begin
      pps_sync <= 1'b0;
    end
  end

  // GAIN MONITOR
  typedef struct {
    longint   edge_number;
    logic [4:0] value;
  } atten_change_t;

  atten_change_t atten_changes [$];
  logic [4:0]    atten_previous = '0;
  int            ovr_accepted = 0;          // samples with adc_ovr high that the block takes
  bit            atten_must_stay_zero = 1'b0;
  logic          expect_step = 1'b0;        // adc_ovr sampled with this high must step adc_atten

  always @(posedge clk_smp) begin
    int ready_now;

    if (!rst_smp_n) begin
      ready_now = 0;
    end else if (smp_reset_between || smp_ready == 0) begin
      ready_now = 1;
    end else begin
      ready_now = (smp_ready < 1000000) ? smp_ready + 1 : smp_ready;
    end
    smp_reset_between = !rst_smp_n;

    if (monitors_on) begin
      if (ready_now <= 3) begin
        if (adc_atten !== 5'd0 || adc_blank !== 1'b0) begin
          fail($sformatf("adc_atten %0d adc_blank %b within reset or its first edges (%0d)",
                         adc_atten, adc_blank, ready_now));
        end
      end else begin
        if ($isunknown({adc_atten, adc_blank})) begin
          fail("adc_atten or adc_blank unknown out of reset");
        end
        if (adc_blank !== (adc_atten != atten_previous)) begin
          fail($sformatf("adc_blank %b while adc_atten goes %0d to %0d", adc_blank, atten_previous, adc_atten));
        end
        if (atten_must_stay_zero && adc_atten != 5'd0) begin
          fail($sformatf("adc_atten %0d without overrange", adc_atten));
        end
      end
      if (adc_atten != atten_previous) begin
        atten_changes.push_back('{smp_edge + 1, adc_atten});
      end
      if (ready_now >= 3 && adc_ovr === 1'b1) begin
        ovr_accepted++;
      end
    end
    atten_previous = adc_atten;
    smp_ready <= ready_now;
    smp_edge <= smp_edge + 1;
  end

  // The step leaves two edges after the edge that samples adc_ovr, so it is seen
  // at the third sampling edge.
  logic [2:0] expect_step_delay = '0;

  always @(posedge clk_smp) begin
    expect_step_delay <= {expect_step_delay[1:0], expect_step};
  end

  property gain_step_latency;
    @(posedge clk_smp) disable iff (!rst_smp_n)
      expect_step_delay[2] |-> (adc_blank && adc_atten == $past(adc_atten) + 5'd1);
  endproperty

  assert property (gain_step_latency)
    else fail("adc_atten did not step two edges after the overrange sample");

  // OUTPUT FIFO RESET WINDOWS
  int fab_since_smp_assert = 0;
  int fab_since_smp_release = 100;
  int fab_since_fab_release = 100;

  always @(posedge clk_fab) begin
    if (!rst_smp_n) begin
      fab_since_smp_assert++;
      fab_since_smp_release = 0;
    end else begin
      fab_since_smp_assert = 0;
      if (fab_since_smp_release < 100) begin
        fab_since_smp_release++;
      end
    end
    if (!rst_fab_n) begin
      fab_since_fab_release = 0;
    end else if (fab_since_fab_release < 100) begin
      fab_since_fab_release++;
    end
    if (monitors_on && rng_valid === 1'b1) begin
      if (!rst_smp_n && fab_since_smp_assert >= 3) begin
        fail("rng_valid high while rst_smp_n is low");
      end
      if (rst_smp_n && fab_since_smp_release <= 3) begin
        fail($sformatf("rng_valid high %0d clk_fab edges after rst_smp_n rose", fab_since_smp_release));
      end
      if (rst_fab_n && fab_since_fab_release <= 3) begin
        fail($sformatf("rng_valid high %0d clk_fab edges after rst_fab_n rose", fab_since_fab_release));
      end
    end
  end

  assign fifo_quiet = !monitors_on || !rst_smp_n || !rst_fab_n || fab_since_smp_release < 12
                      || fab_since_fab_release < 12;

  // SAMPLE DOMAIN INPUTS
  // Called just after a clk_smp edge, so the value is sampled at the next edge.
  task automatic drive_ovr(logic value);
    #1ns;
    adc_ovr = value;
  endtask

  task automatic drive_ovr_step(logic value);
    #1ns;
    adc_ovr = value;
    expect_step = value;
  endtask

  // WAITS
  task automatic wait_smp(longint count);
    repeat (count) @(posedge clk_smp);
  endtask

  task automatic wait_until_edge(longint edge_number);
    while (this_edge() < edge_number) begin
      @(posedge clk_smp);
    end
  endtask

  // RESETS
  function automatic void set_checking(bit enable);
    monitors_on = enable;
    host.checking = enable;
    sink.checking = enable;
  endfunction

  // Outputs are judged only once the resets have reached every register. The
  // resets fall after time 0, once the start values have settled, and with
  // test_mode high, so the falling pins reach every register past the bypassed
  // synchronisers. From a random start a synchroniser output may already be
  // low, and a register behind a closed clock gate would then be cleared by no
  // edge at all.
  task automatic power_up();
    set_checking(1'b0);
    test_mode = 1'b1;
    #0.5ns;
    rst_smp_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_ring_n = 1'b0;
    #0.5ns;
    test_mode = 1'b0;
    #99ns;
    set_checking(1'b1);
    #200ns;
    rst_fab_n = 1'b1;
    #117ns;
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_loaded("power-up");
  endtask

  task automatic pulse_smp_reset(realtime length);
    rst_smp_n = 1'b0;
    ovr_accepted = 0;
    #(length);
    rst_smp_n = 1'b1;
  endtask

  task automatic pulse_fab_reset(realtime length);
    rst_fab_n = 1'b0;
    sink.fifo_cleared();
    #(length);
    rst_fab_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(realtime length);
    rst_ring_n = 1'b0;
    host.rejected_seen = 0;
    #(length);
    rst_ring_n = 1'b1;
    host.flush_runs();
  endtask

  // REGISTER HELPERS
  task automatic read_status(output logic [31:0] status);
    host.read_register(ADDR_STATUS, status);
  endtask

  // Polls STATUS bit 1 until the working settings are loaded.
  task automatic wait_loaded(string what);
    logic [31:0] status;

    for (int poll = 0; poll < 400; poll++) begin
      read_status(status);
      if (status[STATUS_LOADED]) begin
        return;
      end
      #1us;
    end
    fail($sformatf("%s: STATUS bit 1 not set after 400 polls", what));
  endtask

  // Status copies may be 1 us old.
  task automatic settle_status();
    #1.2us;
  endtask

  // One overrange sample. Reports whether the working GAIN steps the attenuator,
  // and checks the step's latency.
  task automatic probe_gain(output bit enabled, output int latency);
    longint sample_edge;

    for (int count = 0; count < 2000 && adc_atten != 5'd0; count++) begin
      @(posedge clk_smp);
    end
    wait_smp(4);
    @(posedge clk_smp);
    sample_edge = this_edge() + 1;
    drive_ovr(1'b1);
    @(posedge clk_smp);
    drive_ovr(1'b0);
    enabled = 1'b0;
    latency = -1;
    for (int count = 0; count < 10; count++) begin
      @(posedge clk_smp);
      if (adc_atten != 5'd0) begin
        enabled = 1'b1;
        latency = int'(this_edge() - sample_edge) - 1;
        break;
      end
    end
    if (enabled && latency != 2) begin
      fail($sformatf("overrange to attenuator step took %0d edges", latency));
    end
    for (int count = 0; count < 2000 && adc_atten != 5'd0; count++) begin
      @(posedge clk_smp);
    end
  endtask

  // CASE FILES
  function automatic bit comment_line(string line);
    int index;

    index = 0;
    while (index < line.len() && (line[index] == " " || line[index] == "\t")) begin
      index++;
    end
    if (index >= line.len() || line[index] == "\n" || line[index] == "\r" || line[index] == "#") begin
      return 1'b1;
    end
    return index + 1 < line.len() && line[index] == "/" && line[index + 1] == "/";
  endfunction

  function automatic bit load_case(string name);
    int    file;
    string line;
    string key;
    string value;
    int    fields;
    bit    seen_words [MAX_LANES];

    case_directory = {"tests/cases/", name};
    case_lanes = 0;
    case_samples = 0;
    case_pps2 = -1;
    case_pps_period = PPS_PERIOD_DEFAULT;
    foreach (seen_words[lane]) begin
      seen_words[lane] = 1'b0;
      case_words[lane] = 0;
      for (int register = 0; register < 4; register++) begin
        case_slot[lane][register] = '0;
      end
    end

    file = $fopen({case_directory, "/case.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", case_directory, "/case.txt"});
      return 1'b0;
    end
    while ($fgets(line, file) > 0) begin
      if (comment_line(line)) begin
        continue;
      end
      fields = $sscanf(line, "%s %s", key, value);
      if (fields != 2) begin
        fail({"case.txt line not understood: ", line});
        $fclose(file);
        return 1'b0;
      end
      if (key == "lanes") begin
        case_lanes = value.atoi();
      end else if (key == "samples") begin
        case_samples = value.atoi();
      end else if (key == "pps_period") begin
        case_pps_period = value.atoi();
      end else if (key == "pps2") begin
        case_pps2 = value.atoi();
      end else if (key.len() > 6 && key.substr(0, 5) == "words_") begin
        int lane;
        lane = key.substr(6, key.len() - 1).atoi();
        if (lane < MAX_LANES) begin
          case_words[lane] = value.atoi();
          seen_words[lane] = 1'b1;
        end
      end else if (key.len() > 5 && key.substr(0, 3) == "slot") begin
        int    lane;
        int    separator;
        string field;
        separator = 4;
        while (separator < key.len() && key[separator] != "_") begin
          separator++;
        end
        lane = key.substr(4, separator - 1).atoi();
        field = key.substr(separator + 1, key.len() - 1);
        if (lane < MAX_LANES) begin
          if (field == "ctrl") begin
            case_slot[lane][SLOT_CTRL] = value.atohex();
          end else if (field == "start") begin
            case_slot[lane][SLOT_START] = value.atohex();
          end else if (field == "freq") begin
            case_slot[lane][SLOT_FREQ] = value.atohex();
          end else if (field == "rate") begin
            case_slot[lane][SLOT_RATE] = value.atohex();
          end
        end
      end
    end
    $fclose(file);

    if (case_lanes < 1 || case_lanes > MAX_LANES || case_samples < 1 || case_samples > MAX_SAMPLES) begin
      fail($sformatf("case %s: %0d lanes, %0d samples", name, case_lanes, case_samples));
      return 1'b0;
    end
    for (int lane = 0; lane < case_lanes; lane++) begin
      if (!seen_words[lane]) begin
        fail($sformatf("case %s gives no words_%0d", name, lane));
        return 1'b0;
      end
    end

    file = $fopen({case_directory, "/setup.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", case_directory, "/setup.txt"});
      return 1'b0;
    end
    setup_addresses.delete();
    setup_values.delete();
    while ($fgets(line, file) > 0) begin
      logic [31:0] address;
      logic [31:0] data;
      if (comment_line(line)) begin
        continue;
      end
      fields = $sscanf(line, "%h %h", address, data);
      if (fields != 2) begin
        fail({"setup.txt line not understood: ", line});
        $fclose(file);
        return 1'b0;
      end
      setup_addresses.push_back(address[15:0]);
      setup_values.push_back(data);
    end
    $fclose(file);

    file = $fopen({case_directory, "/adc.hex"}, "r");
    if (file == 0) begin
      fail({"cannot open ", case_directory, "/adc.hex"});
      return 1'b0;
    end
    $fclose(file);
    $readmemh({case_directory, "/adc.hex"}, adc_samples, 0, case_samples - 1);

    for (int lane = 0; lane < case_lanes; lane++) begin
      file = $fopen($sformatf("%s/lane%0d.hex", case_directory, lane), "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s/lane%0d.hex", case_directory, lane));
        return 1'b0;
      end
      $fclose(file);
    end
    if (sink.load(case_directory, case_lanes, case_words) == 0) begin
      return 1'b0;
    end
    note($sformatf("case %s: %0d lanes, %0d samples, %0d words, %0d ring writes", name, case_lanes,
                   case_samples, sink.words_expected(), setup_addresses.size()));
    return 1'b1;
  endfunction

  function automatic longint latest_slot_start();
    longint latest = 0;
    for (int lane = 0; lane < case_lanes; lane++) begin
      if (case_slot[lane][SLOT_CTRL][0] && case_slot[lane][SLOT_START] > latest) begin
        latest = case_slot[lane][SLOT_START];
      end
    end
    return latest;
  endfunction

  function automatic logic [7:0] armed_lanes();
    logic [7:0] mask = '0;
    for (int lane = 0; lane < case_lanes; lane++) begin
      if (case_slot[lane][SLOT_CTRL][0] && case_slot[lane][SLOT_CTRL][15:8] != 8'd0) begin
        mask[lane] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Coefficient writes of the case's setup, in its order.
  task automatic coefficient_writes(output logic [15:0] addresses [$], output logic [31:0] values [$]);
    addresses = {};
    values = {};
    foreach (setup_addresses[index]) begin
      if (setup_addresses[index] < 16'h0100) begin
        addresses.push_back(setup_addresses[index]);
        values.push_back(setup_values[index]);
      end
    end
  endtask

  // Loads the case, writes its setup and sends its first PPS.
  task automatic start_case(string name);
    logic [31:0] config_value;

    if (!load_case(name)) begin
      finish_run();
    end
    host.read_register(ADDR_CONFIG, config_value);
    if (config_value[3:0] < case_lanes) begin
      fail($sformatf("the block has %0d lanes, case %s needs %0d", config_value[3:0], name, case_lanes));
      finish_run();
    end
    host.write_burst(setup_addresses, setup_values);
    #2us;
    pps_first_edge = this_edge() + 20;
    pps_rise_edge = pps_first_edge;
    pps_fall_edge = pps_first_edge + 64;
    wait_until_edge(pps_first_edge);
    note($sformatf("first PPS sampled at edge %0d", pps_first_edge));
  endtask

  task automatic schedule_second_pps();
    if (case_pps2 > 0) begin
      wait_until_edge(pps_first_edge + case_pps2 - 200);
      pps_rise_edge = pps_first_edge + case_pps2;
      pps_fall_edge = pps_first_edge + case_pps2 + 64;
      note($sformatf("second PPS at edge %0d", pps_rise_edge));
    end
  endtask

  task automatic check_lanes_sweeping(logic [7:0] expected_mask, string what);
    logic [31:0] status;

    read_status(status);
    if (status[15:8] !== expected_mask) begin
      fail($sformatf("%s: STATUS lanes sweeping %02h, expected %02h", what, status[15:8], expected_mask));
    end
  endtask

  // Waits until every lane's expected words have arrived.
  task automatic wait_all_words(longint last_edge);
    while (!sink.all_done() && this_edge() < last_edge) begin
      wait_smp(256);
    end
    if (!sink.all_done()) begin
      for (int lane = 0; lane < case_lanes; lane++) begin
        if (!sink.lane_done(lane)) begin
          fail($sformatf("lane %0d: %0d of %0d words by edge %0d", lane, sink.taken[lane],
                         case_words[lane], this_edge()));
        end
      end
    end
  endtask

  task automatic report_block_cycles();
    logic [31:0] cycles;

    host.read_register(ADDR_BLOCK_CYCLES, cycles);
    $display("FIGURE block_cycles %0d", cycles[15:0]);
    if (cycles[15:0] == 16'd0 || cycles[15:0] > BLOCK_CYCLES_LIMIT) begin
      fail($sformatf("BLOCK_CYCLES %0d, the back end must clear a block in 1 to %0d cycles",
                     cycles[15:0], BLOCK_CYCLES_LIMIT));
    end
    if (cycles[31:16] != 16'd0) begin
      fail($sformatf("BLOCK_CYCLES unused bits read %04h", cycles[31:16]));
    end
  endtask

  // End-of-case register checks.
  task automatic check_case_status(int bins_dropped, bit pulses_expected_valid);
    logic [31:0] status;
    longint      last_pulse;
    longint      tolerance;

    settle_status();
    host.expect_register(ADDR_BINS_DROPPED, bins_dropped, "bins dropped");
    host.expect_register(ADDR_PPS_IGNORED, 0, "pulses ignored");
    host.expect_register(ADDR_ADC_OVR, ovr_accepted, "overrange samples");
    host.expect_register(ADDR_WRITES_REJECTED, host.rejected_seen, "rejected writes");
    last_pulse = (case_pps2 > 0) ? pps_first_edge + case_pps2 : pps_first_edge;
    tolerance = PPS_TOL_DEFAULT;
    foreach (setup_addresses[index]) begin
      if (setup_addresses[index] == ADDR_PPS_TOL) begin
        tolerance = setup_values[index];
      end
    end
    read_status(status);
    if (pulses_expected_valid && this_edge() + 200 < last_pulse + case_pps_period + tolerance) begin
      host.expect_register(ADDR_PPS_MISSED, 0, "pulses missed");
      if (!status[STATUS_TIME_VALID]) begin
        fail("time-valid cleared although no pulse was missed");
      end
    end
    if (status[15:8] != 8'h00) begin
      fail($sformatf("lanes %02h still sweeping after the case", status[15:8]));
    end
    if (!status[STATUS_LOADED]) begin
      fail("STATUS bit 1 clear at the end of the case");
    end
  endtask

  // RUNS
  task automatic run_workload();
    logic [15:0] coefficient_addresses [$];
    logic [31:0] coefficient_values [$];
    logic [7:0]  mask;

    power_up();
    atten_must_stay_zero = 1'b1;
    start_case("workload");
    mask = armed_lanes();
    coefficient_writes(coefficient_addresses, coefficient_values);

    // coefficient loads while every lane runs
    wait_until_edge(pps_first_edge + COUNT_DELAY + latest_slot_start() + 2 * BLOCK_SAMPLES);
    check_lanes_sweeping(mask, "workload");
    host.write_burst(coefficient_addresses, coefficient_values);
    note("coefficients rewritten while every lane runs");

    // again while the first readout leaves
    while (sink.taken_total == 0 && this_edge() < pps_first_edge + case_samples) begin
      wait_smp(256);
    end
    note($sformatf("coefficients rewritten during the readout, from %0d words taken", sink.taken_total));
    host.write_burst(coefficient_addresses, coefficient_values);

    wait_all_words(pps_first_edge + case_samples + 30000);
    check_case_status(0, 1'b1);
    report_block_cycles();
  endtask

  task automatic run_rate_min();
    power_up();
    atten_must_stay_zero = 1'b1;
    sink.ready_mode = READY_ONE_IN_16;
    start_case("workload");
    wait_all_words(pps_first_edge + case_samples + 120000);
    check_case_status(0, 1'b1);
    report_block_cycles();
  endtask

  task automatic run_holdoff();
    longint release_edge;
    int     sweep_dwells;

    power_up();
    atten_must_stay_zero = 1'b1;
    sink.ready_mode = READY_HELD_LOW;
    sink.allow_drops = 1'b1;
    start_case("workload");
    sweep_dwells = 256;
    for (int lane = 0; lane < case_lanes; lane++) begin
      if (case_slot[lane][SLOT_CTRL][15:8] < sweep_dwells) begin
        sweep_dwells = case_slot[lane][SLOT_CTRL][15:8];
      end
    end
    if (sweep_dwells < 2) begin
      fail("the workload case has no second dwell to overwrite the first readout");
      finish_run();
    end

    // host holds off until the second dwell has passed frame 3
    release_edge = pps_first_edge + COUNT_DELAY + latest_slot_start() + DWELL_SAMPLES + 4 * BLOCK_SAMPLES;
    wait_until_edge(release_edge);
    sink.ready_mode = READY_ALWAYS;
    note($sformatf("rng_ready released at edge %0d", release_edge));

    wait_all_words(pps_first_edge + case_samples + 30000);
    if (sink.dropped == 0) begin
      fail("the hold-off lost no words");
    end
    note($sformatf("%0d words dropped by abandoned readouts", sink.dropped));
    check_case_status(sink.dropped, 1'b1);
    report_block_cycles();
  endtask

  task automatic run_resweep();
    power_up();
    atten_must_stay_zero = 1'b1;
    start_case("resweep");
    if (case_pps2 <= 0) begin
      fail("the resweep case gives no second pulse");
    end
    schedule_second_pps();
    wait_all_words(pps_first_edge + case_samples + 30000);
    check_case_status(0, 1'b1);
    report_block_cycles();
  endtask

  // The reset hits the handshake of a GAIN write at an offset from the edge that
  // drives the packet's first byte. The packet's last byte is taken 350 ns later.
  localparam int SWEEP_STEPS = 30;
  localparam realtime SWEEP_STEP = 26.3ns;

  task automatic write_with_reset(input string which, input realtime offset, input logic [31:0] value,
                                  output bit rejected, output bit answered, input realtime smp_length = 200ns);
    logic [7:0] packet [7];
    logic [7:0] answer [7];

    rejected = 1'b0;
    answered = 1'b0;
    host.wait_node_ready();
    packet_of(packet, ring_header(1, 0, 0, 0), ADDR_GAIN, value);
    fork
      begin
        logic [7:0] bytes [$];
        ring_run_t  run;
        bit         found;
        bytes = {};
        foreach (packet[index]) begin
          bytes.push_back(packet[index]);
        end
        host.drive_run(bytes);
        host.collect_run(run, found);
        if (found && run.length == 7) begin
          for (int index = 0; index < 7; index++) begin
            answer[index] = run.bytes[index];
          end
          host.check_write_answer(packet, answer, rejected);
          answered = 1'b1;
        end
      end
      begin
        #(offset);
        if (which == "smp") begin
          pulse_smp_reset(smp_length);
        end else if (which == "fab") begin
          pulse_fab_reset(64ns);
        end else begin
          pulse_ring_reset(200ns);
        end
      end
    join
  endtask

  task automatic sweep_reset_over_write(string which);
    logic [31:0] working;
    logic [31:0] value;
    logic [31:0] map_value;
    bit          rejected;
    bit          answered;
    bit          enabled;
    int          latency;

    // start from a known working copy
    host.write_accepted(ADDR_GAIN, GAIN_FAST);
    #1us;
    working = GAIN_FAST;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      realtime offset;

      offset = 3.1ns + step * SWEEP_STEP;
      value = (working == GAIN_FAST) ? GAIN_OFF : GAIN_FAST;
      write_with_reset(which, offset, value, rejected, answered);
      #1us;
      if (which == "smp") begin
        wait_loaded("reset during a write");
        host.read_register(ADDR_GAIN, map_value);
        if (!answered) begin
          fail($sformatf("%s reset at %.1f ns: write not answered", which, offset / 1ns));
        end
        if (map_value !== (rejected ? working : value)) begin
          fail($sformatf("%s reset at %.1f ns: GAIN map %08h after a write of %08h that was %s", which,
                         offset / 1ns, map_value, value, rejected ? "rejected" : "accepted"));
        end
        probe_gain(enabled, latency);
        if (enabled != (map_value == GAIN_FAST)) begin
          fail($sformatf("%s reset at %.1f ns: working GAIN %s, map %08h", which, offset / 1ns,
                         enabled ? "enabled" : "disabled", map_value));
        end
        working = map_value;
        host.write_accepted(ADDR_PPS_TOL, 32'(step + 100));
      end else if (which == "fab") begin
        if (!answered || rejected) begin
          fail($sformatf("fab reset at %.1f ns: write %s", offset / 1ns, answered ? "rejected" : "not answered"));
        end
        host.expect_register(ADDR_GAIN, value, "GAIN after a clk_fab reset");
        probe_gain(enabled, latency);
        if (enabled != (value == GAIN_FAST)) begin
          fail($sformatf("fab reset at %.1f ns: working GAIN did not follow the write", offset / 1ns));
        end
        working = value;
      end else begin
        host.expect_register(ADDR_GAIN, GAIN_DEFAULT, "GAIN map after rst_ring_n");
        probe_gain(enabled, latency);
        if (enabled && value == GAIN_FAST || !enabled && value == GAIN_OFF) begin
          if (offset < 350ns) begin
            fail($sformatf("ring reset at %.1f ns, before the last byte, yet the write took effect", offset / 1ns));
          end
          working = value;
        end else begin
          if (offset > 750ns) begin
            fail($sformatf("ring reset at %.1f ns, after the handshake, yet the write was lost", offset / 1ns));
          end
        end
        if (enabled != (working == GAIN_FAST)) begin
          fail($sformatf("ring reset at %.1f ns: working GAIN neither old nor new", offset / 1ns));
        end
      end
    end
    note($sformatf("%s reset swept over %0d points of a ring write", which, SWEEP_STEPS));
  endtask

  task automatic run_reset_smp();
    logic [31:0] value;
    bit          rejected;
    logic [31:0] status;

    power_up();
    start_case("workload");

    // mid-traffic: a readout is leaving and a ring write is in flight
    while (sink.taken_total < 1000 && this_edge() < pps_first_edge + case_samples) begin
      wait_smp(64);
    end
    note($sformatf("rst_smp_n in mid-traffic after %0d words", sink.taken_total));
    fork
      host.write_register(ADDR_GAIN, GAIN_OFF, rejected);
      begin
        #120ns;
        pulse_smp_reset(200ns);
      end
      begin
        wait (rst_smp_n == 1'b0);
        repeat (3) @(posedge clk_fab);
        sink.expect_none = 1'b1;
      end
    join
    wait_loaded("after rst_smp_n");
    settle_status();
    read_status(status);
    if (status !== 32'h0000_0002) begin
      fail($sformatf("STATUS %08h after rst_smp_n, expected lanes stopped and time-valid clear", status));
    end
    host.expect_register(ADDR_BINS_DROPPED, 0, "BINS_DROPPED after rst_smp_n");
    host.expect_register(ADDR_BLOCK_CYCLES, 0, "BLOCK_CYCLES after rst_smp_n");
    host.expect_register(ADDR_PPS_IGNORED, 0, "PPS_IGNORED after rst_smp_n");
    host.expect_register(ADDR_PPS_MISSED, 0, "PPS_MISSED after rst_smp_n");
    host.expect_register(ADDR_ADC_OVR, 0, "ADC_OVR after rst_smp_n");

    // writes in reset are rejected and change nothing
    host.read_register(ADDR_EXCISION, value);
    fork
      pulse_smp_reset(2us);
      begin
        #300ns;
        host.write_register(ADDR_EXCISION, 32'h0000_0033, rejected);
        if (!rejected) begin
          fail("a write during rst_smp_n was accepted");
        end
      end
    join
    wait_loaded("after a long rst_smp_n");
    host.expect_register(ADDR_EXCISION, value, "EXCISION after a rejected write");
    host.write_accepted(ADDR_EXCISION, value);

    // first samples after the release: edges 1 and 2 are ignored, edge 3 is taken
    adc_ovr = 1'b1;
    pulse_smp_reset(200ns);
    @(posedge clk_smp);
    @(posedge clk_smp);
    drive_ovr(1'b0);
    wait_loaded("after overrange in the ignored edges");
    settle_status();
    host.expect_register(ADDR_ADC_OVR, 0, "ADC_OVR after overrange in the first two edges");
    pulse_smp_reset(200ns);
    @(posedge clk_smp);
    @(posedge clk_smp);
    drive_ovr(1'b1);
    @(posedge clk_smp);
    drive_ovr(1'b0);
    wait_loaded("after overrange at the third edge");
    settle_status();
    host.expect_register(ADDR_ADC_OVR, 1, "ADC_OVR after overrange at the third edge");
    ovr_accepted = 1;

    sweep_reset_over_write("smp");

    // the armed slots never start without a new pulse
    settle_status();
    check_lanes_sweeping(8'h00, "after rst_smp_n, before a new PPS");
    pps_rise_edge = this_edge() + 10;
    pps_fall_edge = pps_rise_edge + 64;
    wait_until_edge(pps_rise_edge + COUNT_DELAY + latest_slot_start() + 200);
    settle_status();
    check_lanes_sweeping(armed_lanes(), "after a new PPS");
    host.expect_register(ADDR_WRITES_REJECTED, host.rejected_seen, "WRITES_REJECTED");
    host.expect_register(ADDR_ADC_OVR, ovr_accepted, "ADC_OVR");
  endtask

  // The comb sequence of CIC output m starts 11 edges after the edge that takes
  // sample 256m + 255 and lasts four edges. That latency is the RTL's, not the
  // specification's, so the reset falls after the sequence's second edge and
  // still lands inside it if the pipeline moves by one edge.
  localparam int COMB_OUTPUT = 40;
  localparam int COMB_LATENCY = 11;

  task automatic run_reset_cic();
    longint sweep_edge;
    longint comb_edge;

    power_up();
    atten_must_stay_zero = 1'b1;
    start_case("workload");

    // reset in the comb sequence of every lane
    sweep_edge = pps_first_edge + COUNT_DELAY + latest_slot_start();
    comb_edge = sweep_edge + 256 * COMB_OUTPUT + 255 + COMB_LATENCY;
    wait_until_edge(comb_edge + 1);
    #2.7ns;
    note($sformatf("rst_smp_n after edge %0d, comb steps from edge %0d", this_edge() - 1, comb_edge));
    pulse_smp_reset(200ns);
    wait_loaded("after rst_smp_n in the comb sequence");
    settle_status();
    check_lanes_sweeping(8'h00, "after rst_smp_n in the comb sequence");

    // the whole case again from a new first pulse
    pps_first_edge = this_edge() + 20;
    pps_rise_edge = pps_first_edge;
    pps_fall_edge = pps_first_edge + 64;
    wait_until_edge(pps_first_edge);
    note($sformatf("new first PPS sampled at edge %0d", pps_first_edge));
    wait_all_words(pps_first_edge + case_samples + 30000);
    check_case_status(0, 1'b1);
    report_block_cycles();
  endtask

  task automatic run_reset_fab();
    int          first_taken;
    int          undelivered;
    logic [31:0] dropped;

    power_up();
    sweep_reset_over_write("fab");
    host.write_accepted(ADDR_GAIN, GAIN_OFF);
    #1us;
    atten_must_stay_zero = 1'b1;
    start_case("workload");

    // first readout cut after 1000 words
    while (sink.taken_total < 1000 && this_edge() < pps_first_edge + case_samples) begin
      wait_smp(16);
    end
    #3.3ns;
    note($sformatf("rst_fab_n after %0d words", sink.taken_total));
    sink.allow_drops = 1'b1;
    pulse_fab_reset(64ns);
    first_taken = sink.taken_total;
    check_lanes_sweeping(armed_lanes(), "after rst_fab_n");

    // second readout cut at another phase
    while (sink.taken_total < first_taken + 1700 && this_edge() < pps_first_edge + case_samples + 20000) begin
      wait_smp(16);
    end
    #11.9ns;
    note($sformatf("rst_fab_n after %0d words", sink.taken_total));
    pulse_fab_reset(64ns);
    wait_until_edge(pps_first_edge + case_samples + 20000);

    settle_status();
    undelivered = 0;
    for (int lane = 0; lane < case_lanes; lane++) begin
      undelivered += case_words[lane] - sink.taken[lane];
    end
    host.read_register(ADDR_BINS_DROPPED, dropped);
    note($sformatf("%0d words not delivered, BINS_DROPPED %0d", undelivered, dropped));
    if (dropped > undelivered || dropped + 128 < undelivered) begin
      fail($sformatf("BINS_DROPPED %0d, but %0d words were not delivered and at most 128 were in flight",
                     dropped, undelivered));
    end
    for (int lane = 0; lane < case_lanes; lane++) begin
      if (sink.position[lane] != 0) begin
        fail($sformatf("lane %0d stopped inside a readout without rng_last", lane));
      end
    end
    host.expect_register(ADDR_WRITES_REJECTED, host.rejected_seen, "WRITES_REJECTED");
    report_block_cycles();
  endtask

  task automatic run_reset_ring();
    logic [7:0]  packet [7];
    logic [7:0]  bytes [$];
    logic [31:0] value;
    bit          rejected;
    int          released_edges;

    power_up();

    // a rejected write to count
    fork
      pulse_smp_reset(1us);
      begin
        #300ns;
        host.write_register(ADDR_GAIN, GAIN_OFF, rejected);
      end
    join
    wait_loaded("after rst_smp_n");
    settle_status();
    host.expect_register(ADDR_WRITES_REJECTED, 1, "WRITES_REJECTED after a write in reset");

    start_case("workload");
    wait_until_edge(pps_first_edge + COUNT_DELAY + latest_slot_start() + BLOCK_SAMPLES);

    // mid-traffic: the reset cuts a read packet
    host.wait_node_ready();
    packet_of(packet, ring_header(0, 0, 0, 0), ADDR_ID, 32'h0);
    bytes = {};
    foreach (packet[index]) begin
      bytes.push_back(packet[index]);
    end
    fork
      host.drive_run(bytes);
      begin
        #170ns;
        pulse_ring_reset(200ns);
      end
    join

    // the first byte at the second edge after the release is not taken
    packet_of(packet, ring_header(1, 0, 0, 0), ADDR_GAIN, GAIN_OFF);
    bytes = {};
    foreach (packet[index]) begin
      bytes.push_back(packet[index]);
    end
    wait (rst_ring_n == 1'b1);
    @(posedge clk_ring);
    host.drive_run(bytes);
    host.wait_edges(6);
    host.flush_runs();
    host.expect_register(ADDR_GAIN, GAIN_DEFAULT, "GAIN after a packet from the second edge");

    // the first byte at the third edge is taken
    pulse_ring_reset(200ns);
    @(posedge clk_ring);
    @(posedge clk_ring);
    packet_of(packet, ring_header(1, 0, 0, 0), ADDR_PPS_TOL, 32'd300);
    bytes = {};
    foreach (packet[index]) begin
      bytes.push_back(packet[index]);
    end
    host.drive_run(bytes);
    begin
      ring_run_t run;
      bit        found;
      logic [7:0] answer [7];
      host.collect_run(run, found);
      if (!found || run.length != 7) begin
        fail("packet from the third edge after rst_ring_n not answered");
      end else begin
        for (int index = 0; index < 7; index++) begin
          answer[index] = run.bytes[index];
        end
        host.check_write_answer(packet, answer, rejected);
        if (rejected) begin
          fail("packet from the third edge after rst_ring_n rejected");
        end
      end
    end
    host.expect_register(ADDR_PPS_TOL, 32'd300, "PPS_TOL written from the third edge");
    host.write_accepted(ADDR_PPS_TOL, PPS_TOL_DEFAULT);

    // the ring map is at its defaults while the lanes go on
    pulse_ring_reset(200ns);
    for (int address = ADDR_PPS_PERIOD; address <= ADDR_GAIN; address++) begin
      host.expect_register(16'(address), reset_value(16'(address)), "map after rst_ring_n");
    end
    for (int slot = 0; slot < LANES_EXPECTED; slot++) begin
      for (int register = 0; register < 4; register++) begin
        host.expect_register(slot_address(slot, register), 0, "slot after rst_ring_n");
      end
    end
    host.expect_register(ADDR_WRITES_REJECTED, 0, "WRITES_REJECTED after rst_ring_n");
    settle_status();
    check_lanes_sweeping(armed_lanes(), "after rst_ring_n");

    sweep_reset_over_write("ring");
    host.write_accepted(ADDR_GAIN, GAIN_OFF);
    #1us;
    check_lanes_sweeping(armed_lanes(), "after the ring reset sweep");

    // the first dwell's readouts show that processing went on unchanged
    for (int lane = 0; lane < case_lanes; lane++) begin
      sink.lane_words[lane] = READOUT_WORDS;
    end
    wait_all_words(pps_first_edge + COUNT_DELAY + latest_slot_start() + DWELL_SAMPLES + 20000);
    settle_status();
    host.expect_register(ADDR_BINS_DROPPED, 0, "BINS_DROPPED");
    host.expect_register(ADDR_ADC_OVR, ovr_accepted, "ADC_OVR");
    host.expect_register(ADDR_WRITES_REJECTED, host.rejected_seen, "WRITES_REJECTED");
  endtask

  // Sends pulses whose E_p is known exactly and checks acceptance through the counts.
  task automatic pps_pulse_at(longint edge_number, int width = 40);
    wait_until_edge(edge_number - 2);
    pps_rise_edge = edge_number;
    pps_fall_edge = edge_number + width;
    wait_until_edge(edge_number + width + 1);
  endtask

  task automatic expect_pps_counts(int ignored, int missed, bit valid, string what);
    logic [31:0] status;

    settle_status();
    host.expect_register(ADDR_PPS_IGNORED, ignored, what);
    host.expect_register(ADDR_PPS_MISSED, missed, what);
    read_status(status);
    if (status[STATUS_TIME_VALID] !== valid) begin
      fail($sformatf("%s: time-valid %b, expected %b", what, status[STATUS_TIME_VALID], valid));
    end
  endtask

  task automatic run_pps();
    localparam longint PERIOD = 4000;
    localparam longint TOLERANCE = 8;
    longint accepted;
    longint pulse;
    logic [31:0] status;
    bit rejected;
    bit answered;

    power_up();
    host.write_accepted(ADDR_PPS_PERIOD, 32'(PERIOD));
    host.write_accepted(ADDR_PPS_TOL, 32'(TOLERANCE));
    host.write_accepted(slot_address(0, SLOT_START), 32'd1500);
    host.write_accepted(slot_address(0, SLOT_CTRL), 32'h0000_0101);
    #1us;
    expect_pps_counts(0, 0, 1'b0, "before any pulse");
    check_lanes_sweeping(8'h00, "before any pulse");

    // first pulse, then pulses at the window's nominal point and edges
    accepted = this_edge() + 20;
    pps_pulse_at(accepted);
    expect_pps_counts(0, 0, 1'b1, "first pulse");
    wait_until_edge(accepted + COUNT_DELAY + 1500 + 150);
    settle_status();
    check_lanes_sweeping(8'h01, "slot 0 after its start count");

    pulse = accepted + PERIOD;
    pps_pulse_at(pulse);
    accepted = pulse;
    expect_pps_counts(0, 0, 1'b1, "pulse on time");
    pulse = accepted + PERIOD - TOLERANCE;
    pps_pulse_at(pulse);
    accepted = pulse;
    expect_pps_counts(0, 0, 1'b1, "pulse at the early edge of the window");
    pulse = accepted + PERIOD + TOLERANCE;
    pps_pulse_at(pulse);
    accepted = pulse;
    expect_pps_counts(0, 0, 1'b1, "pulse at the late edge of the window");

    // early pulse: ignored, the window stays with the last accepted pulse
    pps_pulse_at(accepted + PERIOD - TOLERANCE - 1, 4);
    pulse = accepted + PERIOD + 2;
    pps_pulse_at(pulse, 4);
    accepted = pulse;
    expect_pps_counts(1, 0, 1'b1, "pulse after an early one");

    // late pulse: time-valid clears first, then the pulse is taken
    wait_until_edge(accepted + PERIOD + TOLERANCE + 1 + 150);
    expect_pps_counts(1, 1, 1'b0, "pulse overdue");
    pulse = this_edge() + 300;
    pps_pulse_at(pulse);
    accepted = pulse;
    expect_pps_counts(1, 1, 1'b1, "late pulse");

    // missing pulses count once
    wait_until_edge(accepted + 3 * PERIOD);
    expect_pps_counts(1, 2, 1'b0, "pulses missing");

    // a pulse off the clk_smp grid
    @(posedge clk_smp);
    #3.7ns;
    pps_async = 1'b1;
    accepted = this_edge() + 1;
    #400ns;
    pps_async = 1'b0;
    expect_pps_counts(1, 2, 1'b1, "asynchronous pulse");
    wait_until_edge(accepted + PERIOD - 3);
    #1.9ns;
    pps_async = 1'b1;
    #400ns;
    pps_async = 1'b0;
    accepted = accepted + PERIOD;
    expect_pps_counts(1, 2, 1'b1, "asynchronous pulse in the window");

    // a clk_smp reset between the pulse and the start count means no start
    host.write_accepted(slot_address(1, SLOT_START), 32'd2500);
    host.write_accepted(slot_address(1, SLOT_CTRL), 32'h0000_0101);
    pulse = accepted + PERIOD;
    pps_pulse_at(pulse);
    accepted = pulse;
    // The reset catches a GAIN write whose request is still open. Its release
    // comes 25 ns before a clk_ring edge, so the ring side sees the end of the
    // reset one edge ahead of that write's acknowledge, and the reload that
    // follows must still carry PPS_PERIOD.
    wait_until_edge(accepted + 1000);
    write_with_reset("smp", 355ns, GAIN_OFF, rejected, answered, 220ns);
    if (!answered || rejected) begin
      fail($sformatf("GAIN write in flight at rst_smp_n %s", answered ? "rejected" : "not answered"));
    end
    wait_loaded("reset between pulse and start");
    for (int poll = 0; poll < 12; poll++) begin
      wait_smp(1000);
      read_status(status);
      if (status[15:8] != 8'h00 || status[STATUS_TIME_VALID]) begin
        fail($sformatf("STATUS %08h after rst_smp_n without a new pulse", status));
        break;
      end
    end
    expect_pps_counts(0, 0, 1'b0, "after rst_smp_n");

    pulse = this_edge() + 50;
    pps_pulse_at(pulse);
    wait_until_edge(pulse + COUNT_DELAY + 2500 + 150);
    expect_pps_counts(0, 0, 1'b1, "new pulse after rst_smp_n");
    check_lanes_sweeping(8'h03, "slots after a new pulse");

    // the reloaded PPS_PERIOD takes the next pulse
    accepted = pulse;
    pulse = accepted + PERIOD;
    if (this_edge() + 10 > pulse) begin
      fail($sformatf("pulse one period after rst_smp_n due at edge %0d, already at %0d", pulse, this_edge()));
    end
    pps_pulse_at(pulse);
    expect_pps_counts(0, 0, 1'b1, "pulse one period after rst_smp_n");
  endtask

  task automatic run_gain();
    localparam int HOLD = 4;
    localparam int DECAY = 3;
    bit     enabled;
    int     latency;
    int     steps;
    longint previous_edge;
    longint last_ovr_edge;

    power_up();

    // defaults: enabled, hold 16
    probe_gain(enabled, latency);
    if (!enabled) begin
      fail("default GAIN does not step the attenuator");
    end
    host.write_accepted(ADDR_GAIN, 32'h0001_0000 | (DECAY << 8) | HOLD);
    #1us;

    // single samples step within the specified latency
    for (int trial = 0; trial < 3; trial++) begin
      wait_smp(40 + trial);
      @(posedge clk_smp);
      drive_ovr_step(1'b1);
      @(posedge clk_smp);
      drive_ovr_step(1'b0);
      wait_smp(40);
      if (adc_atten != 5'd0) begin
        fail($sformatf("adc_atten %0d did not decay after a single overrange", adc_atten));
      end
    end

    // held overrange: one step in every hold cycles up to 31
    atten_changes.delete();
    @(posedge clk_smp);
    drive_ovr(1'b1);
    wait_smp(HOLD * 31 + 60);
    last_ovr_edge = this_edge();
    drive_ovr(1'b0);
    steps = 0;
    previous_edge = -1;
    foreach (atten_changes[index]) begin
      if (atten_changes[index].value != 5'(index + 1)) begin
        fail($sformatf("adc_atten went to %0d at step %0d", atten_changes[index].value, index + 1));
        break;
      end
      if (previous_edge >= 0 && (atten_changes[index].edge_number - previous_edge < HOLD
                                 || atten_changes[index].edge_number - previous_edge > HOLD + 1)) begin
        fail($sformatf("steps %0d edges apart with hold %0d", atten_changes[index].edge_number - previous_edge, HOLD));
      end
      previous_edge = atten_changes[index].edge_number;
      steps++;
    end
    if (steps != 31 || adc_atten != 5'd31) begin
      fail($sformatf("held overrange gave %0d steps, adc_atten %0d", steps, adc_atten));
    end

    // decay: one step down in every 2**decay cycles
    atten_changes.delete();
    wait_smp(31 * (1 << DECAY) + 80);
    previous_edge = last_ovr_edge;
    foreach (atten_changes[index]) begin
      longint gap;
      gap = atten_changes[index].edge_number - previous_edge;
      if (atten_changes[index].value != 5'(30 - index)) begin
        fail($sformatf("decay went to %0d at step %0d", atten_changes[index].value, index + 1));
        break;
      end
      if (index > 0 && (gap < (1 << DECAY) || gap > (1 << DECAY) + 1)) begin
        fail($sformatf("decay steps %0d edges apart with decay %0d", gap, DECAY));
      end
      if (index == 0 && (gap < (1 << DECAY) || gap > (1 << DECAY) + 4)) begin
        fail($sformatf("first decay step %0d edges after the last overrange", gap));
      end
      previous_edge = atten_changes[index].edge_number;
    end
    if (atten_changes.size() != 31 || adc_atten != 5'd0) begin
      fail($sformatf("decay gave %0d steps, adc_atten %0d", atten_changes.size(), adc_atten));
    end

    // hold of 1 steps in every cycle
    host.write_accepted(ADDR_GAIN, 32'h0001_0000 | (DECAY << 8) | 1);
    #1us;
    atten_changes.delete();
    @(posedge clk_smp);
    drive_ovr(1'b1);
    wait_smp(8);
    drive_ovr(1'b0);
    wait_smp(4);
    if (atten_changes.size() < 7 || atten_changes[6].edge_number - atten_changes[0].edge_number > 7) begin
      fail($sformatf("hold 1 gave %0d steps in 8 cycles", atten_changes.size()));
    end
    wait_smp(600);

    // disabled loop holds the attenuator at 0
    host.write_accepted(ADDR_GAIN, GAIN_OFF);
    #1us;
    atten_changes.delete();
    @(posedge clk_smp);
    drive_ovr(1'b1);
    wait_smp(50);
    drive_ovr(1'b0);
    wait_smp(10);
    if (atten_changes.size() != 0) begin
      fail("adc_atten changed with GAIN.enable at 0");
    end
    settle_status();
    host.expect_register(ADDR_ADC_OVR, ovr_accepted, "ADC_OVR");

    // rst_smp_n clears the attenuator at once
    host.write_accepted(ADDR_GAIN, 32'h0001_0000 | (DECAY << 8) | HOLD);
    #1us;
    @(posedge clk_smp);
    drive_ovr(1'b1);
    wait_smp(HOLD * 8);
    #2.2ns;
    pulse_smp_reset(200ns);
    adc_ovr = 1'b0;
    wait_loaded("after rst_smp_n");
    settle_status();
    host.expect_register(ADDR_ADC_OVR, 0, "ADC_OVR after rst_smp_n");

    // the reloaded GAIN still steps
    probe_gain(enabled, latency);
    if (!enabled) begin
      fail("reloaded GAIN does not step the attenuator");
    end
    settle_status();
    host.expect_register(ADDR_ADC_OVR, ovr_accepted, "ADC_OVR");
  endtask

  // Raw runs for the ring's own rules.
  task automatic ring_run(input logic [7:0] bytes [$], output ring_run_t run, output bit found);
    host.wait_node_ready();
    host.drive_run(bytes);
    host.collect_run(run, found);
  endtask

  task automatic run_regmap();
    logic [31:0] value;
    logic [31:0] mask;
    logic [15:0] address;
    logic [7:0]  packet [7];
    logic [7:0]  bytes [$];
    ring_run_t   run;
    bit          found;
    bit          rejected;
    logic [15:0] read_only [$];
    logic [15:0] unmapped [$];
    logic [31:0] patterns [4];

    power_up();
    settle_status();

    // defaults
    host.expect_register(ADDR_ID, ID_VALUE, "ID");
    host.expect_register(ADDR_CONFIG, LANES_EXPECTED, "CONFIG");
    host.expect_register(ADDR_STATUS, 32'h0000_0002, "STATUS after reset");
    for (int register = ADDR_PPS_PERIOD; register <= ADDR_GAIN; register++) begin
      host.expect_register(16'(register), reset_value(16'(register)), "default");
    end
    for (int register = ADDR_PPS_IGNORED; register <= ADDR_BLOCK_CYCLES; register++) begin
      host.expect_register(16'(register), 0, "status default");
    end
    for (int slot = 0; slot < LANES_EXPECTED; slot++) begin
      for (int register = 0; register < 4; register++) begin
        host.expect_register(slot_address(slot, register), 0, "slot default");
      end
    end
    host.expect_register(16'h0000, 0, "COEF read");
    host.expect_register(16'h00FF, 0, "COEF read");

    // read and write with unused bits
    patterns = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0000_0000};
    for (int slot = 0; slot <= LANES_EXPECTED; slot++) begin
      for (int register = 0; register < 4; register++) begin
        address = (slot == LANES_EXPECTED) ? ADDR_PPS_PERIOD + 16'(register) : slot_address(slot, register);
        mask = writable_mask(address);
        foreach (patterns[index]) begin
          host.write_accepted(address, patterns[index]);
          host.expect_register(address, patterns[index] & mask, "read back");
        end
      end
    end
    host.write_accepted(ADDR_GAIN, 32'hFFFF_FFFF);
    host.expect_register(ADDR_GAIN, writable_mask(ADDR_GAIN), "GAIN read back");
    host.write_accepted(ADDR_GAIN, GAIN_DEFAULT);
    host.write_accepted(ADDR_PPS_PERIOD, PPS_PERIOD_DEFAULT);
    host.write_accepted(ADDR_PPS_TOL, PPS_TOL_DEFAULT);
    host.write_accepted(ADDR_EXCISION, EXCISION_DEFAULT);

    // read-only and unmapped words are served and keep their values
    read_only = '{ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_PPS_IGNORED, ADDR_PPS_MISSED, ADDR_BINS_DROPPED,
                  ADDR_ADC_OVR, ADDR_WRITES_REJECTED, ADDR_BLOCK_CYCLES};
    foreach (read_only[index]) begin
      host.read_register(read_only[index], value);
      host.write_accepted(read_only[index], ~value);
      host.expect_register(read_only[index], value, "read-only after a write");
    end
    unmapped = '{16'h0106, 16'h017F, 16'h0187, 16'h01FF, 16'h0204, 16'h020F, 16'h0254,
                 slot_address(LANES_EXPECTED, 0), slot_address(LANES_EXPECTED, 3), slot_address(7, 1),
                 16'h0280, 16'h0300, 16'h1000, 16'hFFFF};
    foreach (unmapped[index]) begin
      host.write_accepted(unmapped[index], 32'h1234_5678);
      host.expect_register(unmapped[index], 0, "unmapped");
    end
    host.write_accepted(16'h0010, 32'h0001_2345);
    host.expect_register(16'h0010, 0, "COEF after a write");

    // packets for other nodes are forwarded with one hop less
    for (int hops = 1; hops < 32; hops += 10) begin
      packet_of(packet, ring_header(1, 0, 0, hops), ADDR_GAIN, GAIN_OFF);
      bytes = {};
      foreach (packet[index]) begin
        bytes.push_back(packet[index]);
      end
      ring_run(bytes, run, found);
      if (!found || run.length != 7 || run.bytes[0] != ring_header(1, 0, 0, hops - 1)) begin
        fail($sformatf("write for hop %0d left as %02h (%0d bytes)", hops, run.bytes[0], run.length));
      end
      for (int index = 1; index < 7; index++) begin
        if (found && run.bytes[index] != packet[index]) begin
          fail($sformatf("forwarded byte %0d changed", index));
        end
      end
    end
    packet_of(packet, ring_header(0, 0, 0, 3), ADDR_ID, 32'h0BAD_F00D);
    bytes = {};
    foreach (packet[index]) begin
      bytes.push_back(packet[index]);
    end
    ring_run(bytes, run, found);
    if (!found || run.length != 7 || run.bytes[0] != ring_header(0, 0, 0, 2)
        || {run.bytes[3], run.bytes[4], run.bytes[5], run.bytes[6]} != 32'h0BAD_F00D) begin
      fail("read for another node not forwarded unchanged");
    end
    host.expect_register(ADDR_GAIN, GAIN_DEFAULT, "GAIN after writes for other nodes");

    // served packets pass unchanged
    for (int variant = 0; variant < 3; variant++) begin
      logic [7:0] first;
      first = (variant == 0) ? ring_header(1, 1, 0, 0) : (variant == 1) ? ring_header(1, 1, 1, 0)
                                                                         : ring_header(0, 1, 0, 5);
      packet_of(packet, first, ADDR_GAIN, GAIN_OFF);
      bytes = {};
      foreach (packet[index]) begin
        bytes.push_back(packet[index]);
      end
      ring_run(bytes, run, found);
      if (!found || run.length != 7) begin
        fail("served packet not forwarded");
      end else begin
        for (int index = 0; index < 7; index++) begin
          if (run.bytes[index] != packet[index]) begin
            fail($sformatf("served packet byte %0d changed from %02h to %02h", index, packet[index], run.bytes[index]));
          end
        end
      end
    end
    host.expect_register(ADDR_GAIN, GAIN_DEFAULT, "GAIN after served packets");

    // short runs perform nothing
    packet_of(packet, ring_header(1, 0, 0, 0), ADDR_GAIN, GAIN_OFF);
    for (int length = 1; length < 7; length++) begin
      bytes = {};
      for (int index = 0; index < length; index++) begin
        bytes.push_back(packet[index]);
      end
      ring_run(bytes, run, found);
      if (!found || run.length != length) begin
        fail($sformatf("run of %0d bytes left as %0d bytes", length, found ? run.length : 0));
      end
    end
    host.expect_register(ADDR_GAIN, GAIN_DEFAULT, "GAIN after short runs");

    // bytes after the seventh of a run start no packet
    bytes = {};
    packet_of(packet, ring_header(1, 0, 0, 0), ADDR_EXCISION, 32'h0000_0166);
    foreach (packet[index]) begin
      bytes.push_back(packet[index]);
    end
    packet_of(packet, ring_header(1, 0, 0, 0), ADDR_GAIN, GAIN_OFF);
    foreach (packet[index]) begin
      bytes.push_back(packet[index]);
    end
    ring_run(bytes, run, found);
    if (!found || run.length != 14) begin
      fail("run of 14 bytes not forwarded whole");
    end else begin
      if (run.bytes[0] != ring_header(1, 1, 0, 0)) begin
        fail($sformatf("first packet of a long run answered with %02h", run.bytes[0]));
      end
      for (int index = 7; index < 14; index++) begin
        if (run.bytes[index] != bytes[index]) begin
          fail($sformatf("byte %0d of a long run changed", index));
        end
      end
    end
    host.expect_register(ADDR_EXCISION, 32'h0000_0166, "EXCISION from the first packet of a long run");
    host.expect_register(ADDR_GAIN, GAIN_DEFAULT, "GAIN after bytes past the seventh");

    // rejected bit and its count
    fork
      pulse_smp_reset(3us);
      begin
        #300ns;
        for (int count = 0; count < 3; count++) begin
          host.write_register(ADDR_PPS_TOL, 32'd77, rejected);
          if (!rejected) begin
            fail("write during rst_smp_n not rejected");
          end
        end
      end
    join
    wait_loaded("after rst_smp_n");
    host.expect_register(ADDR_PPS_TOL, PPS_TOL_DEFAULT, "PPS_TOL after rejected writes");
    host.expect_register(ADDR_WRITES_REJECTED, host.rejected_seen, "WRITES_REJECTED");
    if (host.rejected_seen != 3) begin
      fail($sformatf("%0d rejected answers, 3 expected", host.rejected_seen));
    end
    host.write_accepted(ADDR_PPS_TOL, 32'd99);
    host.expect_register(ADDR_PPS_TOL, 32'd99, "PPS_TOL after STATUS bit 1");

    // test mode passes the reset pins straight through
    test_mode = 1'b1;
    #200ns;
    host.expect_register(ADDR_ID, ID_VALUE, "ID in test mode");
    host.write_accepted(ADDR_PPS_TOL, 32'd55);
    host.expect_register(ADDR_PPS_TOL, 32'd55, "PPS_TOL in test mode");
    test_mode = 1'b0;
    #200ns;
    host.expect_register(ADDR_PPS_TOL, 32'd55, "PPS_TOL after test mode");
  endtask

  task automatic random_inputs(realtime duration);
    realtime start;

    start = $realtime;
    adc_random = 1'b1;
    sink.ready_mode = READY_RANDOM;
    fork
      while ($realtime - start < duration) begin
        @(posedge clk_smp);
        #1ns;
        adc_ovr = 1'($urandom_range(0, 7) == 0);
        if ($urandom_range(0, 200) == 0) begin
          pps_sync = ~pps_sync;
        end
      end
      while ($realtime - start < duration) begin
        logic [7:0] bytes [$];
        int         length;
        length = $urandom_range(1, 9);
        bytes = {};
        for (int index = 0; index < length; index++) begin
          bytes.push_back(8'($urandom));
        end
        @(posedge clk_ring);
        host.drive_run(bytes);
        host.wait_edges($urandom_range(0, 3));
      end
    join
  endtask

  task automatic quiet_inputs();
    adc_random = 1'b0;
    adc_ovr = 1'b0;
    pps_sync = 1'b0;
    sink.ready_mode = READY_ALWAYS;
  endtask

  task automatic run_resets_all();
    logic [31:0] status;
    bit          enabled;
    int          latency;
    int          seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 7;
    end
    void'($urandom(seed));

    // The rounds start from a state that a reset has reached, because the
    // design's own assertions hold only there.
    power_up();

    for (int round = 0; round < 3; round++) begin
      realtime start;

      // random traffic from whatever state the block is in
      set_checking(1'b0);
      rst_smp_n = 1'b1;
      rst_fab_n = 1'b1;
      rst_ring_n = 1'b1;
      random_inputs(2us + $urandom_range(0, 3000) * 1ns);

      // all resets at once, each at its minimum length
      #($urandom_range(0, 50000) * 1ps);
      rst_smp_n = 1'b0;
      rst_fab_n = 1'b0;
      rst_ring_n = 1'b0;
      quiet_inputs();
      #1ps;
      set_checking(1'b1);
      start = $realtime;
      #64ns;
      rst_fab_n = 1'b1;
      #136ns;
      rst_smp_n = 1'b1;
      rst_ring_n = 1'b1;
      sink.expect_none = 1'b1;
      host.rejected_seen = 0;
      host.flush_runs();
      ovr_accepted = 0;
      note($sformatf("round %0d: resets together at %t", round, start));

      // short operation from the reset state
      wait_loaded("after all resets");
      settle_status();
      host.expect_register(ADDR_STATUS, 32'h0000_0002, "STATUS after all resets");
      for (int register = ADDR_PPS_PERIOD; register <= ADDR_GAIN; register++) begin
        host.expect_register(16'(register), reset_value(16'(register)), "map after all resets");
      end
      for (int register = ADDR_PPS_IGNORED; register <= ADDR_BLOCK_CYCLES; register++) begin
        host.expect_register(16'(register), 0, "status after all resets");
      end
      for (int slot = 0; slot < LANES_EXPECTED; slot++) begin
        host.expect_register(slot_address(slot, SLOT_CTRL), 0, "slot after all resets");
      end
      host.expect_register(ADDR_ID, ID_VALUE, "ID after all resets");
      host.write_accepted(ADDR_PPS_PERIOD, 32'd3000);
      host.write_accepted(ADDR_GAIN, GAIN_FAST);
      host.write_accepted(slot_address(round, SLOT_START), 32'd200);
      host.write_accepted(slot_address(round, SLOT_FREQ), 32'h1234_5678);
      host.write_accepted(slot_address(round, SLOT_CTRL), 32'h0000_0101);
      #1us;
      probe_gain(enabled, latency);
      if (!enabled) begin
        fail("gain loop idle after all resets");
      end
      pps_rise_edge = this_edge() + 10;
      pps_fall_edge = pps_rise_edge + 40;
      wait_until_edge(pps_rise_edge + COUNT_DELAY + 200 + 100);
      settle_status();
      read_status(status);
      if (status[STATUS_TIME_VALID] !== 1'b1 || status[8 + round] !== 1'b1) begin
        fail($sformatf("STATUS %08h after a pulse and a start of slot %0d", status, round));
      end
      host.expect_register(ADDR_ADC_OVR, ovr_accepted, "ADC_OVR");
      host.expect_register(ADDR_WRITES_REJECTED, 0, "WRITES_REJECTED");
      sink.expect_none = 1'b0;
    end
  endtask

  // RUN CONTROL
  string test_name;

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 14);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    note({"run ", test_name});
    case (test_name)
      "workload": run_workload();
      "rate_min": run_rate_min();
      "holdoff": run_holdoff();
      "resweep": run_resweep();
      "reset_smp": run_reset_smp();
      "reset_cic": run_reset_cic();
      "reset_fab": run_reset_fab();
      "reset_ring": run_reset_ring();
      "resets_all": run_resets_all();
      "pps": run_pps();
      "gain": run_gain();
      "regmap": run_regmap();
      default: fail({"no run named ", test_name});
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    string name;
    realtime limit;

    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    case (name)
      "workload", "holdoff", "resweep", "reset_fab", "reset_smp", "reset_cic": limit = 3.6ms;
      "rate_min": limit = 4.2ms;
      "reset_ring": limit = 2.2ms;
      default: limit = 2ms;
    endcase
    #(limit);
    fail($sformatf("watchdog: run %s still going after %t", name, limit));
    finish_run();
  end

endmodule
