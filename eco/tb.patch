diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -153,10 +153,23 @@
            default, the working copy and the model go on), ``rst_fab_n``
            alone in a decay count and under the settled carrier (no effect),
            ``rst_smp_n`` alone (after ``STATUS`` bit 1 the reloaded ``h``
-           blocks again).
+           blocks again). Then ``GAIN.settle`` (``s``, release 2.3) with
+           hold 1 and decay 4, read back at 1 and 0. An isolated step, four
+           steps in consecutive cycles and three two cycles apart, each with
+           its steps down, at ``s`` 1 and 0, with every edge of
+           ``adc_blank`` compared with the changes. ``s`` written to 1 and
+           back to 0 while the loop steps up and down every four edges, where
+           the cycle after each pair must be blanked from one edge on and
+           then no longer, each switch falling within its write.
+           ``rst_smp_n`` alone just after the edge that drives a step, an
+           overrange in the first sample after the release (its step blanked
+           one cycle only, before the reload), and the reloaded ``s`` acting
+           again. ``rst_ring_n`` alone (``GAIN`` reads the default, the
+           working ``s`` and the model go on). Ends with ``GAIN`` at its
+           default.
 regmap     ``CONFIG`` reads 6. Every register's default, read and write with
-           unused bits (``GAIN`` also at each ``h``, slots 0 to 5 at 0x0200 to
-           0x0253), writes
+           unused bits (``GAIN`` also at each ``h``, writable mask
+           0x01311FFF with ``s``, slots 0 to 5 at 0x0200 to 0x0253), writes
            to read-only and unmapped words, ``COEF`` reads, forwarding with
            the hop count, served packets unchanged, short runs, bytes after
            the seventh, the rejected bit and ``WRITES_REJECTED``, and
@@ -214,9 +227,10 @@
 after edge ``E2`` reaches the sample taken at ``E2 + 2``.
 
 The gain loop model mirrors ``GainLoop`` of ``model/buea_model.py`` on the
-pins, with the working ``GAIN`` that the bench has written, and is compared
-with ``adc_atten`` and ``adc_blank`` at every edge. It stops at a ``GAIN``
-write and at ``rst_smp_n``, and restarts once the loop is idle at 0 with
+pins, with the working ``GAIN`` that the bench has written, ``settle``
+included, and is compared with ``adc_atten`` and ``adc_blank`` at every
+edge. It stops at a ``GAIN`` write and at ``rst_smp_n``, and restarts once
+the loop is idle at 0 with
 quiet samples, where the phase of the decay count cannot matter. Writes that
 land at a cycle the bench cannot see are checked by their effect alone.
 
@@ -230,8 +244,14 @@
 * ``rng_data``, ``rng_lane`` and ``rng_last`` hold while ``rng_valid`` is high
   and ``rng_ready`` low (assertion), and no output is unknown after reset.
 * ``adc_atten`` and ``adc_blank`` are 0 in ``rst_smp_n`` and at the first
-  three sampling edges after it, and ``adc_blank`` is high exactly when
-  ``adc_atten`` changes.
+  three sampling edges after it. ``adc_blank`` is high when ``adc_atten``
+  changes, and low when neither this edge nor the last one saw a change.
+  In the cycle after a change that is not followed by another, it must
+  equal the working ``GAIN.settle`` as the bench knows it. While a write of
+  the field or the reload after ``rst_smp_n`` may land, either value is
+  taken, and the ``gain`` run judges those cycles by their pattern. Every
+  run other than ``gain`` and ``regmap`` keeps the field at 0, so there the
+  check is the one of release 2.2.
 * Register answers: a served write returns its bytes with the served bit
   set, a read returns the value in bytes 3 to 6, and the count of rejected
   answers must match ``WRITES_REJECTED``.
@@ -337,6 +357,22 @@
 * The block-cycle checks of ``reset_smp``, ``reset_ring``, ``resets_all``,
   ``pps``, ``gain`` and ``regmap`` with the bench's limit set to 398 (one
   error each, ``BLOCK_CYCLES 399``).
+* The ``GAIN.settle`` checks of release 2.3, each on one edit of a scratch
+  copy of the patched RTL or bench. The settle term taken out of
+  ``adc_blank``, ``blank_settle`` loaded from ``adc_blank``, and the working
+  field loaded in the ``EXCISION`` branch all stopped ``gain`` at the error
+  limit from the first step with ``s`` 1. The term without ``gain_settle``
+  failed ``gain``, ``reset_smp`` and ``resets_all`` on the check of every
+  run. A working field that never clears failed from the first step after
+  the write of 0. Without the reset of ``u_cfg.gain_settle``, the step after
+  ``rst_smp_n`` was blanked for two cycles (two errors). Without the reset of
+  ``u_map.gain_settle``, ``GAIN`` read 0x01011410 after ``rst_ring_n`` (one
+  error, while ``regmap`` passed). Bit 24 left out of the map's word failed
+  the read-back in ``gain`` and ``regmap``, and left out of the reload alone
+  it failed the steps after the reload. The write in traffic failed with its
+  switch allowed only up to 40 edges after the write started, and the check
+  that a step leaves as ``rst_smp_n`` asserts with the reset two edges later
+  (one error each).
 
 Known survivors
 ---------------
@@ -418,6 +454,13 @@
   survivor. The staging occupancy check above measured at most 39 words. No
   run was added to the bench for it.
 
+On the patched RTL of release 2.3, ``make settle-bench`` caught 30 of 30
+mutants of the default draw over all modules and 18 of 20 in control logic,
+the two survivors being ``turn_active`` and the staging word gate above, and
+the runs covered 98.1% of the lines and 97.9% of the branches. That draw put
+no mutant on the lines of ``GAIN.settle``, so the edits listed under Seen to
+fail stand in for it.
+
 Running
 -------
 
@@ -431,7 +474,13 @@
 twelve runs in 19.4 to 22.3 s together on the RTL, depending on the load of
 the machine (20.9 s in the run with mutants and coverage). ``rate_min``,
 ``holdoff`` and ``reset_cic`` take 2.3 to 4.7 s each and ``gain`` 0.1 s.
-Every run also passed from a random start (seed 5) and from all ones.
+Every run also passed from a random start (seed 5) and from all ones. The
+settle sections of release 2.3 lengthen ``gain`` from 349 us to 388 us of
+simulated time. In ``make settle-bench`` on four cores of a loaded machine
+the twelve runs took 70 s together, with ``holdoff`` at 12.8 s and ``gain``
+at 0.9 s, and the frozen and the patched bench ran ``holdoff`` equally fast
+side by side. On the patched RTL too, every run passed from a random start
+(seed 5) and from all ones.
 
 The bench sets no timescale, and the sign-off builds it with 1ns/1ps. Give
 the simulator the same. At a precision of 1 ns ``clk_smp`` runs at 10 ns, and
diff -ruN a/tb/buea_crx_tb.sv b/tb/buea_crx_tb.sv
--- a/tb/buea_crx_tb.sv
+++ b/tb/buea_crx_tb.sv
@@ -258,8 +258,18 @@
     logic [4:0] value;
   } atten_change_t;
 
+  typedef struct {
+    longint edge_number;
+    logic   blank;
+  } settle_probe_t;
+
   atten_change_t atten_changes [$];
   longint        blank_cycles = 0;          // cycles with adc_blank high
+  longint        blank_edges [$];           // edges that sample adc_blank high
+  settle_probe_t settle_probes [$];         // adc_blank in the cycle after each change of adc_atten
+  bit            settle_expect = 1'b0;      // working GAIN.settle
+  bit            settle_known = 1'b1;       // 0 while a write or the reload may change it
+  bit            atten_moved = 1'b0;        // adc_atten changed at the last edge
 
   // GAIN LOOP MODEL
   // A mirror of GainLoop in model/buea_model.py, run at every clk_smp edge on
@@ -275,6 +285,7 @@
   logic        gm_ovr_port = 1'b0;
   logic [4:0]  gm_state = '0;
   logic        gm_changed = 1'b0;
+  logic        gm_blank_settle = 1'b0;
   int          gm_hold_count = 0;
   longint      gm_quiet_count = 0;
   logic [4:0]  gm_atten = '0;
@@ -285,6 +296,7 @@
     gm_ovr_port = 1'b0;
     gm_state = '0;
     gm_changed = 1'b0;
+    gm_blank_settle = 1'b0;
     gm_hold_count = 0;
     gm_quiet_count = 0;
     gm_atten = '0;
@@ -317,7 +329,8 @@
       next_state = gm_state;
     end
     gm_atten = gm_state;
-    gm_blank = gm_changed;
+    gm_blank = gm_changed || (gm_gain[24] && gm_blank_settle);
+    gm_blank_settle = gm_changed;
     gm_changed = next_state != gm_state;
     gm_state = next_state;
     if (!enable) begin
@@ -379,8 +392,16 @@
         if ($isunknown({adc_atten, adc_blank})) begin
           fail("adc_atten or adc_blank unknown out of reset");
         end
-        if (adc_blank !== (adc_atten != atten_previous)) begin
-          fail($sformatf("adc_blank %b while adc_atten goes %0d to %0d", adc_blank, atten_previous, adc_atten));
+        if (adc_atten != atten_previous || !atten_moved) begin
+          if (adc_blank !== (adc_atten != atten_previous)) begin
+            fail($sformatf("adc_blank %b while adc_atten goes %0d to %0d", adc_blank, atten_previous, adc_atten));
+          end
+        end else begin
+          settle_probes.push_back('{smp_edge + 1, adc_blank});
+          if (settle_known && adc_blank !== settle_expect) begin
+            fail($sformatf("adc_blank %b in the cycle after a change of adc_atten, GAIN.settle %b", adc_blank,
+                           settle_expect));
+          end
         end
         if (atten_must_stay_zero && adc_atten != 5'd0) begin
           fail($sformatf("adc_atten %0d without overrange", adc_atten));
@@ -391,11 +412,13 @@
       end
       if (adc_blank === 1'b1) begin
         blank_cycles++;
+        blank_edges.push_back(smp_edge + 1);
       end
       if (ready_now >= 3 && adc_ovr === 1'b1) begin
         ovr_accepted++;
       end
     end
+    atten_moved = ready_now > 3 && adc_atten != atten_previous;
     atten_previous = adc_atten;
     smp_ready <= ready_now;
     smp_edge <= smp_edge + 1;
@@ -1742,6 +1765,7 @@
     host.expect_register(ADDR_ADC_OVR, ovr_accepted, "ADC_OVR");
 
     run_gain_headroom();
+    run_gain_settle();
     time_first_block();
   endtask
 
@@ -1755,9 +1779,14 @@
   // stops comparing until gain_model_start.
   task automatic gain_write(logic [31:0] word);
     gm_check = 1'b0;
+    if (settle_expect != word[24]) begin
+      settle_known = 1'b0;
+    end
     host.write_accepted(ADDR_GAIN, word);
     #1us;
     gm_gain = word;
+    settle_expect = word[24];
+    settle_known = 1'b1;
   endtask
 
   // Waits for an idle loop on quiet samples and restarts the model there.
@@ -2190,6 +2219,267 @@
     wait_smp(4);
   endtask
 
+  // GAIN SETTLE
+  // With GAIN.settle set, adc_blank also covers the cycle after each change of
+  // adc_atten. The sections below run after the headroom sections.
+  localparam int SETTLE_DECAY = 4;
+
+  // The edges that sample adc_blank high must be exactly the changes and, with
+  // settle, the edge after each.
+  function automatic void expect_blanks(longint changes [$], bit settle, string what);
+    bit     wanted [longint];
+    longint expected [$];
+    bit     good;
+
+    foreach (changes[index]) begin
+      wanted[changes[index]] = 1'b1;
+      if (settle) begin
+        wanted[changes[index] + 1] = 1'b1;
+      end
+    end
+    foreach (wanted[edge_number]) begin
+      expected.push_back(edge_number);
+    end
+    good = expected.size() == blank_edges.size();
+    foreach (expected[index]) begin
+      if (good && blank_edges[index] != expected[index]) begin
+        good = 1'b0;
+      end
+    end
+    if (!good) begin
+      string seen;
+      string text;
+      seen = "";
+      text = "";
+      foreach (blank_edges[index]) begin
+        seen = {seen, $sformatf(" %0d", blank_edges[index])};
+      end
+      foreach (expected[index]) begin
+        text = {text, $sformatf(" %0d", expected[index])};
+      end
+      fail($sformatf("%s: adc_blank high at edges%s, expected%s", what, seen, text));
+    end
+  endfunction
+
+  // Item: an isolated step, four steps in consecutive cycles and three steps
+  // two cycles apart, each followed by steps down 2**d edges apart. The loop
+  // must be idle, with hold 1 and decay SETTLE_DECAY.
+  task automatic settle_steps(bit settle, string what);
+    localparam longint PERIOD = 1 << SETTLE_DECAY;
+    longint start;
+    longint edges [$];
+    int     values [$];
+
+    wait_smp(2);
+    start = this_edge() + 8;
+    fe_put(start, 0, 1'b1, 1'b1);
+    for (int index = 0; index < 4; index++) begin
+      fe_put(start + 40 + index, 0, 1'b1, 1'b1);
+    end
+    for (int index = 0; index < 3; index++) begin
+      fe_put(start + 130 + 2 * index, 0, 1'b1, 1'b1);
+    end
+    edges = '{start + 3, start + 3 + PERIOD};
+    values = '{1, 0};
+    for (int index = 0; index < 4; index++) begin
+      edges.push_back(start + 43 + index);
+      values.push_back(index + 1);
+    end
+    for (int index = 0; index < 4; index++) begin
+      edges.push_back(start + 46 + PERIOD * (index + 1));
+      values.push_back(3 - index);
+    end
+    for (int index = 0; index < 3; index++) begin
+      edges.push_back(start + 133 + 2 * index);
+      values.push_back(index + 1);
+    end
+    for (int index = 0; index < 3; index++) begin
+      edges.push_back(start + 137 + PERIOD * (index + 1));
+      values.push_back(2 - index);
+    end
+    atten_changes.delete();
+    blank_edges.delete();
+    wait_until_edge(start + 137 + 4 * PERIOD);
+    expect_changes(edges, values, $sformatf("%s, settle %0d", what, settle));
+    expect_blanks(edges, settle, $sformatf("%s, settle %0d", what, settle));
+    fe_clear();
+  endtask
+
+  // Item: settle written 0 to 1 and back while the loop steps up and down in
+  // consecutive cycles every four edges. The cycle after each pair is blanked
+  // from one edge on, and no longer from a later one, each within its write.
+  task automatic settle_write_in_traffic();
+    localparam int SPAN = 800;
+    longint start;
+    longint write_start [2];
+    longint write_end [2];
+    longint switch_edge [2];
+    int     probes;
+    int     phase;
+    bit     good;
+    string  text;
+
+    gain_write(gain_word(1, 0, 1, 0));
+    gain_model_start("settle written in traffic");
+    start = this_edge() + 8;
+    for (int index = 0; index < SPAN; index += 4) begin
+      fe_put(start + index, 0, 1'b1);
+    end
+    settle_probes.delete();
+    wait_until_edge(start + 40);
+    for (int write = 0; write < 2; write++) begin
+      bit value;
+
+      value = write == 0;
+      gm_check = 1'b0;
+      settle_known = 1'b0;
+      write_start[write] = this_edge();
+      host.write_accepted(ADDR_GAIN, gain_word(1, 0, 1, 0, value));
+      write_end[write] = this_edge();
+      wait_smp(10);
+      gm_gain = gain_word(1, 0, 1, 0, value);
+      settle_expect = value;
+      settle_known = 1'b1;
+      wait_smp(2);
+      gm_check = 1'b1;
+      wait_smp(100);
+    end
+    wait_until_edge(start + SPAN + 8);
+
+    // the probes run 0, then 1 from switch_edge[0], then 0 from switch_edge[1]
+    good = 1'b1;
+    probes = 0;
+    phase = 0;
+    switch_edge = '{-1, -1};
+    foreach (settle_probes[index]) begin
+      if (settle_probes[index].edge_number < start || settle_probes[index].edge_number >= start + SPAN + 8) begin
+        continue;
+      end
+      probes++;
+      if (settle_probes[index].edge_number != start + 5 + 4 * (probes - 1)) begin
+        good = 1'b0;
+      end
+      if (phase < 2 && settle_probes[index].blank === (phase == 0)) begin
+        switch_edge[phase] = settle_probes[index].edge_number;
+        phase++;
+      end else if (settle_probes[index].blank !== (phase == 1)) begin
+        good = 1'b0;
+      end
+    end
+    for (int write = 0; write < 2; write++) begin
+      if (switch_edge[write] < write_start[write] + 30 || switch_edge[write] > write_end[write] + 8) begin
+        good = 1'b0;
+      end
+    end
+    text = $sformatf("blanked from edge %0d (write %0d to %0d), not from %0d (write %0d to %0d)", switch_edge[0],
+                     write_start[0], write_end[0], switch_edge[1], write_start[1], write_end[1]);
+    if (!good || probes != SPAN / 4) begin
+      fail($sformatf("settle written in traffic: %0d probes, %s", probes, text));
+    end else begin
+      note({"settle written in traffic: ", text});
+    end
+    fe_clear();
+  endtask
+
+  // Item: rst_smp_n alone while the loop climbs one step in four edges, cutting
+  // the cycle after a step, then rst_ring_n alone.
+  task automatic settle_resets();
+    logic [31:0] word;
+    longint      start;
+    longint      reset_edge;
+    longint      first_edge;
+    bit          found;
+
+    word = gain_word(1, SETTLE_DECAY, 1, 0, 1'b1);
+    gain_write(word);
+    gain_model_start("settle before rst_smp_n");
+    start = this_edge() + 8;
+    for (int index = 0; index <= 104; index += 4) begin
+      fe_put(start + index, 0, 1'b1);
+    end
+
+    // The reset asserts just after the edge that drives a step, so the
+    // register of the cycle after it is cleared before that cycle.
+    wait_until_edge(start + 96);
+    @(posedge clk_smp);
+    #2.2ns;
+    while ((this_edge() - 1 - start) % 4 != 2) begin
+      @(posedge clk_smp);
+      #2.2ns;
+    end
+    reset_edge = this_edge() - 1;
+    if (adc_blank !== 1'b1) begin
+      fail($sformatf("no step leaves at edge %0d, where rst_smp_n is to cut the cycle after it", reset_edge));
+    end
+    settle_known = 1'b0;
+    pulse_smp_reset(200ns);
+    fe_clear();
+
+    // The first sample after the release overranges. The reload sends three
+    // words ahead of GAIN, each a whole handshake, so the working settle is
+    // still 0 when that step leaves.
+    first_edge = this_edge() + 2;
+    fe_put(first_edge, 0, 1'b1, 1'b1);
+    atten_changes.delete();
+    blank_edges.delete();
+    settle_probes.delete();
+    wait_until_edge(first_edge + 8);
+    found = 1'b0;
+    foreach (settle_probes[index]) begin
+      if (settle_probes[index].edge_number == first_edge + 4) begin
+        found = 1'b1;
+        if (settle_probes[index].blank !== 1'b0) begin
+          fail("adc_blank high in the cycle after the first step after rst_smp_n, before the reload");
+        end
+      end
+    end
+    if (atten_changes.size() != 1 || atten_changes[0].edge_number != first_edge + 3 || !found
+        || blank_edges.size() != 1 || blank_edges[0] != first_edge + 3) begin
+      fail($sformatf("rst_smp_n after edge %0d: overrange at edge %0d gave changes%s and %0d blanked cycles",
+                     reset_edge, first_edge, changes_text(), blank_edges.size()));
+    end
+
+    // the reload brings settle back
+    note($sformatf("rst_smp_n after edge %0d with settle: the step of the overrange at edge %0d blanked one cycle",
+                   reset_edge, first_edge));
+    wait_loaded("after rst_smp_n with settle");
+    host.expect_register(ADDR_GAIN, word, "GAIN map after rst_smp_n with settle");
+    settle_expect = 1'b1;
+    settle_known = 1'b1;
+    gain_model_start("settle after the reload");
+    settle_steps(1'b1, "after rst_smp_n and the reload");
+
+    // rst_ring_n: the ring side reads 0, the working copy keeps settle
+    #3.1ns;
+    pulse_ring_reset(200ns);
+    host.expect_register(ADDR_GAIN, GAIN_DEFAULT, "GAIN after rst_ring_n with settle");
+    settle_steps(1'b1, "after rst_ring_n");
+    if (!gm_check) begin
+      fail("the gain model stopped across rst_ring_n");
+    end
+  endtask
+
+  task automatic run_gain_settle();
+    fe_clear();
+    fe_mode = FE_SCHEDULE;
+    for (int settle = 1; settle >= 0; settle--) begin
+      logic [31:0] word;
+
+      word = gain_word(1, SETTLE_DECAY, 1, 0, 1'(settle));
+      gain_write(word);
+      host.expect_register(ADDR_GAIN, word, "GAIN.settle read back");
+      gain_model_start("settle steps");
+      settle_steps(1'(settle), "steps");
+    end
+    note("settle: isolated steps, four in consecutive cycles and three two cycles apart, at settle 1 and 0");
+    settle_write_in_traffic();
+    settle_resets();
+    gain_write(GAIN_DEFAULT);
+    fe_mode = FE_OFF;
+    gm_check = 1'b0;
+    wait_smp(4);
+  endtask
+
   // Raw runs for the ring's own rules.
   task automatic ring_run(input logic [7:0] bytes [$], output ring_run_t run, output bit found);
     host.wait_node_ready();
@@ -2233,6 +2523,7 @@
 
     // read and write with unused bits
     patterns = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0000_0000};
+    settle_known = 1'b0;
     for (int slot = 0; slot <= LANES_EXPECTED; slot++) begin
       for (int register = 0; register < 4; register++) begin
         address = (slot == LANES_EXPECTED) ? ADDR_PPS_PERIOD + 16'(register) : slot_address(slot, register);
@@ -2253,6 +2544,8 @@
     host.write_accepted(ADDR_PPS_PERIOD, PPS_PERIOD_DEFAULT);
     host.write_accepted(ADDR_PPS_TOL, PPS_TOL_DEFAULT);
     host.write_accepted(ADDR_EXCISION, EXCISION_DEFAULT);
+    settle_expect = 1'b0;
+    settle_known = 1'b1;
 
     // read-only and unmapped words are served and keep their values
     read_only = '{ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_PPS_IGNORED, ADDR_PPS_MISSED, ADDR_BINS_DROPPED,
diff -ruN a/tb/buea_crx_tb_pkg.sv b/tb/buea_crx_tb_pkg.sv
--- a/tb/buea_crx_tb_pkg.sv
+++ b/tb/buea_crx_tb_pkg.sv
@@ -51,9 +51,10 @@
   localparam logic [31:0] GAIN_FAST = 32'h00010201;   // enabled, decay 2, hold 1
   localparam logic [31:0] GAIN_OFF = 32'h00000201;    // disabled
 
-  // GAIN fields: bits 7:0 hold, 12:8 decay, 16 enable, 21:20 headroom
-  function automatic logic [31:0] gain_word(bit enable, int decay, int hold, int headroom);
-    return (32'(enable) << 16) | (32'(headroom & 3) << 20) | (32'(decay & 31) << 8) | 32'(hold & 255);
+  // GAIN fields: bits 7:0 hold, 12:8 decay, 16 enable, 21:20 headroom, 24 settle
+  function automatic logic [31:0] gain_word(bit enable, int decay, int hold, int headroom, bit settle = 1'b0);
+    return (32'(settle) << 24) | (32'(enable) << 16) | (32'(headroom & 3) << 20) | (32'(decay & 31) << 8)
+           | 32'(hold & 255);
   endfunction
 
   // A sample that does not fit in 14 - h signed bits, never with h = 0.
@@ -87,7 +88,7 @@
       ADDR_PPS_PERIOD: return 32'h07FFFFFF;
       ADDR_PPS_TOL: return 32'h0000FFFF;
       ADDR_EXCISION: return 32'h000001FF;
-      ADDR_GAIN: return 32'h00311FFF;
+      ADDR_GAIN: return 32'h01311FFF;
       default: return 32'h0;
     endcase
   endfunction
