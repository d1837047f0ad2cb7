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

  // ADC FRONT END
  // FE_SCHEDULE drives the samples and overrange bits listed for their sampling
  // edges, and fe_idle_data with adc_ovr low at every other edge. FE_CARRIER is
  // a steady sine behind the attenuator: its amplitude falls by 1 dB per count
  // of the adc_atten that the block drives, and it clips at full scale with
  // adc_ovr high. The front end takes adc_atten at the edge after the one that
  // drives it, so the sample taken at the edge after that is the first that the
  // change reaches (E2 + 2 in the specification's terms).
  typedef enum int {FE_OFF, FE_SCHEDULE, FE_CARRIER} front_end_t;

  localparam int  CARRIER_PERIOD = 16;          // samples per period of the sine
  localparam real CARRIER_PHASE = 0.3;          // radians at sampling edge 0
  localparam real CARRIER_PEAK = 13789.0;       // at attenuation 0; 8700 at 4 and 7754 at 5
  localparam int  CARRIER_CLIP_STEP = 4;        // the highest attenuation that still clips

  front_end_t  fe_mode = FE_OFF;
  logic        expect_step = 1'b0;              // adc_ovr sampled with this high must step adc_atten
  bit          fe_driving = 1'b0;
  logic [13:0] fe_idle_data = '0;
  logic [13:0] fe_data_at [longint];
  bit          fe_ovr_at [longint];
  bit          fe_step_at [longint];              // adc_ovr here must step adc_atten (assertion)
  real         carrier_peak [32];

  initial begin
    carrier_peak[0] = CARRIER_PEAK;
    for (int step = 1; step < 32; step++) begin
      carrier_peak[step] = carrier_peak[step - 1] * 0.8912509381337456;   // 10 ** (-1 / 20)
    end
  end

  task automatic front_end_sample(input longint edge_number, output logic [13:0] data, output logic ovr);
    if (fe_mode == FE_CARRIER) begin
      int  step;
      real value;
      int  sample;
      step = $isunknown(adc_atten) ? 0 : int'(adc_atten);
      value = carrier_peak[step] * $sin(2.0 * 3.141592653589793 * real'(edge_number % CARRIER_PERIOD)
                                         / real'(CARRIER_PERIOD) + CARRIER_PHASE);
      sample = $rtoi(value);
      ovr = 1'b0;
      if (sample > 8191) begin
        sample = 8191;
        ovr = 1'b1;
      end else if (sample < -8192) begin
        sample = -8192;
        ovr = 1'b1;
      end
      data = 14'(sample);
    end else begin
      data = fe_data_at.exists(edge_number) ? fe_data_at[edge_number] : fe_idle_data;
      ovr = fe_ovr_at.exists(edge_number) ? fe_ovr_at[edge_number] : 1'b0;
    end
  endtask

  function automatic void fe_put(longint edge_number, int data, bit ovr, bit step = 1'b0);
    fe_data_at[edge_number] = 14'(data);
    fe_ovr_at[edge_number] = ovr;
    if (step) begin
      fe_step_at[edge_number] = 1'b1;
    end
  endfunction

  function automatic void fe_clear();
    fe_data_at.delete();
    fe_ovr_at.delete();
    fe_step_at.delete();
    fe_idle_data = '0;
  endfunction

  // ADC AND PPS DRIVERS
  longint      pps_rise_edge = -1;
  longint      pps_fall_edge = -1;
  bit          adc_random = 1'b0;

  always @(posedge clk_smp) begin
    longint next_edge;

    next_edge = smp_edge + 2;
    if (fe_mode != FE_OFF) begin
      logic [13:0] fe_data;
      logic        fe_ovr;
      front_end_sample(next_edge, fe_data, fe_ovr);
      adc_data <= fe_data;
      adc_ovr <= fe_ovr;
      expect_step <= fe_mode == FE_SCHEDULE && fe_step_at.exists(next_edge);
      fe_driving = 1'b1;
    end else begin
      if (fe_driving) begin
        adc_ovr <= 1'b0;
        expect_step <= 1'b0;
        fe_driving = 1'b0;
      end
      if (pps_first_edge >= 0 && next_edge >= pps_first_edge && next_edge - pps_first_edge < case_samples) begin
        adc_data <= adc_samples[next_edge - pps_first_edge];
      end else if (adc_random) begin
        adc_data <= 14'($urandom);
      end else begin
        adc_data <= '0;
      end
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

  typedef struct {
    longint edge_number;
    logic   blank;
  } settle_probe_t;

  atten_change_t atten_changes [$];
  longint        blank_cycles = 0;          // cycles with adc_blank high
  longint        blank_edges [$];           // edges that sample adc_blank high
  settle_probe_t settle_probes [$];         // adc_blank in the cycle after each change of adc_atten
  bit            settle_expect = 1'b0;      // working GAIN.settle
  bit            settle_known = 1'b1;       // 0 while a write or the reload may change it
  bit            atten_moved = 1'b0;        // adc_atten changed at the last edge

  // GAIN LOOP MODEL
  // A mirror of GainLoop in model/buea_model.py, run at every clk_smp edge on
  // the pins. gm_gain is the working GAIN as the bench knows it. The model is
  // compared with adc_atten and adc_blank while gm_check is set; a run sets
  // gm_sync to restart it from an idle loop (attenuation 0 and at least GAIN.hold
  // quiet samples), where the phase of the decay count does not matter.
  // rst_smp_n stops the comparison, since the working copy is reloaded.
  logic [31:0] gm_gain = GAIN_DEFAULT;
  bit          gm_check = 1'b0;
  bit          gm_sync = 1'b0;
  logic [13:0] gm_data_port = '0;
  logic        gm_ovr_port = 1'b0;
  logic [4:0]  gm_state = '0;
  logic        gm_changed = 1'b0;
  logic        gm_blank_settle = 1'b0;
  int          gm_hold_count = 0;
  longint      gm_quiet_count = 0;
  logic [4:0]  gm_atten = '0;
  logic        gm_blank = 1'b0;

  function automatic void gm_reset();
    gm_data_port = '0;
    gm_ovr_port = 1'b0;
    gm_state = '0;
    gm_changed = 1'b0;
    gm_blank_settle = 1'b0;
    gm_hold_count = 0;
    gm_quiet_count = 0;
    gm_atten = '0;
    gm_blank = 1'b0;
  endfunction

  // One edge: the pins sampled at it and the working GAIN of the cycle before.
  function automatic void gm_edge(logic [13:0] data, logic ovr);
    bit         enable;
    int         hold;
    longint     limit;
    bit         full;
    bit         step_up;
    bit         step_down;
    logic [4:0] next_state;

    enable = gm_gain[16];
    hold = int'(gm_gain[7:0]);
    limit = (longint'(1) << gm_gain[12:8]) - 1;
    full = near_full(gm_data_port, int'(gm_gain[21:20]));
    step_up = gm_ovr_port && gm_state != 5'd31 && gm_hold_count == 0;
    step_down = !gm_ovr_port && !full && gm_quiet_count >= limit && gm_state != 5'd0;
    if (!enable) begin
      next_state = '0;
    end else if (step_up) begin
      next_state = gm_state + 5'd1;
    end else if (step_down) begin
      next_state = gm_state - 5'd1;
    end else begin
      next_state = gm_state;
    end
    gm_atten = gm_state;
    gm_blank = gm_changed || (gm_gain[24] && gm_blank_settle);
    gm_blank_settle = gm_changed;
    gm_changed = next_state != gm_state;
    gm_state = next_state;
    if (!enable) begin
      gm_hold_count = 0;
    end else if (step_up && hold != 0) begin
      gm_hold_count = hold - 1;
    end else if (gm_hold_count != 0) begin
      gm_hold_count--;
    end
    if (!enable || gm_ovr_port || full || gm_quiet_count >= limit) begin
      gm_quiet_count = 0;
    end else begin
      gm_quiet_count++;
    end
    gm_data_port = data;
    gm_ovr_port = ovr === 1'b1;
  endfunction
  logic [4:0]    atten_previous = '0;
  int            ovr_accepted = 0;          // samples with adc_ovr high that the block takes
  bit            atten_must_stay_zero = 1'b0;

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

    // gain loop model: pins after the last edge against the model, then this edge
    if (!rst_smp_n) begin
      gm_check = 1'b0;
    end
    if (gm_sync) begin
      gm_reset();
      gm_sync = 1'b0;
      gm_check = 1'b1;
    end else if (gm_check && monitors_on && (adc_atten !== gm_atten || adc_blank !== gm_blank)) begin
      fail($sformatf("edge %0d: adc_atten %0d adc_blank %b, the gain model (GAIN %08h) gives %0d %b",
                     smp_edge + 1, adc_atten, adc_blank, gm_gain, gm_atten, gm_blank));
    end
    if (ready_now <= 2) begin
      gm_reset();
    end else begin
      gm_edge(adc_data, adc_ovr);
    end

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
        if (adc_atten != atten_previous || !atten_moved) begin
          if (adc_blank !== (adc_atten != atten_previous)) begin
            fail($sformatf("adc_blank %b while adc_atten goes %0d to %0d", adc_blank, atten_previous, adc_atten));
          end
        end else begin
          settle_probes.push_back('{smp_edge + 1, adc_blank});
          if (settle_known && adc_blank !== settle_expect) begin
            fail($sformatf("adc_blank %b in the cycle after a change of adc_atten, GAIN.settle %b", adc_blank,
                           settle_expect));
          end
        end
        if (atten_must_stay_zero && adc_atten != 5'd0) begin
          fail($sformatf("adc_atten %0d without overrange", adc_atten));
        end
      end
      if (adc_atten != atten_previous) begin
        atten_changes.push_back('{smp_edge + 1, adc_atten});
      end
      if (adc_blank === 1'b1) begin
        blank_cycles++;
        blank_edges.push_back(smp_edge + 1);
      end
      if (ready_now >= 3 && adc_ovr === 1'b1) begin
        ovr_accepted++;
      end
    end
    atten_moved = ready_now > 3 && adc_atten != atten_previous;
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

  // The block that ends at start_edge + BLOCK_SAMPLES has left the back end
  // well within 4096 edges, even behind a block of every other lane.
  task automatic report_first_block(longint start_edge);
    wait_until_edge(start_edge + BLOCK_SAMPLES + 4096);
    settle_status();
    report_block_cycles();
  endtask

  // For runs that sweep no lane of their own: slot 0 sweeps one dwell from a
  // new pulse, and its first block is timed.
  task automatic time_first_block();
    logic [31:0] status;

    host.write_accepted(slot_address(0, SLOT_START), 32'd200);
    host.write_accepted(slot_address(0, SLOT_FREQ), 32'h1234_5678);
    host.write_accepted(slot_address(0, SLOT_CTRL), 32'h0000_0101);
    pps_rise_edge = this_edge() + 10;
    pps_fall_edge = pps_rise_edge + 40;
    wait_until_edge(pps_rise_edge + COUNT_DELAY + 200 + 100);
    settle_status();
    read_status(status);
    if (!status[8]) begin
      fail($sformatf("STATUS %08h, slot 0 did not start to time a block", status));
    end
    report_first_block(pps_rise_edge + COUNT_DELAY + 200);
  endtask

  // clk_smp cycles from the first to the last word of one dwell's readouts, the
  // longest over the dwells of the case
  task automatic report_drain();
    longint worst;

    worst = 0;
    for (int dwell = 0; dwell < MAX_READOUTS && sink.dwell_first[dwell] >= 0.0; dwell++) begin
      longint cycles;
      int     words;
      cycles = longint'((sink.dwell_last[dwell] - sink.dwell_first[dwell]) / (smp_period_ns * 1ns));
      words = 0;
      for (int lane = 0; lane < case_lanes; lane++) begin
        words += sink.readout_taken[lane][dwell];
      end
      note($sformatf("dwell %0d: %0d words in %0d clk_smp cycles", dwell, words, cycles));
      if (cycles > worst) begin
        worst = cycles;
      end
    end
    $display("FIGURE drain_cycles %0d", worst);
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
    if (mask != 8'((1 << LANES_EXPECTED) - 1)) begin
      fail($sformatf("the workload case arms lanes %02h, not every lane", mask));
    end
    for (int lane = 1; lane < case_lanes; lane++) begin
      if (case_slot[lane][SLOT_START] != case_slot[0][SLOT_START]
          || case_slot[lane][SLOT_CTRL] != case_slot[0][SLOT_CTRL]) begin
        fail($sformatf("slot %0d of the workload case starts or ends apart from slot 0", lane));
      end
    end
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
    report_drain();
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
    longint sweep_edge;
    longint edge_number;
    int     sweep_dwells;
    int     first_drop;
    int     second_drop;
    bit     turns_done;

    power_up();
    atten_must_stay_zero = 1'b1;
    sink.ready_mode = READY_HELD_LOW;
    sink.allow_drops = 1'b1;
    start_case("holdoff");
    sweep_dwells = 256;
    for (int lane = 0; lane < case_lanes; lane++) begin
      if (case_slot[lane][SLOT_CTRL][15:8] < sweep_dwells) begin
        sweep_dwells = case_slot[lane][SLOT_CTRL][15:8];
      end
    end
    if (sweep_dwells < 3) begin
      fail("the holdoff case needs three dwells, so that two readouts can be overwritten");
      finish_run();
    end
    sweep_edge = pps_first_edge + COUNT_DELAY + latest_slot_start();

    // first readout: no word taken until the second dwell has finished block 3
    edge_number = sweep_edge + DWELL_SAMPLES + 4 * BLOCK_SAMPLES;
    wait_until_edge(edge_number);
    sink.ready_mode = READY_ALWAYS;
    note($sformatf("rng_ready released at edge %0d", edge_number));

    // second readout: every lane's first turn, then no word until the third dwell has written frame 14
    turns_done = 1'b0;
    while (!turns_done && this_edge() < sweep_edge + 2 * DWELL_SAMPLES + BLOCK_SAMPLES) begin
      @(posedge clk_fab);
      turns_done = 1'b1;
      for (int lane = 0; lane < case_lanes; lane++) begin
        if (sink.readout_taken[lane][1] < TURN_WORDS - 1) begin
          turns_done = 1'b0;
        end
      end
    end
    sink.ready_mode = READY_HELD_LOW;
    if (!turns_done) begin
      fail("the second readouts did not give every lane a turn within a block period");
    end
    note($sformatf("rng_ready low at edge %0d", this_edge()));
    edge_number = sweep_edge + 3 * DWELL_SAMPLES - BLOCK_SAMPLES / 4;
    wait_until_edge(edge_number);
    sink.ready_mode = READY_ALWAYS;
    note($sformatf("rng_ready released at edge %0d", edge_number));
    wait_all_words(pps_first_edge + case_samples + 30000);

    // Lane 0 is served first and its turn fills the FIFO, so no other lane
    // issues a column of its first readout. In the second, every lane's
    // prefix ends on the held last word of a turn or later.
    first_drop = 0;
    second_drop = 0;
    for (int lane = 0; lane < case_lanes; lane++) begin
      int first;
      int second;
      first = sink.readout_taken[lane][0];
      second = sink.readout_taken[lane][1];
      if (first != ((lane == 0) ? FIFO_WORDS : 0)) begin
        fail($sformatf("lane %0d delivered %0d words of its first readout, expected %0d", lane, first,
                       (lane == 0) ? FIFO_WORDS : 0));
      end
      if (second < TURN_WORDS || second >= READOUT_WORDS || second % COLUMN_WORDS != 0) begin
        fail($sformatf("lane %0d delivered %0d words of its second readout, expected whole columns from a turn",
                       lane, second));
      end
      if (sink.readout_taken[lane][2] != READOUT_WORDS) begin
        fail($sformatf("lane %0d delivered %0d words of its third readout", lane, sink.readout_taken[lane][2]));
      end
      first_drop += READOUT_WORDS - first;
      second_drop += READOUT_WORDS - second;
    end
    note($sformatf("words dropped: %0d of the first readouts, %0d of the second", first_drop, second_drop));
    if (sink.dropped != first_drop + second_drop) begin
      fail($sformatf("the sink counted %0d words dropped, the readouts %0d", sink.dropped,
                     first_drop + second_drop));
    end
    $display("FIGURE holdoff_dropped %0d", first_drop + second_drop);
    check_case_status(first_drop + second_drop, 1'b1);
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
  // drives the packet's first byte. The packet's last byte is taken 350 ns later,
  // and the handshake is idle again 300 ns after that. The step is shorter than
  // a clk_smp period, so the assertion falls in every cycle of both clocks.
  localparam int SWEEP_STEPS = 85;
  localparam realtime SWEEP_STEP = 9.3ns;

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
    report_first_block(pps_rise_edge + COUNT_DELAY + latest_slot_start());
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
    if (dropped > undelivered || dropped + 2 * (FIFO_WORDS + 1) < undelivered) begin
      fail($sformatf("BINS_DROPPED %0d, but %0d words were not delivered and each reset may lose %0d uncounted",
                     dropped, undelivered, FIFO_WORDS + 1));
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
    report_block_cycles();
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
    report_first_block(accepted + COUNT_DELAY + 2500);

    pps_shortened_window();
  endtask

  // A write that lowers PPS_PERIOD + PPS_TOL below the count already reached
  // ends the window at once: time-valid clears, PPS_MISSED counts one and the
  // next pulse is a first pulse.
  task automatic pps_shortened_window();
    localparam longint SHORT_PERIOD = 400;
    localparam longint SLOT_COUNT = 3500;
    longint accepted;
    longint pulse;

    power_up();

    // first form: PPS_PERIOD then PPS_TOL lowered about 2,500 edges after a pulse
    host.write_accepted(ADDR_PPS_PERIOD, 32'd200000);
    host.write_accepted(ADDR_PPS_TOL, 32'd16);
    host.write_accepted(slot_address(0, SLOT_START), 32'(SLOT_COUNT));
    host.write_accepted(slot_address(0, SLOT_CTRL), 32'h0000_0101);
    #1us;
    accepted = this_edge() + 20;
    pps_pulse_at(accepted);
    expect_pps_counts(0, 0, 1'b1, "first pulse, window of 200,016 edges");
    wait_until_edge(accepted + 2500);
    host.write_accepted(ADDR_PPS_PERIOD, 32'(SHORT_PERIOD));
    host.write_accepted(ADDR_PPS_TOL, 32'd0);
    if (this_edge() > accepted + COUNT_DELAY + SLOT_COUNT - 200) begin
      fail($sformatf("PPS writes ended at edge %0d, too late for the slot check", this_edge() - accepted));
    end
    expect_pps_counts(0, 1, 1'b0, "PPS_PERIOD lowered below the count");
    wait_until_edge(accepted + COUNT_DELAY + SLOT_COUNT + 200);
    settle_status();
    check_lanes_sweeping(8'h00, "start count reached after the window was shortened");

    pulse = this_edge() + 50;
    for (int index = 0; index < 8; index++) begin
      pps_pulse_at(pulse);
      accepted = pulse;
      pulse = accepted + SHORT_PERIOD;
    end
    expect_pps_counts(0, 1, 1'b1, "eight pulses 400 edges apart after the shortened window");
    host.write_accepted(slot_address(0, SLOT_CTRL), 32'h0000_0000);

    // no pulse within the new window: one more miss
    wait_until_edge(accepted + 2 * SHORT_PERIOD);
    expect_pps_counts(0, 2, 1'b0, "pulses stopped");

    // second form: PPS_TOL alone lowered from 5,000 to 0 about 2,500 edges after a pulse
    host.write_accepted(ADDR_PPS_PERIOD, 32'd1000);
    host.write_accepted(ADDR_PPS_TOL, 32'd5000);
    accepted = this_edge() + 20;
    pps_pulse_at(accepted);
    expect_pps_counts(0, 2, 1'b1, "first pulse, window of 6,000 edges");
    wait_until_edge(accepted + 2500);
    host.write_accepted(ADDR_PPS_TOL, 32'd0);
    expect_pps_counts(0, 3, 1'b0, "PPS_TOL lowered below the count");
    pulse = this_edge() + 50;
    pps_pulse_at(pulse);
    accepted = pulse;
    expect_pps_counts(0, 3, 1'b1, "pulse after the shortened window");
    pulse = accepted + 1000;
    pps_pulse_at(pulse);
    expect_pps_counts(0, 3, 1'b1, "pulse one period later");
  endtask

  // Coefficient write A, one idle cycle, write B and then write C, with
  // rst_smp_n asserted between the two clk_ring edges after A's last byte.
  // The ring side learns of the reset only through its synchroniser, so B,
  // whose byte 0 is taken at the first edge after the assertion, must be
  // accepted and completed after the release. C comes after the ring side
  // has seen the reset and is rejected. The status handshake runs freely, so
  // its phase against the reset differs from case to case.
  localparam int SNAPSHOT_CASES = 64;

  task automatic reset_between_writes();
    logic [31:0] gain_value;
    logic [31:0] map_value;
    int          rejected_expected;
    bit          enabled;
    int          latency;

    power_up();
    host.write_accepted(ADDR_GAIN, GAIN_FAST);
    gain_value = GAIN_FAST;
    rejected_expected = 0;
    for (int index = 0; index < SNAPSHOT_CASES; index++) begin
      logic [15:0] addresses [3];
      logic [31:0] values [3];
      logic [7:0]  packets [3][7];
      bit          rejected [3];
      bit          answered [3];
      bit          gain_case;
      realtime     offset;
      realtime     length;
      event        a_taken;

      gain_case = index >= SNAPSHOT_CASES / 2;
      offset = 52ns + (index * 7 % 12) * 4.1ns;
      length = 200ns + (index * 5 % 24) * 4.3ns;
      addresses[0] = 16'(4 * index);
      values[0] = 32'(index * 977);
      addresses[1] = gain_case ? ADDR_GAIN : 16'(4 * index + 1);
      values[1] = gain_case ? ((gain_value == GAIN_FAST) ? GAIN_OFF : GAIN_FAST) : 32'(index * 1531);
      addresses[2] = 16'(4 * index + 2);
      values[2] = 32'(index * 211);
      for (int packet = 0; packet < 3; packet++) begin
        packet_of(packets[packet], ring_header(1, 0, 0, 0), addresses[packet], values[packet]);
        answered[packet] = 1'b0;
        rejected[packet] = 1'b0;
      end

      host.wait_node_ready();
      host.wait_edges(index % 7);
      host.flush_runs();
      fork
        begin
          for (int packet = 0; packet < 3; packet++) begin
            logic [7:0] bytes [$];

            bytes = {};
            for (int position = 0; position < 7; position++) begin
              bytes.push_back(packets[packet][position]);
            end
            host.drive_run(bytes);
            if (packet == 0) begin
              -> a_taken;
            end
            @(posedge clk_ring);
          end
        end
        begin
          @(a_taken);
          #(offset - 1ns);
          pulse_smp_reset(length);
        end
        begin
          for (int packet = 0; packet < 3; packet++) begin
            ring_run_t  run;
            logic [7:0] answer [7];
            int         waited;

            waited = 0;
            while (host.out_runs.size() == 0 && waited < 40) begin
              @(posedge clk_ring);
              waited++;
            end
            if (host.out_runs.size() == 0) begin
              break;
            end
            run = host.out_runs.pop_front();
            if (run.length != 7) begin
              fail($sformatf("reset case %0d: write %0d answered with %0d bytes", index, packet, run.length));
              continue;
            end
            for (int position = 0; position < 7; position++) begin
              answer[position] = run.bytes[position];
            end
            host.check_write_answer(packets[packet], answer, rejected[packet]);
            answered[packet] = 1'b1;
          end
        end
      join

      for (int packet = 0; packet < 3; packet++) begin
        if (!answered[packet]) begin
          fail($sformatf("reset case %0d: write %s not answered", index, packet == 0 ? "A" : packet == 1 ? "B" : "C"));
        end
      end
      if (rejected[0]) begin
        fail($sformatf("reset case %0d: write A, taken before the reset, rejected", index));
      end
      if (rejected[1]) begin
        fail($sformatf("reset case %0d: write B, byte 0 at the first clk_ring edge after the assertion %.1f ns after A, rejected",
                       index, offset / 1ns));
      end
      if (!rejected[2]) begin
        fail($sformatf("reset case %0d: write C, after the ring side saw the reset, accepted", index));
      end
      rejected_expected += int'(rejected[2]);
      wait_loaded("after a reset between writes");
      if (gain_case) begin
        host.read_register(ADDR_GAIN, map_value);
        if (map_value !== values[1]) begin
          fail($sformatf("reset case %0d: GAIN map %08h after write B of %08h", index, map_value, values[1]));
        end
        probe_gain(enabled, latency);
        if (enabled != (values[1] == GAIN_FAST)) begin
          fail($sformatf("reset case %0d: working GAIN %s after write B of %08h", index,
                         enabled ? "enabled" : "disabled", values[1]));
        end
        gain_value = map_value;
      end
    end
    host.expect_register(ADDR_WRITES_REJECTED, rejected_expected, "WRITES_REJECTED after the reset cases");
    note($sformatf("rst_smp_n between two writes in %0d cases", SNAPSHOT_CASES));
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

    run_gain_headroom();
    run_gain_settle();
    time_first_block();
  endtask

  // GAIN HEADROOM
  // The sections below run at the end of the gain run. Sampling edges are those
  // of the gain monitor: a change that the block drives after edge N is logged at
  // N + 1, so a step whose sample is taken at edge S is logged at S + 3, and a
  // step of the attenuation register at edge T at T + 2.

  // Writes GAIN and waits until the working copy has surely taken it. The model
  // stops comparing until gain_model_start.
  task automatic gain_write(logic [31:0] word);
    gm_check = 1'b0;
    if (settle_expect != word[24]) begin
      settle_known = 1'b0;
    end
    host.write_accepted(ADDR_GAIN, word);
    #1us;
    gm_gain = word;
    settle_expect = word[24];
    settle_known = 1'b1;
  endtask

  // Waits for an idle loop on quiet samples and restarts the model there.
  task automatic gain_model_start(string what);
    for (int count = 0; count < 20000 && (adc_atten !== 5'd0 || adc_blank !== 1'b0); count++) begin
      @(posedge clk_smp);
    end
    if (adc_atten !== 5'd0) begin
      fail($sformatf("%s: adc_atten %0d, the loop does not return to 0", what, adc_atten));
    end
    wait_smp(int'(gm_gain[7:0]) + 4);
    gm_sync = 1'b1;
    wait_smp(2);
  endtask

  function automatic string changes_text();
    string text;
    text = "";
    foreach (atten_changes[index]) begin
      text = {text, $sformatf(" %0d@%0d", atten_changes[index].value, atten_changes[index].edge_number)};
    end
    return (text == "") ? " none" : text;
  endfunction

  // The changes logged since atten_changes was emptied must be exactly these.
  function automatic void expect_changes(longint edges [$], int values [$], string what);
    bit good;
    good = atten_changes.size() == edges.size();
    foreach (edges[index]) begin
      if (good && (atten_changes[index].edge_number != edges[index] || atten_changes[index].value != values[index])) begin
        good = 1'b0;
      end
    end
    if (!good) begin
      string text;
      text = "";
      foreach (edges[index]) begin
        text = {text, $sformatf(" %0d@%0d", values[index], edges[index])};
      end
      fail($sformatf("%s: adc_atten changes (value@edge)%s, expected%s", what, changes_text(), text));
    end
  endfunction

  function automatic void expect_no_changes(string what);
    if (atten_changes.size() != 0) begin
      fail($sformatf("%s: adc_atten changes (value@edge)%s, expected none", what, changes_text()));
    end
  endfunction

  // One overrange sample at edge S steps the attenuator from 0 to 1 and restarts
  // the decay count at E = S + 1. The sample x is taken at edge
  // E + 2**decay - 1 + offset, all others are 0. With offset 0 it arrives in the
  // cycle in which the count reaches its limit. The register steps down at
  // E + 2**decay, or, when x is near full, 2**decay edges after the edge that
  // follows x.
  task automatic decay_trial(int headroom, int decay, int x, int offset, string what);
    longint period;
    longint sample_edge;
    longint count_edge;
    longint x_edge;
    longint down_edge;

    period = longint'(1) << decay;
    wait_smp(2);
    sample_edge = this_edge() + 8;
    count_edge = sample_edge + 1;
    x_edge = count_edge + period - 1 + offset;
    fe_put(sample_edge, 0, 1'b1, 1'b1);
    fe_put(x_edge, x, 1'b0);
    down_edge = near_full(14'(x), headroom) ? x_edge + 1 + period : count_edge + period;
    atten_changes.delete();
    wait_until_edge(down_edge + period + 8);
    expect_changes('{sample_edge + 3, down_edge + 2}, '{1, 0},
                   $sformatf("%s, h %0d decay %0d, x %0d at E + 2**d - 1 %s %0d", what, headroom, decay, x,
                             offset < 0 ? "-" : "+", offset < 0 ? -offset : offset));
    fe_clear();
  endtask

  // Item: samples at the limits of every h, at the limit of the count and one
  // edge before it.
  task automatic headroom_limits();
    bit enabled;
    int latency;

    for (int headroom = 1; headroom <= 3; headroom++) begin
      int decay;
      int limit;
      int values [4];

      decay = headroom + 1;
      limit = 1 << (13 - headroom);
      values = '{limit, limit - 1, -limit, -limit - 1};
      gain_write(gain_word(1, decay, 1, headroom));
      gain_model_start("headroom limits");
      foreach (values[index]) begin
        decay_trial(headroom, decay, values[index], 0, "limit sample");
        decay_trial(headroom, decay, values[index], -1, "sample before the limit");
      end
    end
    note("headroom: samples at the limits of h 1 to 3 judged at the limit of the count");

    // the step's latency with h set, from the bench's own overrange driver
    fe_mode = FE_OFF;
    wait_smp(4);
    probe_gain(enabled, latency);
    if (!enabled) begin
      fail("GAIN with h 3 does not step the attenuator");
    end
    fe_mode = FE_SCHEDULE;
  endtask

  // Item: a sample with adc_ovr high that is also near full acts as an overrange
  // alone; near-full samples alone never step up and are never counted.
  task automatic headroom_with_overrange();
    longint start;
    int     counted;

    gain_write(gain_word(1, 3, 1, 2));
    gain_model_start("near full with overrange");
    counted = ovr_accepted;

    // near full alone at attenuation 0
    start = this_edge() + 8;
    for (int index = 0; index < 100; index++) begin
      fe_put(start + index, (index % 2 == 0) ? 8191 : -8192, 1'b0);
    end
    atten_changes.delete();
    wait_until_edge(start + 120);
    expect_no_changes("near-full samples alone at attenuation 0");
    fe_clear();

    // near full with overrange, near full alone for 40 edges, then again both
    start = this_edge() + 8;
    fe_put(start, 8191, 1'b1, 1'b1);
    for (int index = 1; index <= 40; index++) begin
      fe_put(start + index, (index % 2 == 0) ? 8191 : 2048, 1'b0);
    end
    fe_put(start + 41, -8192, 1'b1, 1'b1);
    atten_changes.delete();
    wait_until_edge(start + 42 + 16 + 10);
    expect_changes('{start + 3, start + 44, start + 52, start + 60}, '{1, 2, 1, 0},
                   "near full with overrange, then near full alone");
    if (ovr_accepted - counted != 2) begin
      fail($sformatf("%0d samples with adc_ovr high seen by the bench, 2 driven", ovr_accepted - counted));
    end
    fe_clear();
    settle_status();
    host.expect_register(ADDR_ADC_OVR, ovr_accepted, "ADC_OVR after near-full samples");
  endtask

  // Item: GAIN.enable at 0 with h set.
  task automatic headroom_disabled();
    gain_write(gain_word(0, 2, 1, 3));
    gain_model_start("loop disabled");
    atten_changes.delete();
    fe_mode = FE_CARRIER;
    wait_smp(300);
    fe_mode = FE_SCHEDULE;
    begin
      longint start;
      start = this_edge() + 8;
      fe_put(start, 8191, 1'b1, 1'b0);
      fe_put(start + 1, 1024, 1'b0);
      fe_put(start + 6, -1025, 1'b1);
      wait_until_edge(start + 20);
    end
    expect_no_changes("carrier and overrange with GAIN.enable 0 and h 3");
    fe_clear();
    settle_status();
    host.expect_register(ADDR_ADC_OVR, ovr_accepted, "ADC_OVR with the loop disabled");
  endtask

  // Item: a write that changes h while the count runs. The count carries on, and
  // the sample at its limit is judged with the new h.
  task automatic headroom_write_in_count();
    localparam int DECAY = 8;
    int     cases [5][3] = '{'{0, 2, 2048}, '{2, 0, 2048}, '{0, 3, 0}, '{3, 1, 1024}, '{1, 3, 1024}};
    longint start;
    longint write_start;
    longint write_end;
    longint toggles;
    longint switch_edge;
    bit     good;

    foreach (cases[index]) begin
      int     old_h;
      int     new_h;
      int     x;
      longint down_edge;

      old_h = cases[index][0];
      new_h = cases[index][1];
      x = cases[index][2];
      gain_write(gain_word(1, DECAY, 1, old_h));
      gain_model_start("write in the count");
      gm_check = 1'b0;
      start = this_edge() + 8;
      fe_put(start, 0, 1'b1, 1'b1);
      fe_put(start + (1 << DECAY), x, 1'b0);
      atten_changes.delete();
      wait_until_edge(start + 4);
      host.write_accepted(ADDR_GAIN, gain_word(1, DECAY, 1, new_h));
      if (this_edge() > start + 150) begin
        fail($sformatf("the GAIN write returned at edge %0d, too late for a count from edge %0d", this_edge(),
                       start + 1));
      end
      gm_gain = gain_word(1, DECAY, 1, new_h);
      down_edge = start + 1 + (near_full(14'(x), new_h) ? 2 : 1) * (1 << DECAY);
      wait_until_edge(down_edge + 12);
      expect_changes('{start + 3, down_edge + 2}, '{1, 0},
                     $sformatf("h %0d to %0d in the count, x %0d at the limit", old_h, new_h, x));
      fe_clear();
    end

    // With decay 0 and hold 1, overrange in every other sample and 5000 in all,
    // h 0 steps up and down at every edge. Once h 1 applies, 5000 is near full
    // and the attenuator climbs one step in two edges. The switch must be clean.
    gain_write(gain_word(1, 0, 1, 0));
    gain_model_start("switch of h");
    gm_check = 1'b0;
    start = this_edge() + 8;
    for (int index = 0; index < 500; index++) begin
      fe_put(start + index, 5000, index % 2 == 0);
    end
    atten_changes.delete();
    wait_until_edge(start + 20);
    write_start = this_edge();
    host.write_accepted(ADDR_GAIN, gain_word(1, 0, 1, 1));
    write_end = this_edge();
    gm_gain = gain_word(1, 0, 1, 1);
    wait_until_edge(start + 500);
    toggles = 0;
    while (toggles < atten_changes.size() && atten_changes[toggles].edge_number == start + 3 + toggles
           && atten_changes[toggles].value == ((toggles % 2 == 0) ? 5'd1 : 5'd0)) begin
      toggles++;
    end
    toggles -= toggles % 2;
    switch_edge = start + 3 + toggles;
    good = atten_changes.size() >= toggles + 31;
    for (int step = 0; good && step < 31; step++) begin
      if (atten_changes[toggles + step].edge_number != switch_edge + 2 * step
          || atten_changes[toggles + step].value != 5'(step + 1)) begin
        good = 1'b0;
      end
    end
    for (longint index = toggles + 31; good && index < atten_changes.size(); index++) begin
      if (atten_changes[index].edge_number < start + 502) begin
        good = 1'b0;
      end
    end
    if (!good || toggles < 2 || switch_edge < write_start + 7 || switch_edge > write_end + 110) begin
      fail($sformatf("h 0 to 1 with decay 0: %0d toggles, then from edge %0d (write from edge %0d to %0d):%s",
                     toggles, switch_edge, write_start, write_end, changes_text()));
    end else begin
      note($sformatf("h 0 to 1 with decay 0: toggles until edge %0d, climb from there (write from edge %0d to %0d)",
                     switch_edge, write_start, write_end));
    end
    fe_clear();
  endtask

  // Item: the hunting carrier. With h 0 the loop hunts between the clipping step
  // and the next; with h 1 to 3 it settles one step above the clipping step.
  localparam int HUNT_DECAY = 6;
  localparam int HUNT_HOLD = 16;
  localparam int HUNT_PERIODS = 16;

  task automatic headroom_hunt();
    localparam longint PERIOD = 1 << HUNT_DECAY;
    longint window_start;
    longint window_end;
    longint blanks_before;
    int     blanks;
    int     changes;

    for (int headroom = 0; headroom <= 3; headroom++) begin
      gain_write(gain_word(1, HUNT_DECAY, HUNT_HOLD, headroom));
      gain_model_start("hunting carrier");
      atten_changes.delete();
      fe_mode = FE_CARRIER;
      wait_smp(4 * PERIOD);
      window_start = this_edge();
      blanks_before = blank_cycles;
      wait_smp(HUNT_PERIODS * PERIOD);
      window_end = this_edge();
      blanks = int'(blank_cycles - blanks_before);
      changes = 0;
      foreach (atten_changes[index]) begin
        if (atten_changes[index].edge_number >= window_start && atten_changes[index].edge_number < window_end) begin
          changes++;
        end
      end
      if (blanks != changes) begin
        fail($sformatf("h %0d: %0d cycles with adc_blank high, but adc_atten changed %0d times", headroom, blanks,
                       changes));
      end
      $display("FIGURE hunt_blanks_h%0d %0d", headroom, blanks);
      note($sformatf("h %0d: %0d blanked cycles in %0d decay periods of %0d cycles", headroom, blanks,
                     HUNT_PERIODS, PERIOD));

      // the climb from 0 to one step above the clipping step
      for (int index = 0; index <= CARRIER_CLIP_STEP; index++) begin
        if (index >= atten_changes.size() || atten_changes[index].value != 5'(index + 1)) begin
          fail($sformatf("h %0d: the carrier's climb went%s", headroom, changes_text()));
          break;
        end
      end
      if (headroom == 0) begin
        longint previous;
        int     pairs;
        bit     good;

        // hunting: down after 2**decay quiet cycles, up at the next clipped peak
        good = 1'b1;
        pairs = 0;
        previous = -1;
        for (int index = CARRIER_CLIP_STEP + 1; index < atten_changes.size(); index++) begin
          longint gap;
          bit     down;
          down = (index - CARRIER_CLIP_STEP) % 2 == 1;
          gap = atten_changes[index].edge_number - atten_changes[index - 1].edge_number;
          if (atten_changes[index].value != (down ? 5'(CARRIER_CLIP_STEP) : 5'(CARRIER_CLIP_STEP + 1))) begin
            good = 1'b0;
          end
          if (down && (gap < PERIOD || gap > PERIOD + 4)) begin
            good = 1'b0;
          end
          if (!down && (gap < 3 || gap > CARRIER_PERIOD / 2 + 4)) begin
            good = 1'b0;
          end
          if (!down) begin
            pairs++;
          end
        end
        if (!good || blanks < 2 * (HUNT_PERIODS * PERIOD / (PERIOD + CARRIER_PERIOD / 2 + 8))
            || blanks > 2 * HUNT_PERIODS + 2) begin
          fail($sformatf("h 0: no hunting pattern, %0d blanked cycles:%s", blanks, changes_text()));
        end

        // h 1 written while the loop hunts: it settles within one hunting period
        gm_check = 1'b0;
        host.write_accepted(ADDR_GAIN, gain_word(1, HUNT_DECAY, HUNT_HOLD, 1));
        gm_gain = gain_word(1, HUNT_DECAY, HUNT_HOLD, 1);
        #1us;
        wait_smp(2 * PERIOD);
        atten_changes.delete();
        wait_smp(8 * PERIOD);
        if (atten_changes.size() != 0 || adc_atten != 5'(CARRIER_CLIP_STEP + 1)) begin
          fail($sformatf("h 1 written while hunting: adc_atten %0d, changes%s", adc_atten, changes_text()));
        end
      end else begin
        if (atten_changes.size() != CARRIER_CLIP_STEP + 1 || blanks != 0
            || adc_atten != 5'(CARRIER_CLIP_STEP + 1)) begin
          fail($sformatf("h %0d: the loop does not settle at %0d, changes%s", headroom, CARRIER_CLIP_STEP + 1,
                         changes_text()));
        end
      end
      fe_mode = FE_SCHEDULE;
    end
    settle_status();
    host.expect_register(ADDR_ADC_OVR, ovr_accepted, "ADC_OVR after the carrier");
  endtask

  // Item: each reset alone with h set.
  task automatic headroom_resets();
    localparam int DECAY = 4;
    logic [31:0] word;

    word = gain_word(1, DECAY, HUNT_HOLD, 2);
    gain_write(word);
    gain_model_start("resets");

    // rst_ring_n: the ring side reads 0, the working copy keeps h 2
    #3.1ns;
    pulse_ring_reset(200ns);
    host.expect_register(ADDR_GAIN, GAIN_DEFAULT, "GAIN after rst_ring_n with h 2");
    decay_trial(2, DECAY, 2048, 0, "after rst_ring_n");
    decay_trial(2, DECAY, 2047, 0, "after rst_ring_n");
    decay_trial(2, DECAY, -2049, 0, "after rst_ring_n");
    if (!gm_check) begin
      fail("the gain model stopped across rst_ring_n");
    end

    // rst_fab_n in the count and under a settled carrier
    gain_write(word);
    gain_model_start("rst_fab_n");
    fork
      decay_trial(2, DECAY, 2048, 0, "rst_fab_n in the count");
      begin
        wait_smp(14);
        #3.3ns;
        pulse_fab_reset(64ns);
      end
    join
    fe_mode = FE_CARRIER;
    wait_smp(4 * (1 << DECAY) + 100);
    atten_changes.delete();
    #3.3ns;
    pulse_fab_reset(64ns);
    wait_smp(8 * (1 << DECAY));
    if (atten_changes.size() != 0 || adc_atten != 5'(CARRIER_CLIP_STEP + 1)) begin
      fail($sformatf("rst_fab_n under the carrier with h 2: adc_atten %0d, changes%s", adc_atten, changes_text()));
    end
    fe_mode = FE_SCHEDULE;

    // rst_smp_n: working copy 0, then the reload brings h 2 back
    wait_smp(1);
    #2.2ns;
    pulse_smp_reset(200ns);
    wait_loaded("after rst_smp_n with h 2");
    host.expect_register(ADDR_GAIN, word, "GAIN map after rst_smp_n");
    gain_model_start("after rst_smp_n");
    decay_trial(2, DECAY, 2048, 0, "after rst_smp_n and the reload");
    decay_trial(2, DECAY, 2047, 0, "after rst_smp_n and the reload");
    decay_trial(2, DECAY, -2049, -1, "after rst_smp_n and the reload");
    settle_status();
    host.expect_register(ADDR_ADC_OVR, ovr_accepted, "ADC_OVR after rst_smp_n with h 2");
  endtask

  task automatic run_gain_headroom();
    fe_clear();
    fe_mode = FE_SCHEDULE;
    headroom_limits();
    headroom_with_overrange();
    headroom_disabled();
    headroom_write_in_count();
    headroom_hunt();
    headroom_resets();
    fe_mode = FE_OFF;
    gm_check = 1'b0;
    wait_smp(4);
  endtask

  // GAIN SETTLE
  // With GAIN.settle set, adc_blank also covers the cycle after each change of
  // adc_atten. The sections below run after the headroom sections.
  localparam int SETTLE_DECAY = 4;

  // The edges that sample adc_blank high must be exactly the changes and, with
  // settle, the edge after each.
  function automatic void expect_blanks(longint changes [$], bit settle, string what);
    bit     wanted [longint];
    longint expected [$];
    bit     good;

    foreach (changes[index]) begin
      wanted[changes[index]] = 1'b1;
      if (settle) begin
        wanted[changes[index] + 1] = 1'b1;
      end
    end
    foreach (wanted[edge_number]) begin
      expected.push_back(edge_number);
    end
    good = expected.size() == blank_edges.size();
    foreach (expected[index]) begin
      if (good && blank_edges[index] != expected[index]) begin
        good = 1'b0;
      end
    end
    if (!good) begin
      string seen;
      string text;
      seen = "";
      text = "";
      foreach (blank_edges[index]) begin
        seen = {seen, $sformatf(" %0d", blank_edges[index])};
      end
      foreach (expected[index]) begin
        text = {text, $sformatf(" %0d", expected[index])};
      end
      fail($sformatf("%s: adc_blank high at edges%s, expected%s", what, seen, text));
    end
  endfunction

  // Item: an isolated step, four steps in consecutive cycles and three steps
  // two cycles apart, each followed by steps down 2**d edges apart. The loop
  // must be idle, with hold 1 and decay SETTLE_DECAY.
  task automatic settle_steps(bit settle, string what);
    localparam longint PERIOD = 1 << SETTLE_DECAY;
    longint start;
    longint edges [$];
    int     values [$];

    wait_smp(2);
    start = this_edge() + 8;
    fe_put(start, 0, 1'b1, 1'b1);
    for (int index = 0; index < 4; index++) begin
      fe_put(start + 40 + index, 0, 1'b1, 1'b1);
    end
    for (int index = 0; index < 3; index++) begin
      fe_put(start + 130 + 2 * index, 0, 1'b1, 1'b1);
    end
    edges = '{start + 3, start + 3 + PERIOD};
    values = '{1, 0};
    for (int index = 0; index < 4; index++) begin
      edges.push_back(start + 43 + index);
      values.push_back(index + 1);
    end
    for (int index = 0; index < 4; index++) begin
      edges.push_back(start + 46 + PERIOD * (index + 1));
      values.push_back(3 - index);
    end
    for (int index = 0; index < 3; index++) begin
      edges.push_back(start + 133 + 2 * index);
      values.push_back(index + 1);
    end
    for (int index = 0; index < 3; index++) begin
      edges.push_back(start + 137 + PERIOD * (index + 1));
      values.push_back(2 - index);
    end
    atten_changes.delete();
    blank_edges.delete();
    wait_until_edge(start + 137 + 4 * PERIOD);
    expect_changes(edges, values, $sformatf("%s, settle %0d", what, settle));
    expect_blanks(edges, settle, $sformatf("%s, settle %0d", what, settle));
    fe_clear();
  endtask

  // Item: settle written 0 to 1 and back while the loop steps up and down in
  // consecutive cycles every four edges. The cycle after each pair is blanked
  // from one edge on, and no longer from a later one, each within its write.
  task automatic settle_write_in_traffic();
    localparam int SPAN = 800;
    longint start;
    longint write_start [2];
    longint write_end [2];
    longint switch_edge [2];
    int     probes;
    int     phase;
    bit     good;
    string  text;

    gain_write(gain_word(1, 0, 1, 0));
    gain_model_start("settle written in traffic");
    start = this_edge() + 8;
    for (int index = 0; index < SPAN; index += 4) begin
      fe_put(start + index, 0, 1'b1);
    end
    settle_probes.delete();
    wait_until_edge(start + 40);
    for (int write = 0; write < 2; write++) begin
      bit value;

      value = write == 0;
      gm_check = 1'b0;
      settle_known = 1'b0;
      write_start[write] = this_edge();
      host.write_accepted(ADDR_GAIN, gain_word(1, 0, 1, 0, value));
      write_end[write] = this_edge();
      wait_smp(10);
      gm_gain = gain_word(1, 0, 1, 0, value);
      settle_expect = value;
      settle_known = 1'b1;
      wait_smp(2);
      gm_check = 1'b1;
      wait_smp(100);
    end
    wait_until_edge(start + SPAN + 8);

    // the probes run 0, then 1 from switch_edge[0], then 0 from switch_edge[1]
    good = 1'b1;
    probes = 0;
    phase = 0;
    switch_edge = '{-1, -1};
    foreach (settle_probes[index]) begin
      if (settle_probes[index].edge_number < start || settle_probes[index].edge_number >= start + SPAN + 8) begin
        continue;
      end
      probes++;
      if (settle_probes[index].edge_number != start + 5 + 4 * (probes - 1)) begin
        good = 1'b0;
      end
      if (phase < 2 && settle_probes[index].blank === (phase == 0)) begin
        switch_edge[phase] = settle_probes[index].edge_number;
        phase++;
      end else if (settle_probes[index].blank !== (phase == 1)) begin
        good = 1'b0;
      end
    end
    for (int write = 0; write < 2; write++) begin
      if (switch_edge[write] < write_start[write] + 30 || switch_edge[write] > write_end[write] + 8) begin
        good = 1'b0;
      end
    end
    text = $sformatf("blanked from edge %0d (write %0d to %0d), not from %0d (write %0d to %0d)", switch_edge[0],
                     write_start[0], write_end[0], switch_edge[1], write_start[1], write_end[1]);
    if (!good || probes != SPAN / 4) begin
      fail($sformatf("settle written in traffic: %0d probes, %s", probes, text));
    end else begin
      note({"settle written in traffic: ", text});
    end
    fe_clear();
  endtask

  // Item: rst_smp_n alone while the loop climbs one step in four edges, cutting
  // the cycle after a step, then rst_ring_n alone.
  task automatic settle_resets();
    logic [31:0] word;
    longint      start;
    longint      reset_edge;
    longint      first_edge;
    bit          found;

    word = gain_word(1, SETTLE_DECAY, 1, 0, 1'b1);
    gain_write(word);
    gain_model_start("settle before rst_smp_n");
    start = this_edge() + 8;
    for (int index = 0; index <= 104; index += 4) begin
      fe_put(start + index, 0, 1'b1);
    end

    // The reset asserts just after the edge that drives a step, so the
    // register of the cycle after it is cleared before that cycle.
    wait_until_edge(start + 96);
    @(posedge clk_smp);
    #2.2ns;
    while ((this_edge() - 1 - start) % 4 != 2) begin
      @(posedge clk_smp);
      #2.2ns;
    end
    reset_edge = this_edge() - 1;
    if (adc_blank !== 1'b1) begin
      fail($sformatf("no step leaves at edge %0d, where rst_smp_n is to cut the cycle after it", reset_edge));
    end
    settle_known = 1'b0;
    pulse_smp_reset(200ns);
    fe_clear();

    // The first sample after the release overranges. The reload sends three
    // words ahead of GAIN, each a whole handshake, so the working settle is
    // still 0 when that step leaves.
    first_edge = this_edge() + 2;
    fe_put(first_edge, 0, 1'b1, 1'b1);
    atten_changes.delete();
    blank_edges.delete();
    settle_probes.delete();
    wait_until_edge(first_edge + 8);
    found = 1'b0;
    foreach (settle_probes[index]) begin
      if (settle_probes[index].edge_number == first_edge + 4) begin
        found = 1'b1;
        if (settle_probes[index].blank !== 1'b0) begin
          fail("adc_blank high in the cycle after the first step after rst_smp_n, before the reload");
        end
      end
    end
    if (atten_changes.size() != 1 || atten_changes[0].edge_number != first_edge + 3 || !found
        || blank_edges.size() != 1 || blank_edges[0] != first_edge + 3) begin
      fail($sformatf("rst_smp_n after edge %0d: overrange at edge %0d gave changes%s and %0d blanked cycles",
                     reset_edge, first_edge, changes_text(), blank_edges.size()));
    end

    // the reload brings settle back
    note($sformatf("rst_smp_n after edge %0d with settle: the step of the overrange at edge %0d blanked one cycle",
                   reset_edge, first_edge));
    wait_loaded("after rst_smp_n with settle");
    host.expect_register(ADDR_GAIN, word, "GAIN map after rst_smp_n with settle");
    settle_expect = 1'b1;
    settle_known = 1'b1;
    gain_model_start("settle after the reload");
    settle_steps(1'b1, "after rst_smp_n and the reload");

    // rst_ring_n: the ring side reads 0, the working copy keeps settle
    #3.1ns;
    pulse_ring_reset(200ns);
    host.expect_register(ADDR_GAIN, GAIN_DEFAULT, "GAIN after rst_ring_n with settle");
    settle_steps(1'b1, "after rst_ring_n");
    if (!gm_check) begin
      fail("the gain model stopped across rst_ring_n");
    end
  endtask

  task automatic run_gain_settle();
    fe_clear();
    fe_mode = FE_SCHEDULE;
    for (int settle = 1; settle >= 0; settle--) begin
      logic [31:0] word;

      word = gain_word(1, SETTLE_DECAY, 1, 0, 1'(settle));
      gain_write(word);
      host.expect_register(ADDR_GAIN, word, "GAIN.settle read back");
      gain_model_start("settle steps");
      settle_steps(1'(settle), "steps");
    end
    note("settle: isolated steps, four in consecutive cycles and three two cycles apart, at settle 1 and 0");
    settle_write_in_traffic();
    settle_resets();
    gain_write(GAIN_DEFAULT);
    fe_mode = FE_OFF;
    gm_check = 1'b0;
    wait_smp(4);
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
    settle_known = 1'b0;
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
    for (int headroom = 0; headroom <= 3; headroom++) begin
      host.write_accepted(ADDR_GAIN, gain_word(1, 3, 1, headroom) | 32'h00C2_0000);
      host.expect_register(ADDR_GAIN, gain_word(1, 3, 1, headroom), "GAIN headroom read back");
    end
    host.write_accepted(ADDR_GAIN, GAIN_DEFAULT);
    host.write_accepted(ADDR_PPS_PERIOD, PPS_PERIOD_DEFAULT);
    host.write_accepted(ADDR_PPS_TOL, PPS_TOL_DEFAULT);
    host.write_accepted(ADDR_EXCISION, EXCISION_DEFAULT);
    settle_expect = 1'b0;
    settle_known = 1'b1;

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
    time_first_block();

    reset_between_writes();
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
      int      slot;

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
      slot = round * (LANES_EXPECTED - 1) / 2;
      host.write_accepted(slot_address(slot, SLOT_START), 32'd200);
      host.write_accepted(slot_address(slot, SLOT_FREQ), 32'h1234_5678);
      host.write_accepted(slot_address(slot, SLOT_CTRL), 32'h0000_0101);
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
      if (status[STATUS_TIME_VALID] !== 1'b1 || status[15:8] !== 8'(1 << slot)) begin
        fail($sformatf("STATUS %08h after a pulse and a start of slot %0d", status, slot));
      end
      host.expect_register(ADDR_ADC_OVR, ovr_accepted, "ADC_OVR");
      host.expect_register(ADDR_WRITES_REJECTED, 0, "WRITES_REJECTED");
      sink.expect_none = 1'b0;
    end

    // the lane of the last round
    report_first_block(pps_rise_edge + COUNT_DELAY + 200);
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
      "workload", "resweep", "reset_fab", "reset_smp", "reset_cic": limit = 3.6ms;
      "holdoff": limit = 4.8ms;
      "rate_min": limit = 4.2ms;
      "reset_ring": limit = 2.2ms;
      default: limit = 2ms;
    endcase
    #(limit);
    fail($sformatf("watchdog: run %s still going after %t", name, limit));
    finish_run();
  end

endmodule
