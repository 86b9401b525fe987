--- a/rtl/eq_histogram.sv
+++ b/rtl/eq_histogram.sv
@@ -3,7 +3,7 @@
 // stage had one, and it picks lane r of a rotating index. Once the tiles return the pick,
 // the op register starts either a waiting register-port access or the slot's update, never
 // in two adjacent cycles. An update reads its bin in the next cycle and writes the count
-// plus one in the cycle after.
+// plus one in the cycle after, unless the histogram hold stood at its start.
 
 module eq_histogram
   import eq_pkg::*;
@@ -12,6 +12,7 @@
   input  logic                     rst_n,
   input  logic [12+STAGE_SHIFT:0]  valid,
   input  logic [GROUPS-1:0]        flags,
+  input  logic                     hist_hold,
 
   // pick
   output logic [1:0]               pick_lane,
@@ -69,6 +70,7 @@
   logic op_second;
   logic op_update;
   logic op_write;
+  logic op_held;
   logic [1:0] op_ram;
   logic [BIN_WIDTH-1:0] op_addr;
   logic [1:0] op_level;
@@ -171,6 +173,7 @@
       op_ram <= picked_level;
       op_addr <= picked_error ^ 8'h80;
       op_level <= word_level[OP_STAGE-1];
+      op_held <= hist_hold;
     end
   end
 
@@ -186,9 +189,10 @@
   end
 
   // SRAMs, read in the first cycle of an op and update write in the second
+  // A held update still reads its bin but writes nothing.
   always_comb begin
     for (int r = 0; r < PAM_LEVELS; r++) begin
-      ram_enable[r] = (op_start || (op_second && op_update)) && op_ram == 2'(r);
+      ram_enable[r] = (op_start || (op_second && op_update && !op_held)) && op_ram == 2'(r);
       ram_write[r] = (op_start && !op_update && op_write) || (op_second && op_update);
       ram_wdata[r] = op_update ? ram_count[r] : hist_wdata;
     end
--- a/rtl/eq_regfile.sv
+++ b/rtl/eq_regfile.sv
@@ -32,6 +32,7 @@
   output logic [7:0]                  magnitude_limit,
   output logic [3:0]                  swing_limit,
   output logic [23:0]                 hold_time,
+  output logic                        hist_hold,
 
   // controller status
   input  logic [GROUPS-1:0]           flags,
@@ -93,6 +94,7 @@
       auto_mode <= 1'b0;
       manual_mode <= 1'b0;
       manual_flags <= '0;
+      hist_hold <= 1'b0;
       step <= '0;
       level_unit <= 8'd20;
       freeze <= '0;
@@ -108,6 +110,7 @@
           adapt <= access_wdata[0];
           auto_mode <= access_wdata[1];
           manual_mode <= access_wdata[2];
+          hist_hold <= access_wdata[3];
           manual_flags <= access_wdata[6:4];
         end
         ADDR_STEP: step <= access_wdata[2:0];
@@ -128,8 +131,8 @@
   always_comb begin
     register_rdata = '0;
     case (access_addr)
-      ADDR_ID: register_rdata = {16'h5245, 8'(FFE_TAPS), 8'h01};
-      ADDR_CONTROL: register_rdata = {25'd0, manual_flags, 1'b0, manual_mode, auto_mode, adapt};
+      ADDR_ID: register_rdata = {16'h5245, 8'(FFE_TAPS), 8'h02};
+      ADDR_CONTROL: register_rdata = {25'd0, manual_flags, hist_hold, manual_mode, auto_mode, adapt};
       ADDR_STEP: register_rdata[2:0] = step;
       ADDR_LEVEL: register_rdata[7:0] = level_unit;
       ADDR_FREEZE: register_rdata = {15'd0, freeze[FFE_TAPS], 16'(freeze[FFE_TAPS-1:0])};
--- a/rtl/romansh_eq.sv
+++ b/rtl/romansh_eq.sv
@@ -91,6 +91,7 @@
   logic [7:0] magnitude_limit;
   logic [3:0] swing_limit;
   logic [23:0] hold_time;
+  logic hist_hold;
   logic [GROUPS-1:0] flags;
   logic [1:0] level;
   logic hold_active;
@@ -530,6 +531,7 @@
     .rst_n            (compute_rst_n),
     .valid            (valid[OP_STAGE-1:0]),
     .flags            (flags),
+    .hist_hold        (hist_hold),
     .pick_lane        (pick_lane),
     .pick_error       (pick_error),
     .pick_level       (pick_level),
@@ -595,6 +597,7 @@
     .magnitude_limit  (magnitude_limit),
     .swing_limit      (swing_limit),
     .hold_time        (hold_time),
+    .hist_hold        (hist_hold),
     .flags            (flags),
     .level            (level),
     .hold_active      (hold_active),
