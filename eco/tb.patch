diff --git a/tb/README.rst b/tb/README.rst
index f72fe4e..2b9f8a2 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -20,8 +20,9 @@ file                         contents
                              monitor of every byte that leaves the ring port
 ``tb/range_sink.sv``         host side of the range output: ``rng_ready``
                              patterns and a per-lane check of every word
-``tb/buea_crx_tb.sv``        clocks, resets, ADC and PPS drivers, gain
-                             monitor, case reader and the runs
+``tb/buea_crx_tb.sv``        clocks, resets, ADC front end, ADC and PPS
+                             drivers, gain monitor and gain loop model,
+                             case reader and the runs
 ``tb/clock_gate_check.sv``   idle check bound into every clock gate cell,
                              for the gate bench only
 ============================ ==============================================
@@ -111,14 +112,66 @@ gain       Step two edges after the overrange sample (assertion, within the
            four-cycle requirement), steps ``hold`` cycles apart up to 31,
            decay every ``2**decay`` cycles to 0, hold 1, loop disabled,
            ``adc_blank`` exactly in the cycle of each change, outputs 0 in
-           reset and for the first edges after it, ``ADC_OVR``.
-regmap     Every register's default, read and write with unused bits, writes
+           reset and for the first edges after it, ``ADC_OVR``. Then
+           ``GAIN.headroom`` (``h``), with the gain loop model compared at
+           every edge (see below). Limits: at each ``h`` from 1 to 3, the
+           samples ``2**(13-h)``, ``2**(13-h) - 1``, ``-2**(13-h)`` and
+           ``-2**(13-h) - 1`` taken at ``E + 2**d - 1`` and one edge
+           earlier, with the exact edge of the step down or its absence and
+           the later step, and the step's latency with ``h`` 3. Near full
+           with overrange: acts as an overrange alone, steps up two edges
+           later and counts once; near-full samples alone never step up and
+           never count in ``ADC_OVR``. ``GAIN.enable`` 0 with ``h`` 3: the
+           clipping carrier leaves the attenuation at 0. Writes in the count:
+           ``h`` changed while a 256-cycle count runs, the count carries on
+           and its limit sample is judged with the new ``h``; with decay 0 the
+           switch from ``h`` 0 to 1 is clean and falls within the write.
+           Hunting: the clipping carrier (clips at step 4, not at 5) from
+           attenuation 0 with decay 6 and hold 16. Prints
+           ``FIGURE hunt_blanks_hH N``, the blanked cycles in 16 decay
+           periods. With ``h`` 0 the loop must hunt between 4 and 5 (down
+           ``2**d`` to ``2**d + 4`` edges after each step up, up within half
+           a carrier period); ``h`` 1 written while it hunts settles it at 5;
+           with ``h`` 1 to 3 from attenuation 0 it climbs to 5 and stays
+           there. Resets with ``h`` 2: ``rst_ring_n`` alone (map reads the
+           default, the working copy and the model go on), ``rst_fab_n``
+           alone in a decay count and under the settled carrier (no effect),
+           ``rst_smp_n`` alone (after ``STATUS`` bit 1 the reloaded ``h``
+           blocks again).
+regmap     Every register's default, read and write with unused bits (``GAIN``
+           also at each ``h``), writes
            to read-only and unmapped words, ``COEF`` reads, forwarding with
            the hop count, served packets unchanged, short runs, bytes after
            the seventh, the rejected bit and ``WRITES_REJECTED``, and
            register access with ``test_mode`` high.
 ========== ==================================================================
 
+The sign-off allows twelve runs, so the headroom checks of release 1.2 are
+sections of ``gain`` rather than runs of their own.
+
+Gain loop model and front end
+-----------------------------
+
+The gain monitor logs each change of ``adc_atten`` at the first edge that
+samples the new value, so a step whose overrange sample is taken at edge ``S``
+is logged at ``S + 3``, and a step of the attenuation register at edge ``T``
+(``E + 2**d`` in the specification) at ``T + 2``.
+
+The headroom sections drive the ADC port from a front end instead of the
+usual drivers. It either plays a schedule of samples and ``adc_ovr`` bits for
+given sampling edges, or a steady sine of 16 samples a period behind the
+attenuator, whose peak falls by 1 dB per count of ``adc_atten`` (13789 at 0,
+8700 at 4, 7754 at 5) and which clips at full scale with ``adc_ovr`` high. The
+sine follows ``adc_atten`` as the front end's registers would: a change driven
+after edge ``E2`` reaches the sample taken at ``E2 + 2``.
+
+The gain loop model mirrors ``GainLoop`` of ``model/buea_model.py`` on the
+pins, with the working ``GAIN`` that the bench has written, and is compared
+with ``adc_atten`` and ``adc_blank`` at every edge. It stops at a ``GAIN``
+write and at ``rst_smp_n``, and restarts once the loop is idle at 0 with
+quiet samples, where the phase of the decay count cannot matter. Writes that
+land at a cycle the bench cannot see are checked by their effect alone.
+
 Checks in every run
 -------------------
 
@@ -178,6 +231,10 @@ hand to a scratch copy of the RTL:
   ``reset_smp`` still passed).
 * The gate check in ``gain`` with the test enable of the lane gates tied to 1
   (errors from the power-up reset on, while the main bench still passed).
+* The headroom sections of ``gain`` on the mutation check's ``h = 2`` arm of
+  the near-full decode stuck at 0, which the bench survived before them, and
+  the model comparison with the bench's own model judging ``h`` 2 as 3
+  (errors from the first limit trial at ``h`` 2).
 
 Known survivors
 ---------------
@@ -228,7 +285,9 @@ hand, build the RTL of ``rtl/files.f``, the two SRAM models of the PDK,
 with ``+test=NAME +period_ns=9.765625``. The gate bench adds
 ``tb/clock_gate_check.sv`` last. In the sign-off's bench check
 (``--only lock,design,bench,mutants,coverage``) the twelve runs took 15.9 s
-together on the RTL, ``reset_cic`` the longest at 2.9 s.
+together on the RTL, ``reset_cic`` the longest at 2.9 s. With the headroom
+sections (release 1.2) ``--only bench`` took 16.6 s, and ``gain`` simulates
+214 us in about 0.2 s.
 
 The bench sets no timescale, and the sign-off builds it with 1ns/1ps. Give
 the simulator the same. At a precision of 1 ns ``clk_smp`` runs at 10 ns, and
diff --git a/tb/buea_crx_tb.sv b/tb/buea_crx_tb.sv
index 873a26c..603c2a2 100644
--- a/tb/buea_crx_tb.sv
+++ b/tb/buea_crx_tb.sv
@@ -143,6 +143,76 @@ module buea_crx_tb;
   logic [13:0] adc_samples [MAX_SAMPLES];
   longint      pps_first_edge = -1;       // E_p of the case's first pulse
 
+  // ADC FRONT END
+  // FE_SCHEDULE drives the samples and overrange bits listed for their sampling
+  // edges, and fe_idle_data with adc_ovr low at every other edge. FE_CARRIER is
+  // a steady sine behind the attenuator: its amplitude falls by 1 dB per count
+  // of the adc_atten that the block drives, and it clips at full scale with
+  // adc_ovr high. The front end takes adc_atten at the edge after the one that
+  // drives it, so the sample taken at the edge after that is the first that the
+  // change reaches (E2 + 2 in the specification's terms).
+  typedef enum int {FE_OFF, FE_SCHEDULE, FE_CARRIER} front_end_t;
+
+  localparam int  CARRIER_PERIOD = 16;          // samples per period of the sine
+  localparam real CARRIER_PHASE = 0.3;          // radians at sampling edge 0
+  localparam real CARRIER_PEAK = 13789.0;       // at attenuation 0; 8700 at 4 and 7754 at 5
+  localparam int  CARRIER_CLIP_STEP = 4;        // the highest attenuation that still clips
+
+  front_end_t  fe_mode = FE_OFF;
+  logic        expect_step = 1'b0;              // adc_ovr sampled with this high must step adc_atten
+  bit          fe_driving = 1'b0;
+  logic [13:0] fe_idle_data = '0;
+  logic [13:0] fe_data_at [longint];
+  bit          fe_ovr_at [longint];
+  bit          fe_step_at [longint];              // adc_ovr here must step adc_atten (assertion)
+  real         carrier_peak [32];
+
+  initial begin
+    carrier_peak[0] = CARRIER_PEAK;
+    for (int step = 1; step < 32; step++) begin
+      carrier_peak[step] = carrier_peak[step - 1] * 0.8912509381337456;   // 10 ** (-1 / 20)
+    end
+  end
+
+  task automatic front_end_sample(input longint edge_number, output logic [13:0] data, output logic ovr);
+    if (fe_mode == FE_CARRIER) begin
+      int  step;
+      real value;
+      int  sample;
+      step = $isunknown(adc_atten) ? 0 : int'(adc_atten);
+      value = carrier_peak[step] * $sin(2.0 * 3.141592653589793 * real'(edge_number % CARRIER_PERIOD)
+                                         / real'(CARRIER_PERIOD) + CARRIER_PHASE);
+      sample = $rtoi(value);
+      ovr = 1'b0;
+      if (sample > 8191) begin
+        sample = 8191;
+        ovr = 1'b1;
+      end else if (sample < -8192) begin
+        sample = -8192;
+        ovr = 1'b1;
+      end
+      data = 14'(sample);
+    end else begin
+      data = fe_data_at.exists(edge_number) ? fe_data_at[edge_number] : fe_idle_data;
+      ovr = fe_ovr_at.exists(edge_number) ? fe_ovr_at[edge_number] : 1'b0;
+    end
+  endtask
+
+  function automatic void fe_put(longint edge_number, int data, bit ovr, bit step = 1'b0);
+    fe_data_at[edge_number] = 14'(data);
+    fe_ovr_at[edge_number] = ovr;
+    if (step) begin
+      fe_step_at[edge_number] = 1'b1;
+    end
+  endfunction
+
+  function automatic void fe_clear();
+    fe_data_at.delete();
+    fe_ovr_at.delete();
+    fe_step_at.delete();
+    fe_idle_data = '0;
+  endfunction
+
   // ADC AND PPS DRIVERS
   longint      pps_rise_edge = -1;
   longint      pps_fall_edge = -1;
@@ -152,12 +222,27 @@ module buea_crx_tb;
     longint next_edge;
 
     next_edge = smp_edge + 2;
-    if (pps_first_edge >= 0 && next_edge >= pps_first_edge && next_edge - pps_first_edge < case_samples) begin
-      adc_data <= adc_samples[next_edge - pps_first_edge];
-    end else if (adc_random) begin
-      adc_data <= 14'($urandom);
+    if (fe_mode != FE_OFF) begin
+      logic [13:0] fe_data;
+      logic        fe_ovr;
+      front_end_sample(next_edge, fe_data, fe_ovr);
+      adc_data <= fe_data;
+      adc_ovr <= fe_ovr;
+      expect_step <= fe_mode == FE_SCHEDULE && fe_step_at.exists(next_edge);
+      fe_driving = 1'b1;
     end else begin
-      adc_data <= '0;
+      if (fe_driving) begin
+        adc_ovr <= 1'b0;
+        expect_step <= 1'b0;
+        fe_driving = 1'b0;
+      end
+      if (pps_first_edge >= 0 && next_edge >= pps_first_edge && next_edge - pps_first_edge < case_samples) begin
+        adc_data <= adc_samples[next_edge - pps_first_edge];
+      end else if (adc_random) begin
+        adc_data <= 14'($urandom);
+      end else begin
+        adc_data <= '0;
+      end
     end
     if (next_edge == pps_rise_edge) begin
       pps_sync <= 1'b1;
@@ -174,10 +259,85 @@ module buea_crx_tb;
   } atten_change_t;
 
   atten_change_t atten_changes [$];
+  longint        blank_cycles = 0;          // cycles with adc_blank high
+
+  // GAIN LOOP MODEL
+  // A mirror of GainLoop in model/buea_model.py, run at every clk_smp edge on
+  // the pins. gm_gain is the working GAIN as the bench knows it. The model is
+  // compared with adc_atten and adc_blank while gm_check is set; a run sets
+  // gm_sync to restart it from an idle loop (attenuation 0 and at least GAIN.hold
+  // quiet samples), where the phase of the decay count does not matter.
+  // rst_smp_n stops the comparison, since the working copy is reloaded.
+  logic [31:0] gm_gain = GAIN_DEFAULT;
+  bit          gm_check = 1'b0;
+  bit          gm_sync = 1'b0;
+  logic [13:0] gm_data_port = '0;
+  logic        gm_ovr_port = 1'b0;
+  logic [4:0]  gm_state = '0;
+  logic        gm_changed = 1'b0;
+  int          gm_hold_count = 0;
+  longint      gm_quiet_count = 0;
+  logic [4:0]  gm_atten = '0;
+  logic        gm_blank = 1'b0;
+
+  function automatic void gm_reset();
+    gm_data_port = '0;
+    gm_ovr_port = 1'b0;
+    gm_state = '0;
+    gm_changed = 1'b0;
+    gm_hold_count = 0;
+    gm_quiet_count = 0;
+    gm_atten = '0;
+    gm_blank = 1'b0;
+  endfunction
+
+  // One edge: the pins sampled at it and the working GAIN of the cycle before.
+  function automatic void gm_edge(logic [13:0] data, logic ovr);
+    bit         enable;
+    int         hold;
+    longint     limit;
+    bit         full;
+    bit         step_up;
+    bit         step_down;
+    logic [4:0] next_state;
+
+    enable = gm_gain[16];
+    hold = int'(gm_gain[7:0]);
+    limit = (longint'(1) << gm_gain[12:8]) - 1;
+    full = near_full(gm_data_port, int'(gm_gain[21:20]));
+    step_up = gm_ovr_port && gm_state != 5'd31 && gm_hold_count == 0;
+    step_down = !gm_ovr_port && !full && gm_quiet_count >= limit && gm_state != 5'd0;
+    if (!enable) begin
+      next_state = '0;
+    end else if (step_up) begin
+      next_state = gm_state + 5'd1;
+    end else if (step_down) begin
+      next_state = gm_state - 5'd1;
+    end else begin
+      next_state = gm_state;
+    end
+    gm_atten = gm_state;
+    gm_blank = gm_changed;
+    gm_changed = next_state != gm_state;
+    gm_state = next_state;
+    if (!enable) begin
+      gm_hold_count = 0;
+    end else if (step_up && hold != 0) begin
+      gm_hold_count = hold - 1;
+    end else if (gm_hold_count != 0) begin
+      gm_hold_count--;
+    end
+    if (!enable || gm_ovr_port || full || gm_quiet_count >= limit) begin
+      gm_quiet_count = 0;
+    end else begin
+      gm_quiet_count++;
+    end
+    gm_data_port = data;
+    gm_ovr_port = ovr === 1'b1;
+  endfunction
   logic [4:0]    atten_previous = '0;
   int            ovr_accepted = 0;          // samples with adc_ovr high that the block takes
   bit            atten_must_stay_zero = 1'b0;
-  logic          expect_step = 1'b0;        // adc_ovr sampled with this high must step adc_atten
 
   always @(posedge clk_smp) begin
     int ready_now;
@@ -191,6 +351,24 @@ module buea_crx_tb;
     end
     smp_reset_between = !rst_smp_n;
 
+    // gain loop model: pins after the last edge against the model, then this edge
+    if (!rst_smp_n) begin
+      gm_check = 1'b0;
+    end
+    if (gm_sync) begin
+      gm_reset();
+      gm_sync = 1'b0;
+      gm_check = 1'b1;
+    end else if (gm_check && monitors_on && (adc_atten !== gm_atten || adc_blank !== gm_blank)) begin
+      fail($sformatf("edge %0d: adc_atten %0d adc_blank %b, the gain model (GAIN %08h) gives %0d %b",
+                     smp_edge + 1, adc_atten, adc_blank, gm_gain, gm_atten, gm_blank));
+    end
+    if (ready_now <= 2) begin
+      gm_reset();
+    end else begin
+      gm_edge(adc_data, adc_ovr);
+    end
+
     if (monitors_on) begin
       if (ready_now <= 3) begin
         if (adc_atten !== 5'd0 || adc_blank !== 1'b0) begin
@@ -211,6 +389,9 @@ module buea_crx_tb;
       if (adc_atten != atten_previous) begin
         atten_changes.push_back('{smp_edge + 1, adc_atten});
       end
+      if (adc_blank === 1'b1) begin
+        blank_cycles++;
+      end
       if (ready_now >= 3 && adc_ovr === 1'b1) begin
         ovr_accepted++;
       end
@@ -1443,6 +1624,453 @@ module buea_crx_tb;
     end
     settle_status();
     host.expect_register(ADDR_ADC_OVR, ovr_accepted, "ADC_OVR");
+
+    run_gain_headroom();
+  endtask
+
+  // GAIN HEADROOM
+  // The sections below run at the end of the gain run. Sampling edges are those
+  // of the gain monitor: a change that the block drives after edge N is logged at
+  // N + 1, so a step whose sample is taken at edge S is logged at S + 3, and a
+  // step of the attenuation register at edge T at T + 2.
+
+  // Writes GAIN and waits until the working copy has surely taken it. The model
+  // stops comparing until gain_model_start.
+  task automatic gain_write(logic [31:0] word);
+    gm_check = 1'b0;
+    host.write_accepted(ADDR_GAIN, word);
+    #1us;
+    gm_gain = word;
+  endtask
+
+  // Waits for an idle loop on quiet samples and restarts the model there.
+  task automatic gain_model_start(string what);
+    for (int count = 0; count < 20000 && (adc_atten !== 5'd0 || adc_blank !== 1'b0); count++) begin
+      @(posedge clk_smp);
+    end
+    if (adc_atten !== 5'd0) begin
+      fail($sformatf("%s: adc_atten %0d, the loop does not return to 0", what, adc_atten));
+    end
+    wait_smp(int'(gm_gain[7:0]) + 4);
+    gm_sync = 1'b1;
+    wait_smp(2);
+  endtask
+
+  function automatic string changes_text();
+    string text;
+    text = "";
+    foreach (atten_changes[index]) begin
+      text = {text, $sformatf(" %0d@%0d", atten_changes[index].value, atten_changes[index].edge_number)};
+    end
+    return (text == "") ? " none" : text;
+  endfunction
+
+  // The changes logged since atten_changes was emptied must be exactly these.
+  function automatic void expect_changes(longint edges [$], int values [$], string what);
+    bit good;
+    good = atten_changes.size() == edges.size();
+    foreach (edges[index]) begin
+      if (good && (atten_changes[index].edge_number != edges[index] || atten_changes[index].value != values[index])) begin
+        good = 1'b0;
+      end
+    end
+    if (!good) begin
+      string text;
+      text = "";
+      foreach (edges[index]) begin
+        text = {text, $sformatf(" %0d@%0d", values[index], edges[index])};
+      end
+      fail($sformatf("%s: adc_atten changes (value@edge)%s, expected%s", what, changes_text(), text));
+    end
+  endfunction
+
+  function automatic void expect_no_changes(string what);
+    if (atten_changes.size() != 0) begin
+      fail($sformatf("%s: adc_atten changes (value@edge)%s, expected none", what, changes_text()));
+    end
+  endfunction
+
+  // One overrange sample at edge S steps the attenuator from 0 to 1 and restarts
+  // the decay count at E = S + 1. The sample x is taken at edge
+  // E + 2**decay - 1 + offset, all others are 0. With offset 0 it arrives in the
+  // cycle in which the count reaches its limit. The register steps down at
+  // E + 2**decay, or, when x is near full, 2**decay edges after the edge that
+  // follows x.
+  task automatic decay_trial(int headroom, int decay, int x, int offset, string what);
+    longint period;
+    longint sample_edge;
+    longint count_edge;
+    longint x_edge;
+    longint down_edge;
+
+    period = longint'(1) << decay;
+    wait_smp(2);
+    sample_edge = this_edge() + 8;
+    count_edge = sample_edge + 1;
+    x_edge = count_edge + period - 1 + offset;
+    fe_put(sample_edge, 0, 1'b1, 1'b1);
+    fe_put(x_edge, x, 1'b0);
+    down_edge = near_full(14'(x), headroom) ? x_edge + 1 + period : count_edge + period;
+    atten_changes.delete();
+    wait_until_edge(down_edge + period + 8);
+    expect_changes('{sample_edge + 3, down_edge + 2}, '{1, 0},
+                   $sformatf("%s, h %0d decay %0d, x %0d at E + 2**d - 1 %s %0d", what, headroom, decay, x,
+                             offset < 0 ? "-" : "+", offset < 0 ? -offset : offset));
+    fe_clear();
+  endtask
+
+  // Item: samples at the limits of every h, at the limit of the count and one
+  // edge before it.
+  task automatic headroom_limits();
+    bit enabled;
+    int latency;
+
+    for (int headroom = 1; headroom <= 3; headroom++) begin
+      int decay;
+      int limit;
+      int values [4];
+
+      decay = headroom + 1;
+      limit = 1 << (13 - headroom);
+      values = '{limit, limit - 1, -limit, -limit - 1};
+      gain_write(gain_word(1, decay, 1, headroom));
+      gain_model_start("headroom limits");
+      foreach (values[index]) begin
+        decay_trial(headroom, decay, values[index], 0, "limit sample");
+        decay_trial(headroom, decay, values[index], -1, "sample before the limit");
+      end
+    end
+    note("headroom: samples at the limits of h 1 to 3 judged at the limit of the count");
+
+    // the step's latency with h set, from the bench's own overrange driver
+    fe_mode = FE_OFF;
+    wait_smp(4);
+    probe_gain(enabled, latency);
+    if (!enabled) begin
+      fail("GAIN with h 3 does not step the attenuator");
+    end
+    fe_mode = FE_SCHEDULE;
+  endtask
+
+  // Item: a sample with adc_ovr high that is also near full acts as an overrange
+  // alone; near-full samples alone never step up and are never counted.
+  task automatic headroom_with_overrange();
+    longint start;
+    int     counted;
+
+    gain_write(gain_word(1, 3, 1, 2));
+    gain_model_start("near full with overrange");
+    counted = ovr_accepted;
+
+    // near full alone at attenuation 0
+    start = this_edge() + 8;
+    for (int index = 0; index < 100; index++) begin
+      fe_put(start + index, (index % 2 == 0) ? 8191 : -8192, 1'b0);
+    end
+    atten_changes.delete();
+    wait_until_edge(start + 120);
+    expect_no_changes("near-full samples alone at attenuation 0");
+    fe_clear();
+
+    // near full with overrange, near full alone for 40 edges, then again both
+    start = this_edge() + 8;
+    fe_put(start, 8191, 1'b1, 1'b1);
+    for (int index = 1; index <= 40; index++) begin
+      fe_put(start + index, (index % 2 == 0) ? 8191 : 2048, 1'b0);
+    end
+    fe_put(start + 41, -8192, 1'b1, 1'b1);
+    atten_changes.delete();
+    wait_until_edge(start + 42 + 16 + 10);
+    expect_changes('{start + 3, start + 44, start + 52, start + 60}, '{1, 2, 1, 0},
+                   "near full with overrange, then near full alone");
+    if (ovr_accepted - counted != 2) begin
+      fail($sformatf("%0d samples with adc_ovr high seen by the bench, 2 driven", ovr_accepted - counted));
+    end
+    fe_clear();
+    settle_status();
+    host.expect_register(ADDR_ADC_OVR, ovr_accepted, "ADC_OVR after near-full samples");
+  endtask
+
+  // Item: GAIN.enable at 0 with h set.
+  task automatic headroom_disabled();
+    gain_write(gain_word(0, 2, 1, 3));
+    gain_model_start("loop disabled");
+    atten_changes.delete();
+    fe_mode = FE_CARRIER;
+    wait_smp(300);
+    fe_mode = FE_SCHEDULE;
+    begin
+      longint start;
+      start = this_edge() + 8;
+      fe_put(start, 8191, 1'b1, 1'b0);
+      fe_put(start + 1, 1024, 1'b0);
+      fe_put(start + 6, -1025, 1'b1);
+      wait_until_edge(start + 20);
+    end
+    expect_no_changes("carrier and overrange with GAIN.enable 0 and h 3");
+    fe_clear();
+    settle_status();
+    host.expect_register(ADDR_ADC_OVR, ovr_accepted, "ADC_OVR with the loop disabled");
+  endtask
+
+  // Item: a write that changes h while the count runs. The count carries on, and
+  // the sample at its limit is judged with the new h.
+  task automatic headroom_write_in_count();
+    localparam int DECAY = 8;
+    int     cases [5][3] = '{'{0, 2, 2048}, '{2, 0, 2048}, '{0, 3, 0}, '{3, 1, 1024}, '{1, 3, 1024}};
+    longint start;
+    longint write_start;
+    longint write_end;
+    longint toggles;
+    longint switch_edge;
+    bit     good;
+
+    foreach (cases[index]) begin
+      int     old_h;
+      int     new_h;
+      int     x;
+      longint down_edge;
+
+      old_h = cases[index][0];
+      new_h = cases[index][1];
+      x = cases[index][2];
+      gain_write(gain_word(1, DECAY, 1, old_h));
+      gain_model_start("write in the count");
+      gm_check = 1'b0;
+      start = this_edge() + 8;
+      fe_put(start, 0, 1'b1, 1'b1);
+      fe_put(start + (1 << DECAY), x, 1'b0);
+      atten_changes.delete();
+      wait_until_edge(start + 4);
+      host.write_accepted(ADDR_GAIN, gain_word(1, DECAY, 1, new_h));
+      if (this_edge() > start + 150) begin
+        fail($sformatf("the GAIN write returned at edge %0d, too late for a count from edge %0d", this_edge(),
+                       start + 1));
+      end
+      gm_gain = gain_word(1, DECAY, 1, new_h);
+      down_edge = start + 1 + (near_full(14'(x), new_h) ? 2 : 1) * (1 << DECAY);
+      wait_until_edge(down_edge + 12);
+      expect_changes('{start + 3, down_edge + 2}, '{1, 0},
+                     $sformatf("h %0d to %0d in the count, x %0d at the limit", old_h, new_h, x));
+      fe_clear();
+    end
+
+    // With decay 0 and hold 1, overrange in every other sample and 5000 in all,
+    // h 0 steps up and down at every edge. Once h 1 applies, 5000 is near full
+    // and the attenuator climbs one step in two edges. The switch must be clean.
+    gain_write(gain_word(1, 0, 1, 0));
+    gain_model_start("switch of h");
+    gm_check = 1'b0;
+    start = this_edge() + 8;
+    for (int index = 0; index < 500; index++) begin
+      fe_put(start + index, 5000, index % 2 == 0);
+    end
+    atten_changes.delete();
+    wait_until_edge(start + 20);
+    write_start = this_edge();
+    host.write_accepted(ADDR_GAIN, gain_word(1, 0, 1, 1));
+    write_end = this_edge();
+    gm_gain = gain_word(1, 0, 1, 1);
+    wait_until_edge(start + 500);
+    toggles = 0;
+    while (toggles < atten_changes.size() && atten_changes[toggles].edge_number == start + 3 + toggles
+           && atten_changes[toggles].value == ((toggles % 2 == 0) ? 5'd1 : 5'd0)) begin
+      toggles++;
+    end
+    toggles -= toggles % 2;
+    switch_edge = start + 3 + toggles;
+    good = atten_changes.size() >= toggles + 31;
+    for (int step = 0; good && step < 31; step++) begin
+      if (atten_changes[toggles + step].edge_number != switch_edge + 2 * step
+          || atten_changes[toggles + step].value != 5'(step + 1)) begin
+        good = 1'b0;
+      end
+    end
+    for (longint index = toggles + 31; good && index < atten_changes.size(); index++) begin
+      if (atten_changes[index].edge_number < start + 502) begin
+        good = 1'b0;
+      end
+    end
+    if (!good || toggles < 2 || switch_edge < write_start + 7 || switch_edge > write_end + 110) begin
+      fail($sformatf("h 0 to 1 with decay 0: %0d toggles, then from edge %0d (write from edge %0d to %0d):%s",
+                     toggles, switch_edge, write_start, write_end, changes_text()));
+    end else begin
+      note($sformatf("h 0 to 1 with decay 0: toggles until edge %0d, climb from there (write from edge %0d to %0d)",
+                     switch_edge, write_start, write_end));
+    end
+    fe_clear();
+  endtask
+
+  // Item: the hunting carrier. With h 0 the loop hunts between the clipping step
+  // and the next; with h 1 to 3 it settles one step above the clipping step.
+  localparam int HUNT_DECAY = 6;
+  localparam int HUNT_HOLD = 16;
+  localparam int HUNT_PERIODS = 16;
+
+  task automatic headroom_hunt();
+    localparam longint PERIOD = 1 << HUNT_DECAY;
+    longint window_start;
+    longint window_end;
+    longint blanks_before;
+    int     blanks;
+    int     changes;
+
+    for (int headroom = 0; headroom <= 3; headroom++) begin
+      gain_write(gain_word(1, HUNT_DECAY, HUNT_HOLD, headroom));
+      gain_model_start("hunting carrier");
+      atten_changes.delete();
+      fe_mode = FE_CARRIER;
+      wait_smp(4 * PERIOD);
+      window_start = this_edge();
+      blanks_before = blank_cycles;
+      wait_smp(HUNT_PERIODS * PERIOD);
+      window_end = this_edge();
+      blanks = int'(blank_cycles - blanks_before);
+      changes = 0;
+      foreach (atten_changes[index]) begin
+        if (atten_changes[index].edge_number >= window_start && atten_changes[index].edge_number < window_end) begin
+          changes++;
+        end
+      end
+      if (blanks != changes) begin
+        fail($sformatf("h %0d: %0d cycles with adc_blank high, but adc_atten changed %0d times", headroom, blanks,
+                       changes));
+      end
+      $display("FIGURE hunt_blanks_h%0d %0d", headroom, blanks);
+      note($sformatf("h %0d: %0d blanked cycles in %0d decay periods of %0d cycles", headroom, blanks,
+                     HUNT_PERIODS, PERIOD));
+
+      // the climb from 0 to one step above the clipping step
+      for (int index = 0; index <= CARRIER_CLIP_STEP; index++) begin
+        if (index >= atten_changes.size() || atten_changes[index].value != 5'(index + 1)) begin
+          fail($sformatf("h %0d: the carrier's climb went%s", headroom, changes_text()));
+          break;
+        end
+      end
+      if (headroom == 0) begin
+        longint previous;
+        int     pairs;
+        bit     good;
+
+        // hunting: down after 2**decay quiet cycles, up at the next clipped peak
+        good = 1'b1;
+        pairs = 0;
+        previous = -1;
+        for (int index = CARRIER_CLIP_STEP + 1; index < atten_changes.size(); index++) begin
+          longint gap;
+          bit     down;
+          down = (index - CARRIER_CLIP_STEP) % 2 == 1;
+          gap = atten_changes[index].edge_number - atten_changes[index - 1].edge_number;
+          if (atten_changes[index].value != (down ? 5'(CARRIER_CLIP_STEP) : 5'(CARRIER_CLIP_STEP + 1))) begin
+            good = 1'b0;
+          end
+          if (down && (gap < PERIOD || gap > PERIOD + 4)) begin
+            good = 1'b0;
+          end
+          if (!down && (gap < 3 || gap > CARRIER_PERIOD / 2 + 4)) begin
+            good = 1'b0;
+          end
+          if (!down) begin
+            pairs++;
+          end
+        end
+        if (!good || blanks < 2 * (HUNT_PERIODS * PERIOD / (PERIOD + CARRIER_PERIOD / 2 + 8))
+            || blanks > 2 * HUNT_PERIODS + 2) begin
+          fail($sformatf("h 0: no hunting pattern, %0d blanked cycles:%s", blanks, changes_text()));
+        end
+
+        // h 1 written while the loop hunts: it settles within one hunting period
+        gm_check = 1'b0;
+        host.write_accepted(ADDR_GAIN, gain_word(1, HUNT_DECAY, HUNT_HOLD, 1));
+        gm_gain = gain_word(1, HUNT_DECAY, HUNT_HOLD, 1);
+        #1us;
+        wait_smp(2 * PERIOD);
+        atten_changes.delete();
+        wait_smp(8 * PERIOD);
+        if (atten_changes.size() != 0 || adc_atten != 5'(CARRIER_CLIP_STEP + 1)) begin
+          fail($sformatf("h 1 written while hunting: adc_atten %0d, changes%s", adc_atten, changes_text()));
+        end
+      end else begin
+        if (atten_changes.size() != CARRIER_CLIP_STEP + 1 || blanks != 0
+            || adc_atten != 5'(CARRIER_CLIP_STEP + 1)) begin
+          fail($sformatf("h %0d: the loop does not settle at %0d, changes%s", headroom, CARRIER_CLIP_STEP + 1,
+                         changes_text()));
+        end
+      end
+      fe_mode = FE_SCHEDULE;
+    end
+    settle_status();
+    host.expect_register(ADDR_ADC_OVR, ovr_accepted, "ADC_OVR after the carrier");
+  endtask
+
+  // Item: each reset alone with h set.
+  task automatic headroom_resets();
+    localparam int DECAY = 4;
+    logic [31:0] word;
+
+    word = gain_word(1, DECAY, HUNT_HOLD, 2);
+    gain_write(word);
+    gain_model_start("resets");
+
+    // rst_ring_n: the ring side reads 0, the working copy keeps h 2
+    #3.1ns;
+    pulse_ring_reset(200ns);
+    host.expect_register(ADDR_GAIN, GAIN_DEFAULT, "GAIN after rst_ring_n with h 2");
+    decay_trial(2, DECAY, 2048, 0, "after rst_ring_n");
+    decay_trial(2, DECAY, 2047, 0, "after rst_ring_n");
+    decay_trial(2, DECAY, -2049, 0, "after rst_ring_n");
+    if (!gm_check) begin
+      fail("the gain model stopped across rst_ring_n");
+    end
+
+    // rst_fab_n in the count and under a settled carrier
+    gain_write(word);
+    gain_model_start("rst_fab_n");
+    fork
+      decay_trial(2, DECAY, 2048, 0, "rst_fab_n in the count");
+      begin
+        wait_smp(14);
+        #3.3ns;
+        pulse_fab_reset(64ns);
+      end
+    join
+    fe_mode = FE_CARRIER;
+    wait_smp(4 * (1 << DECAY) + 100);
+    atten_changes.delete();
+    #3.3ns;
+    pulse_fab_reset(64ns);
+    wait_smp(8 * (1 << DECAY));
+    if (atten_changes.size() != 0 || adc_atten != 5'(CARRIER_CLIP_STEP + 1)) begin
+      fail($sformatf("rst_fab_n under the carrier with h 2: adc_atten %0d, changes%s", adc_atten, changes_text()));
+    end
+    fe_mode = FE_SCHEDULE;
+
+    // rst_smp_n: working copy 0, then the reload brings h 2 back
+    wait_smp(1);
+    #2.2ns;
+    pulse_smp_reset(200ns);
+    wait_loaded("after rst_smp_n with h 2");
+    host.expect_register(ADDR_GAIN, word, "GAIN map after rst_smp_n");
+    gain_model_start("after rst_smp_n");
+    decay_trial(2, DECAY, 2048, 0, "after rst_smp_n and the reload");
+    decay_trial(2, DECAY, 2047, 0, "after rst_smp_n and the reload");
+    decay_trial(2, DECAY, -2049, -1, "after rst_smp_n and the reload");
+    settle_status();
+    host.expect_register(ADDR_ADC_OVR, ovr_accepted, "ADC_OVR after rst_smp_n with h 2");
+  endtask
+
+  task automatic run_gain_headroom();
+    fe_clear();
+    fe_mode = FE_SCHEDULE;
+    headroom_limits();
+    headroom_with_overrange();
+    headroom_disabled();
+    headroom_write_in_count();
+    headroom_hunt();
+    headroom_resets();
+    fe_mode = FE_OFF;
+    gm_check = 1'b0;
+    wait_smp(4);
   endtask
 
   // Raw runs for the ring's own rules.
@@ -1500,6 +2128,10 @@ module buea_crx_tb;
     end
     host.write_accepted(ADDR_GAIN, 32'hFFFF_FFFF);
     host.expect_register(ADDR_GAIN, writable_mask(ADDR_GAIN), "GAIN read back");
+    for (int headroom = 0; headroom <= 3; headroom++) begin
+      host.write_accepted(ADDR_GAIN, gain_word(1, 3, 1, headroom) | 32'h00C2_0000);
+      host.expect_register(ADDR_GAIN, gain_word(1, 3, 1, headroom), "GAIN headroom read back");
+    end
     host.write_accepted(ADDR_GAIN, GAIN_DEFAULT);
     host.write_accepted(ADDR_PPS_PERIOD, PPS_PERIOD_DEFAULT);
     host.write_accepted(ADDR_PPS_TOL, PPS_TOL_DEFAULT);
diff --git a/tb/buea_crx_tb_pkg.sv b/tb/buea_crx_tb_pkg.sv
index bbef565..c537ab0 100644
--- a/tb/buea_crx_tb_pkg.sv
+++ b/tb/buea_crx_tb_pkg.sv
@@ -47,6 +47,23 @@ package buea_crx_tb_pkg;
   localparam logic [31:0] GAIN_FAST = 32'h00010201;   // enabled, decay 2, hold 1
   localparam logic [31:0] GAIN_OFF = 32'h00000201;    // disabled
 
+  // GAIN fields: bits 7:0 hold, 12:8 decay, 16 enable, 21:20 headroom
+  function automatic logic [31:0] gain_word(bit enable, int decay, int hold, int headroom);
+    return (32'(enable) << 16) | (32'(headroom & 3) << 20) | (32'(decay & 31) << 8) | 32'(hold & 255);
+  endfunction
+
+  // A sample that does not fit in 14 - h signed bits, never with h = 0.
+  function automatic bit near_full(logic [13:0] sample, int headroom);
+    int value;
+    int limit;
+    if (headroom == 0) begin
+      return 1'b0;
+    end
+    value = int'($signed(sample));
+    limit = 1 << (13 - headroom);
+    return value >= limit || value < -limit;
+  endfunction
+
   function automatic logic [15:0] slot_address(int slot, int register);
     return ADDR_SLOT_BASE + 16'(16 * slot) + 16'(register);
   endfunction
@@ -66,7 +83,7 @@ package buea_crx_tb_pkg;
       ADDR_PPS_PERIOD: return 32'h07FFFFFF;
       ADDR_PPS_TOL: return 32'h0000FFFF;
       ADDR_EXCISION: return 32'h000001FF;
-      ADDR_GAIN: return 32'h00011FFF;
+      ADDR_GAIN: return 32'h00311FFF;
       default: return 32'h0;
     endcase
   endfunction
