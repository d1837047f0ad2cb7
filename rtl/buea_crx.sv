// Top level of the Buea-CRX signal-processing block.
module buea_crx #(
  parameter int LANES = 6
) (
  // ADC front end
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [13:0] adc_data,
  input  logic        adc_ovr,
  output logic [4:0]  adc_atten,
  output logic        adc_blank,

  // timing
  input  logic        pps_in,

  // range output
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  output logic [31:0] rng_data,
  output logic [2:0]  rng_lane,
  output logic        rng_last,
  output logic        rng_valid,
  input  logic        rng_ready,

  // register ring
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESET SYNCHRONISERS
  logic smp_rst_n;
  logic fab_rst_n;
  logic ring_rst_n;

  reset_sync u_rst_smp (
    .clk       (clk_smp),
    .rst_n_in  (rst_smp_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n)
  );

  reset_sync u_rst_fab (
    .clk       (clk_fab),
    .rst_n_in  (rst_fab_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_n)
  );

  reset_sync u_rst_ring (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  // WORKING SETTINGS
  logic [LANES-1:0]       slot_armed;
  logic [LANES-1:0][7:0]  slot_length;
  logic [LANES-1:0][26:0] slot_start;
  logic [LANES-1:0][31:0] slot_freq;
  logic [LANES-1:0][31:0] slot_rate;
  logic [26:0]            pps_period;
  logic [15:0]            pps_tolerance;
  logic [3:0]             ashift;
  logic [3:0]             threshold;
  logic                   blank_enable;
  logic [7:0]             gain_hold;
  logic [4:0]             gain_decay;
  logic                   gain_enable;
  logic [1:0]             gain_headroom;
  logic                   gain_settle;
  logic                   coef_write;
  logic [7:0]             coef_address;
  logic [17:0]            coef_data;

  // SAMPLE FRONT
  logic [LANES-1:0][13:0] lane_sample;
  logic                   overrange_seen;
  logic [LANES-1:0]       lane_start;
  logic [LANES-1:0]       lane_busy;
  logic                   time_valid;
  logic [15:0]            pps_ignored;
  logic [15:0]            pps_missed;

  adc_if #(.LANES(LANES)) u_adc (
    .clk            (clk_smp),
    .rst_n          (smp_rst_n),
    .adc_data       (adc_data),
    .adc_ovr        (adc_ovr),
    .gain_hold      (gain_hold),
    .gain_decay     (gain_decay),
    .gain_enable    (gain_enable),
    .gain_headroom  (gain_headroom),
    .gain_settle    (gain_settle),
    .adc_atten      (adc_atten),
    .adc_blank      (adc_blank),
    .lane_sample    (lane_sample),
    .overrange_seen (overrange_seen)
  );

  sweep_sched #(.LANES(LANES)) u_sched (
    .clk           (clk_smp),
    .rst_n         (smp_rst_n),
    .pps_in        (pps_in),
    .slot_armed    (slot_armed),
    .slot_length   (slot_length),
    .slot_start    (slot_start),
    .pps_period    (pps_period),
    .pps_tolerance (pps_tolerance),
    .lane_busy     (lane_busy),
    .lane_start    (lane_start),
    .time_valid    (time_valid),
    .pps_ignored   (pps_ignored),
    .pps_missed    (pps_missed)
  );

  // DECHIRP LANES
  logic [LANES-1:0]       block_ready;
  logic [LANES-1:0][7:0]  block_tag;
  logic [LANES-1:0][31:0] block_data;
  logic [LANES-1:0]       block_pop;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dechirp_lane u_lane (
      .clk         (clk_smp),
      .rst_n       (smp_rst_n),
      .scan_en     (scan_en),
      .start       (lane_start[l]),
      .start_freq  (slot_freq[l]),
      .rate        (slot_rate[l]),
      .length      (slot_length[l]),
      .sample      (lane_sample[l]),
      .block_pop   (block_pop[l]),
      .busy        (lane_busy[l]),
      .block_ready (block_ready[l]),
      .block_tag   (block_tag[l]),
      .block_data  (block_data[l])
    );
  end

  // CHANNELIZER
  logic        bin_valid;
  logic [2:0]  bin_lane;
  logic [7:0]  bin_tag;
  logic [4:0]  bin_position;
  logic [35:0] bin_data;
  logic        block_taken;

  channelizer #(.LANES(LANES)) u_chan (
    .clk          (clk_smp),
    .rst_n        (smp_rst_n),
    .scan_en      (scan_en),
    .block_ready  (block_ready),
    .block_tag    (block_tag),
    .block_data   (block_data),
    .coef_write   (coef_write),
    .coef_address (coef_address),
    .coef_data    (coef_data),
    .block_pop    (block_pop),
    .bin_valid    (bin_valid),
    .bin_lane     (bin_lane),
    .bin_tag      (bin_tag),
    .bin_position (bin_position),
    .bin_data     (bin_data),
    .block_taken  (block_taken)
  );

  // EXCISION
  logic        word_valid;
  logic [2:0]  word_lane;
  logic [3:0]  word_frame;
  logic        word_first;
  logic [4:0]  word_subband;
  logic [4:0]  word_position;
  logic [31:0] word_data;
  logic [15:0] block_cycles_max;

  excision u_exc (
    .clk              (clk_smp),
    .rst_n            (smp_rst_n),
    .scan_en          (scan_en),
    .bin_valid        (bin_valid),
    .bin_lane         (bin_lane),
    .bin_tag          (bin_tag),
    .bin_position     (bin_position),
    .bin_data         (bin_data),
    .ashift           (ashift),
    .threshold        (threshold),
    .blank_enable     (blank_enable),
    .block_taken      (block_taken),
    .word_valid       (word_valid),
    .word_lane        (word_lane),
    .word_frame       (word_frame),
    .word_first       (word_first),
    .word_subband     (word_subband),
    .word_position    (word_position),
    .word_data        (word_data),
    .block_cycles_max (block_cycles_max)
  );

  // RANGE COMPRESSION
  logic [5:0]  fifo_free;
  logic        fab_reset_seen;
  logic        fifo_write;
  logic [35:0] fifo_word;
  logic [31:0] bins_dropped;

  range_compress #(.LANES(LANES)) u_range (
    .clk            (clk_smp),
    .rst_n          (smp_rst_n),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_lane      (word_lane),
    .word_frame     (word_frame),
    .word_first     (word_first),
    .word_subband   (word_subband),
    .word_position  (word_position),
    .word_data      (word_data),
    .fifo_free      (fifo_free),
    .fab_reset_seen (fab_reset_seen),
    .fifo_write     (fifo_write),
    .fifo_word      (fifo_word),
    .bins_dropped   (bins_dropped)
  );

  // OUTPUT FIFO
  out_fifo u_fifo (
    .clk_smp        (clk_smp),
    .rst_smp_n      (smp_rst_n),
    .scan_en        (scan_en),
    .clk_fab        (clk_fab),
    .rst_fab_n      (fab_rst_n),
    .write          (fifo_write),
    .write_word     (fifo_word),
    .rng_ready      (rng_ready),
    .free_count     (fifo_free),
    .fab_reset_seen (fab_reset_seen),
    .rng_valid      (rng_valid),
    .rng_data       (rng_data),
    .rng_lane       (rng_lane),
    .rng_last       (rng_last)
  );

  // REGISTER RING
  logic [15:0] ring_address;
  logic        ring_write;
  logic [31:0] ring_write_data;
  logic        ring_reject_seen;
  logic [31:0] ring_read_data;
  logic        ring_write_reject;

  ring_if u_ring (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .address        (ring_address),
    .write          (ring_write),
    .write_data     (ring_write_data),
    .reject_seen    (ring_reject_seen),
    .read_data      (ring_read_data),
    .write_reject   (ring_write_reject)
  );

  // SETTINGS AND STATUS HANDSHAKES
  logic             settings_request;
  logic [9:0]       settings_address;
  logic [31:0]      settings_data;
  logic             settings_acknowledge;
  logic             status_request;
  logic [LANES+1:0] status_flags;
  logic [15:0]      status_pps_ignored;
  logic [15:0]      status_pps_missed;
  logic [31:0]      status_bins_dropped;
  logic [31:0]      status_adc_overrange;
  logic [15:0]      status_block_cycles;
  logic             status_acknowledge;

  reg_map #(.LANES(LANES)) u_map (
    .clk                  (clk_ring),
    .rst_n                (ring_rst_n),
    .address              (ring_address),
    .write                (ring_write),
    .write_data           (ring_write_data),
    .reject_seen          (ring_reject_seen),
    .read_data            (ring_read_data),
    .write_reject         (ring_write_reject),
    .settings_request     (settings_request),
    .settings_address     (settings_address),
    .settings_data        (settings_data),
    .settings_acknowledge (settings_acknowledge),
    .status_request       (status_request),
    .status_flags         (status_flags),
    .status_pps_ignored   (status_pps_ignored),
    .status_pps_missed    (status_pps_missed),
    .status_bins_dropped  (status_bins_dropped),
    .status_adc_overrange (status_adc_overrange),
    .status_block_cycles  (status_block_cycles),
    .status_acknowledge   (status_acknowledge),
    .smp_reset_n          (smp_rst_n)
  );

  cfg_smp #(.LANES(LANES)) u_cfg (
    .clk                  (clk_smp),
    .rst_n                (smp_rst_n),
    .scan_en              (scan_en),
    .ring_reset_n         (ring_rst_n),
    .settings_request     (settings_request),
    .settings_address     (settings_address),
    .settings_data        (settings_data),
    .settings_acknowledge (settings_acknowledge),
    .slot_armed           (slot_armed),
    .slot_length          (slot_length),
    .slot_start           (slot_start),
    .slot_freq            (slot_freq),
    .slot_rate            (slot_rate),
    .pps_period           (pps_period),
    .pps_tolerance        (pps_tolerance),
    .ashift               (ashift),
    .threshold            (threshold),
    .blank_enable         (blank_enable),
    .gain_hold            (gain_hold),
    .gain_decay           (gain_decay),
    .gain_enable          (gain_enable),
    .gain_headroom        (gain_headroom),
    .gain_settle          (gain_settle),
    .coef_write           (coef_write),
    .coef_address         (coef_address),
    .coef_data            (coef_data),
    .time_valid           (time_valid),
    .lane_busy            (lane_busy),
    .pps_ignored          (pps_ignored),
    .pps_missed           (pps_missed),
    .bins_dropped         (bins_dropped),
    .block_cycles_max     (block_cycles_max),
    .overrange_seen       (overrange_seen),
    .status_request       (status_request),
    .status_flags         (status_flags),
    .status_pps_ignored   (status_pps_ignored),
    .status_pps_missed    (status_pps_missed),
    .status_bins_dropped  (status_bins_dropped),
    .status_adc_overrange (status_adc_overrange),
    .status_block_cycles  (status_block_cycles),
    .status_acknowledge   (status_acknowledge)
  );

  // SCAN
  // The chains are stitched after synthesis, which rewires these ports.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = 16'd0;

endmodule
