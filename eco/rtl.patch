diff --git a/rtl/adc_if.sv b/rtl/adc_if.sv
index 13b1791..9809176 100644
--- a/rtl/adc_if.sv
+++ b/rtl/adc_if.sv
@@ -9,6 +9,7 @@ module adc_if #(
   input  logic [7:0]              gain_hold,
   input  logic [4:0]              gain_decay,
   input  logic                    gain_enable,
+  input  logic [1:0]              gain_headroom,
   output logic [4:0]              adc_atten,
   output logic                    adc_blank,
   output logic [LANES-1:0][13:0]  lane_sample,
@@ -68,10 +69,22 @@ module adc_if #(
   logic [30:0] quiet_limit;
   logic        step_up;
   logic        step_down;
+  logic        near_full;
+
+  // A sample that does not fit in 14 - headroom signed bits is near full
+  // scale. It holds the attenuation like an overrange but never steps it up.
+  always_comb begin
+    case (gain_headroom)
+      2'd1: near_full = data_port[12] != data_port[13];
+      2'd2: near_full = data_port[12:11] != {2{data_port[13]}};
+      2'd3: near_full = data_port[12:10] != {3{data_port[13]}};
+      default: near_full = 1'b0;
+    endcase
+  end
 
   assign quiet_limit = 31'((32'd1 << gain_decay) - 32'd1);
   assign step_up = ovr_port && atten_state != 5'd31 && hold_count == 8'd0;
-  assign step_down = !ovr_port && quiet_count >= quiet_limit && atten_state != 5'd0;
+  assign step_down = !ovr_port && !near_full && quiet_count >= quiet_limit && atten_state != 5'd0;
 
   always_comb begin
     atten_next = atten_state;
@@ -103,8 +116,8 @@ module adc_if #(
         hold_count <= hold_count - 8'd1;
       end
 
-      // cycles without overrange since the last overrange or step down
-      if (!gain_enable || ovr_port || quiet_count >= quiet_limit) begin
+      // cycles without overrange or near-full sample since the last one or the last step down
+      if (!gain_enable || ovr_port || near_full || quiet_count >= quiet_limit) begin
         quiet_count <= 31'd0;
       end else begin
         quiet_count <= quiet_count + 31'd1;
diff --git a/rtl/buea_crx.sv b/rtl/buea_crx.sv
index 1c27460..c309370 100644
--- a/rtl/buea_crx.sv
+++ b/rtl/buea_crx.sv
@@ -77,6 +77,7 @@ module buea_crx #(
   logic [7:0]             gain_hold;
   logic [4:0]             gain_decay;
   logic                   gain_enable;
+  logic [1:0]             gain_headroom;
   logic                   coef_write;
   logic [7:0]             coef_address;
   logic [17:0]            coef_data;
@@ -98,6 +99,7 @@ module buea_crx #(
     .gain_hold      (gain_hold),
     .gain_decay     (gain_decay),
     .gain_enable    (gain_enable),
+    .gain_headroom  (gain_headroom),
     .adc_atten      (adc_atten),
     .adc_blank      (adc_blank),
     .lane_sample    (lane_sample),
@@ -328,6 +330,7 @@ module buea_crx #(
     .gain_hold            (gain_hold),
     .gain_decay           (gain_decay),
     .gain_enable          (gain_enable),
+    .gain_headroom        (gain_headroom),
     .coef_write           (coef_write),
     .coef_address         (coef_address),
     .coef_data            (coef_data),
diff --git a/rtl/cfg_smp.sv b/rtl/cfg_smp.sv
index 48a3bd5..b099bc7 100644
--- a/rtl/cfg_smp.sv
+++ b/rtl/cfg_smp.sv
@@ -28,6 +28,7 @@ module cfg_smp #(
   output logic [7:0]             gain_hold,
   output logic [4:0]             gain_decay,
   output logic                   gain_enable,
+  output logic [1:0]             gain_headroom,
   output logic                   coef_write,
   output logic [7:0]             coef_address,
   output logic [17:0]            coef_data,
@@ -142,6 +143,7 @@ module cfg_smp #(
       gain_hold <= 8'h10;
       gain_decay <= 5'h14;
       gain_enable <= 1'b1;
+      gain_headroom <= 2'd0;
       settings_loaded <= 1'b0;
     end else begin
       if (apply_global && held_address[2:0] == 3'd2) begin
@@ -159,6 +161,7 @@ module cfg_smp #(
         gain_hold <= held_data[7:0];
         gain_decay <= held_data[12:8];
         gain_enable <= held_data[16];
+        gain_headroom <= held_data[21:20];
       end
       if (apply_marker) begin
         settings_loaded <= 1'b1;
diff --git a/rtl/reg_map.sv b/rtl/reg_map.sv
index 8dbda50..38b83fd 100644
--- a/rtl/reg_map.sv
+++ b/rtl/reg_map.sv
@@ -95,6 +95,7 @@ module reg_map #(
   logic [7:0]             gain_hold;
   logic [4:0]             gain_decay;
   logic                   gain_enable;
+  logic [1:0]             gain_headroom;
   logic [LANES-1:0]       slot_armed;
   logic [LANES-1:0][7:0]  slot_length;
   logic [LANES-1:0][26:0] slot_start;
@@ -111,6 +112,7 @@ module reg_map #(
       gain_hold <= 8'h10;
       gain_decay <= 5'h14;
       gain_enable <= 1'b1;
+      gain_headroom <= 2'd0;
     end else begin
       if (write_pps_period) begin
         pps_period <= write_data[26:0];
@@ -127,6 +129,7 @@ module reg_map #(
         gain_hold <= write_data[7:0];
         gain_decay <= write_data[12:8];
         gain_enable <= write_data[16];
+        gain_headroom <= write_data[21:20];
       end
     end
   end
@@ -164,7 +167,7 @@ module reg_map #(
   assign global_word[0] = {5'd0, pps_period};
   assign global_word[1] = {16'd0, pps_tolerance};
   assign global_word[2] = {23'd0, blank_enable, threshold, ashift};
-  assign global_word[3] = {15'd0, gain_enable, 3'd0, gain_decay, gain_hold};
+  assign global_word[3] = {10'd0, gain_headroom, 3'd0, gain_enable, 3'd0, gain_decay, gain_hold};
 
   for (genvar s = 0; s < LANES; s++) begin : g_slot_word
     assign slot_word[s][0] = {16'd0, slot_length[s], 7'd0, slot_armed[s]};
