// Shift test that passes a stored pattern through every scan chain of a netlist.
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 1 << 16;
  localparam real HALF_PERIOD = 20.0;     // 25 MHz on every clock

  logic              shift_clock = 1'b1;
  logic [13:0]       adc_data = '0;
  logic              adc_ovr = 1'b0;
  logic [4:0]        adc_atten;
  logic              adc_blank;
  logic              pps_in = 1'b0;
  logic [31:0]       rng_data;
  logic [2:0]        rng_lane;
  logic              rng_last;
  logic              rng_valid;
  logic              rng_ready = 1'b1;
  logic [7:0]        ring_in_data = '0;
  logic              ring_in_valid = 1'b0;
  logic [7:0]        ring_out_data;
  logic              ring_out_valid;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string             pattern_file;
  string             trace_file;
  int                cycles;
  int                trace;

  always #(HALF_PERIOD) shift_clock = ~shift_clock;

  // Resets are held released. Test mode takes them past their synchronisers,
  // so no flop is cleared while the chains shift.
  buea_crx dut (
    .clk_smp(shift_clock),
    .rst_smp_n(1'b1),
    .adc_data(adc_data),
    .adc_ovr(adc_ovr),
    .adc_atten(adc_atten),
    .adc_blank(adc_blank),
    .pps_in(pps_in),
    .clk_fab(shift_clock),
    .rst_fab_n(1'b1),
    .rng_data(rng_data),
    .rng_lane(rng_lane),
    .rng_last(rng_last),
    .rng_valid(rng_valid),
    .rng_ready(rng_ready),
    .clk_ring(shift_clock),
    .rst_ring_n(1'b1),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT
  // Each falling edge records scan_out and then presents the next pattern
  // word, which the following rising edge takes into the first flops.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) $fatal(1, "FLUSH: +pattern=FILE is missing");
    if (!$value$plusargs("trace=%s", trace_file)) $fatal(1, "FLUSH: +trace=FILE is missing");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "FLUSH: +cycles=N is missing");
    if (cycles < 1 || cycles > MAX_CYCLES) $fatal(1, "FLUSH: %0d cycles is out of range", cycles);

    $readmemb(pattern_file, pattern, 0, cycles - 1);
    if ($isunknown(pattern[cycles - 1])) $fatal(1, "FLUSH: %s holds fewer than %0d words", pattern_file, cycles);
    trace = $fopen(trace_file, "w");
    if (trace == 0) $fatal(1, "FLUSH: cannot write %s", trace_file);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
    end

    $fdisplay(trace, "end %0d", cycles);
    $fclose(trace);
    $display("FLUSH DONE %0d cycles", cycles);
    $finish;
  end

endmodule
