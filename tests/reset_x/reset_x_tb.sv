// Four-state check that no control output or clock gate is unknown after reset.
`timescale 1ns/1ps
module reset_x_tb;
  import reset_x_pkg::*;

  // six lanes of 48 staging words, two comb gates and the lane gate, then
  // 32 FIFO words, the settings gate and the three block gates
  localparam int GATES_EXPECTED = 342;

  logic        clk_smp = 1'b0;
  logic        clk_fab = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_smp_n;
  logic        rst_fab_n;
  logic        rst_ring_n;
  logic [13:0] adc_data;
  logic        adc_ovr;
  logic [4:0]  adc_atten;
  logic        adc_blank;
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
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  int          errors = 0;

  always #4.8828125 clk_smp = ~clk_smp;
  always #8 clk_fab = ~clk_fab;
  always #25 clk_ring = ~clk_ring;

  buea_crx dut (.*);

  // CONTROL OUTPUTS
  task automatic check_known(input string when);
    if ($isunknown(adc_atten) || $isunknown(adc_blank)) begin
      $display("RESETX FAIL %s: adc_atten=%b adc_blank=%b", when, adc_atten, adc_blank);
      errors++;
    end
    // the word's tags count only while it is valid
    if ($isunknown(rng_valid) || (rng_valid && ($isunknown(rng_last) || $isunknown(rng_lane)))) begin
      $display("RESETX FAIL %s: rng_valid=%b rng_last=%b rng_lane=%b", when, rng_valid, rng_last, rng_lane);
      errors++;
    end
    if ($isunknown(ring_out_valid)) begin
      $display("RESETX FAIL %s: ring_out_valid=%b", when, ring_out_valid);
      errors++;
    end
    if ($isunknown(scan_out)) begin
      $display("RESETX FAIL %s: scan_out=%b", when, scan_out);
      errors++;
    end
  endtask

  initial begin
    // inputs known, every register unknown
    adc_data = '0;
    adc_ovr = 1'b0;
    pps_in = 1'b0;
    rng_ready = 1'b1;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_smp_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_ring_n = 1'b0;

    // minimum reset lengths
    #200;
    rst_fab_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;

    // every domain out of its synchroniser
    #200;
    armed = 1'b1;
    check_known("after release");

    repeat (2000) begin
      @(posedge clk_smp);
      #1;
      check_known("running");
      if (errors > 20) break;
    end

    // CLOCK GATES
    armed = 1'b0;
    $display("RESETX gates %0d checked, %0d unknown", gates_checked, gates_failed);
    if (gates_checked == 0)
      $display("RESETX FAIL gates: no clock gate was watched");
    else if (gates_checked != GATES_EXPECTED)
      $display("RESETX FAIL gates: %0d watched, %0d expected", gates_checked, GATES_EXPECTED);

    if (errors == 0 && gates_failed == 0 && gates_checked == GATES_EXPECTED)
      $display("RESETX PASS");
    else
      $fatal(1, "RESETX FAIL: %0d unknown control outputs, %0d unknown clock gates, %0d of %0d gates watched",
             errors, gates_failed, gates_checked, GATES_EXPECTED);
    $finish;
  end

endmodule
