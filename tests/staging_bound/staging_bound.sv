// Occupancy watch on every lane staging, bound into lane_staging.
`ifndef STAGING_BOUND
`define STAGING_BOUND 42
`endif

package staging_bound_pkg;
  string paths[$];
  int    maxima[$];
  int    failures;

  function automatic int enrol(string path);
    paths.push_back(path);
    maxima.push_back(0);
    return paths.size() - 1;
  endfunction
endpackage

module staging_bound #(
  parameter int DEPTH = 48,
  parameter int BOUND = 42
) (
  input logic                         clk_free,
  input logic                         rst_n,
  input logic [$clog2(DEPTH + 1)-1:0] word_count
);
  import staging_bound_pkg::*;

  string   path;
  int      index;
  longint  cycle = 0;
  bit      reset_seen = 1'b0;
  bit      failed = 1'b0;

  initial begin
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 9);   // drop ".u_bound"
    index = enrol(path);
  end

  // One line a failure, then the run ends. An unknown count after the first
  // reset counts as a failure too, because the bound would then go unchecked.
  task automatic report(string what);
    failures++;
    failed = 1'b1;
    $display("STAGING FAIL %s cycle %0d count %0d bound %0d depth %0d: %s at %0.1f ns",
             path, cycle, word_count, BOUND, DEPTH, what, $realtime);
    $fatal(1, "staging occupancy check failed in %s", path);
  endtask

  always @(posedge clk_free) begin
    cycle <= cycle + 1;
  end

  always @(word_count or rst_n) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
    end
    if (reset_seen && rst_n && !failed) begin
      if ($isunknown(word_count)) begin
        report("unknown word_count");
      end else begin
        if (int'(word_count) > maxima[index]) begin
          maxima[index] = int'(word_count);
        end
        if (int'(word_count) >= DEPTH) begin
          report("word_count reaches DEPTH");
        end else if (int'(word_count) > BOUND) begin
          report("word_count above the bound");
        end
      end
    end
  end

  // also catches a count that wraps below zero
  below_depth : assert property (@(posedge clk_free) disable iff (!rst_n || !reset_seen) word_count < DEPTH)
    else report("assertion below_depth");
endmodule

// Summary at the end of the run, bound into the top of the design.
module staging_bound_report #(
  parameter int LANES = 6,
  parameter int BOUND = 42
) ();
  import staging_bound_pkg::*;

  final begin
    foreach (paths[lane]) begin
      $display("STAGING MAX %s %0d of %0d", paths[lane], maxima[lane], BOUND);
    end
    if (paths.size() != LANES) begin
      $display("STAGING FAIL %0d staging instances watched, expected %0d", paths.size(), LANES);
    end else if (failures != 0) begin
      $display("STAGING FAIL %0d of %0d lanes failed", failures, LANES);
    end else begin
      $display("STAGING PASS %0d lanes, bound %0d", LANES, BOUND);
    end
  end
endmodule

bind lane_staging staging_bound #(
  .DEPTH (DEPTH),
  .BOUND (`STAGING_BOUND)
) u_bound (
  .clk_free   (clk_free),
  .rst_n      (rst_n),
  .word_count (word_count)
);

bind buea_crx staging_bound_report #(
  .LANES (LANES),
  .BOUND (`STAGING_BOUND)
) u_staging_report ();
