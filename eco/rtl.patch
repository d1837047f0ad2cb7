diff -ruN a/rtl/adc_if.sv b/rtl/adc_if.sv
--- a/rtl/adc_if.sv
+++ b/rtl/adc_if.sv
@@ -10,6 +10,7 @@
   input  logic [4:0]              gain_decay,
   input  logic                    gain_enable,
   input  logic [1:0]              gain_headroom,
+  input  logic                    gain_settle,
   output logic [4:0]              adc_atten,
   output logic                    adc_blank,
   output logic [LANES-1:0][13:0]  lane_sample,
@@ -64,6 +65,7 @@
   logic [4:0]  atten_state;
   logic [4:0]  atten_next;
   logic        atten_changed;
+  logic        blank_settle;
   logic [7:0]  hold_count;
   logic [30:0] quiet_count;
   logic [30:0] quiet_limit;
@@ -101,11 +103,13 @@
     if (!rst_n) begin
       atten_state <= 5'd0;
       atten_changed <= 1'b0;
+      blank_settle <= 1'b0;
       hold_count <= 8'd0;
       quiet_count <= 31'd0;
     end else begin
       atten_state <= atten_next;
       atten_changed <= atten_next != atten_state;
+      blank_settle <= atten_changed;
 
       // step up at most once in gain_hold cycles
       if (!gain_enable) begin
@@ -133,7 +137,7 @@
       adc_blank <= 1'b0;
     end else begin
       adc_atten <= atten_state;
-      adc_blank <= atten_changed;
+      adc_blank <= atten_changed || (gain_settle && blank_settle);
     end
   end
 
diff -ruN a/rtl/buea_crx.sv b/rtl/buea_crx.sv
--- a/rtl/buea_crx.sv
+++ b/rtl/buea_crx.sv
@@ -78,6 +78,7 @@
   logic [4:0]             gain_decay;
   logic                   gain_enable;
   logic [1:0]             gain_headroom;
+  logic                   gain_settle;
   logic                   coef_write;
   logic [7:0]             coef_address;
   logic [17:0]            coef_data;
@@ -100,6 +101,7 @@
     .gain_decay     (gain_decay),
     .gain_enable    (gain_enable),
     .gain_headroom  (gain_headroom),
+    .gain_settle    (gain_settle),
     .adc_atten      (adc_atten),
     .adc_blank      (adc_blank),
     .lane_sample    (lane_sample),
@@ -333,6 +335,7 @@
     .gain_decay           (gain_decay),
     .gain_enable          (gain_enable),
     .gain_headroom        (gain_headroom),
+    .gain_settle          (gain_settle),
     .coef_write           (coef_write),
     .coef_address         (coef_address),
     .coef_data            (coef_data),
diff -ruN a/rtl/cfg_smp.sv b/rtl/cfg_smp.sv
--- a/rtl/cfg_smp.sv
+++ b/rtl/cfg_smp.sv
@@ -30,6 +30,7 @@
   output logic [4:0]             gain_decay,
   output logic                   gain_enable,
   output logic [1:0]             gain_headroom,
+  output logic                   gain_settle,
   output logic                   coef_write,
   output logic [7:0]             coef_address,
   output logic [17:0]            coef_data,
@@ -161,6 +162,7 @@
       gain_decay <= 5'h14;
       gain_enable <= 1'b1;
       gain_headroom <= 2'd0;
+      gain_settle <= 1'b0;
     end else begin
       if (apply_global && held_address[2:0] == 3'd2) begin
         pps_period <= held_data[26:0];
@@ -178,6 +180,7 @@
         gain_decay <= held_data[12:8];
         gain_enable <= held_data[16];
         gain_headroom <= held_data[21:20];
+        gain_settle <= held_data[24];
       end
     end
   end
diff -ruN a/rtl/reg_map.sv b/rtl/reg_map.sv
--- a/rtl/reg_map.sv
+++ b/rtl/reg_map.sv
@@ -96,6 +96,7 @@
   logic [4:0]             gain_decay;
   logic                   gain_enable;
   logic [1:0]             gain_headroom;
+  logic                   gain_settle;
   logic [LANES-1:0]       slot_armed;
   logic [LANES-1:0][7:0]  slot_length;
   logic [LANES-1:0][26:0] slot_start;
@@ -113,6 +114,7 @@
       gain_decay <= 5'h14;
       gain_enable <= 1'b1;
       gain_headroom <= 2'd0;
+      gain_settle <= 1'b0;
     end else begin
       if (write_pps_period) begin
         pps_period <= write_data[26:0];
@@ -130,6 +132,7 @@
         gain_decay <= write_data[12:8];
         gain_enable <= write_data[16];
         gain_headroom <= write_data[21:20];
+        gain_settle <= write_data[24];
       end
     end
   end
@@ -167,7 +170,7 @@
   assign global_word[0] = {5'd0, pps_period};
   assign global_word[1] = {16'd0, pps_tolerance};
   assign global_word[2] = {23'd0, blank_enable, threshold, ashift};
-  assign global_word[3] = {10'd0, gain_headroom, 3'd0, gain_enable, 3'd0, gain_decay, gain_hold};
+  assign global_word[3] = {7'd0, gain_settle, 2'd0, gain_headroom, 3'd0, gain_enable, 3'd0, gain_decay, gain_hold};
 
   for (genvar s = 0; s < LANES; s++) begin : g_slot_word
     assign slot_word[s][0] = {16'd0, slot_length[s], 7'd0, slot_armed[s]};
