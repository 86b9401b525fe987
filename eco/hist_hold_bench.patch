--- a/tb/romansh_eq_tb.sv
+++ b/tb/romansh_eq_tb.sv
@@ -323,7 +323,7 @@
   // register model
   function automatic logic [31:0] reset_value(input logic [11:0] address);
     case (address)
-      REG_ID:        return {16'h5245, 8'(FFE_TAPS), 8'h01};
+      REG_ID:        return {16'h5245, 8'(FFE_TAPS), 8'h02};
       REG_LEVEL:     return 32'd20;
       REG_INTERVAL:  return 32'd256;
       REG_MARGIN:    return 32'd64;
@@ -339,7 +339,7 @@
     logic [31:0] freeze_mask;
     freeze_mask = (32'h1 << 16) | ((32'h1 << FFE_TAPS) - 1);
     case (address)
-      REG_CONTROL:   return written & 32'h77;
+      REG_CONTROL:   return written & 32'h7F;
       REG_STEP:      return written & 32'h7;
       REG_LEVEL:     return written & 32'hFF;
       REG_FREEZE:    return written & freeze_mask;
@@ -463,6 +463,112 @@
     return total;
   endfunction
 
+  // Accesses of M records run on the register port while the following records play.
+  bit background_write[$];
+  logic [11:0] background_address[$];
+  logic [31:0] background_data[$];
+  int background_line[$];
+  bit background_busy;
+  int request_edge;
+  int ack_edge;
+  int pinned_request_edge;
+  int pinned_ack_edge;
+
+  always @(posedge cfg_req) request_edge = edge_count;
+  always @(posedge cfg_ack) ack_edge = edge_count;
+
+  task automatic serve_background();
+    while (background_address.size() > 0) begin
+      logic [31:0] rdata;
+      bit acknowledged;
+      reg_access(background_write[0], background_address[0], background_data[0], rdata, acknowledged);
+      if (background_write[0]) begin
+        pinned_request_edge = request_edge;
+        pinned_ack_edge = ack_edge;
+      end else if (acknowledged && rdata !== background_data[0]) begin
+        mismatch($sformatf("line %0d: read of %03h beside the traffic expected %08h got %08h",
+                           background_line[0], background_address[0], background_data[0], rdata));
+      end
+      void'(background_write.pop_front());
+      void'(background_address.pop_front());
+      void'(background_data.pop_front());
+      void'(background_line.pop_front());
+    end
+    background_busy = 1'b0;
+  endtask
+
+  // The port is served from its own process. Verilator 5.046 stops with an internal error on a
+  // fork of this task inside the gate-level model of the power-state check.
+  always @(posedge background_busy) serve_background();
+
+  // A write of an M record may take effect at any of several edges. Its K records give the
+  // decisions for each, and its O records the bin counts that depend on it.
+  bit span_open;
+  int span_line;
+  int span_first_edge;
+  logic [DEC_BITS-1:0] span_decisions[$];
+  int span_matches;
+  bit span_taking;
+  int span_edge_first;
+  int span_edge_last;
+  logic [31:0] hist_override[logic [11:0]];
+
+  localparam int CANDIDATE_HEADER = 17;
+  localparam int CANDIDATE_WIDTH = 25;
+
+  task automatic take_candidate(input string line, input int number);
+    int first;
+    int last;
+    int count;
+    bit same;
+
+    if (span_open) begin
+      span_open = 1'b0;
+      if (background_busy)
+        mismatch($sformatf("line %0d: the write beside the traffic was not acknowledged within its traffic", span_line));
+      hist_override.delete();
+    end
+    span_taking = 1'b0;
+    if ($sscanf(line, "K %d %d %d", first, last, count) != 3
+        || line.len() < CANDIDATE_HEADER + CANDIDATE_WIDTH * count - 1) begin
+      mismatch($sformatf("line %0d: malformed K record", number));
+      return;
+    end
+    same = count == span_decisions.size();
+    for (int i = 0; same && i < count; i++) begin
+      logic [DEC_BITS-1:0] expected;
+      int start;
+      start = CANDIDATE_HEADER + CANDIDATE_WIDTH * i;
+      void'($sscanf(line.substr(start, start + CANDIDATE_WIDTH - 2), "%h", expected));
+      same = expected === span_decisions[i];
+    end
+    if (same) begin
+      span_matches++;
+      span_taking = span_matches == 1;
+      span_edge_first = first;
+      span_edge_last = last;
+    end
+  endtask
+
+  task automatic close_span(input int number);
+    int edge_first;
+    int edge_last;
+
+    span_taking = 1'b0;
+    if (span_matches != 1) begin
+      mismatch($sformatf("line %0d: %0d candidate edges give the decisions seen after the write of line %0d (requested at edge %0d, acknowledged at %0d, traffic from %0d)",
+                         number, span_matches, span_line, pinned_request_edge, pinned_ack_edge, span_first_edge));
+      return;
+    end
+    edge_first = span_first_edge + span_edge_first;
+    edge_last = span_first_edge + span_edge_last;
+    if (edge_last <= pinned_request_edge || edge_first > pinned_ack_edge)
+      mismatch($sformatf("line %0d: the write took effect at edge %0d to %0d, outside its request at %0d and acknowledge at %0d",
+                         number, edge_first, edge_last, pinned_request_edge, pinned_ack_edge));
+    $display("write of line %0d took effect at edge %0d (traffic edge %0d), %0d edges after its request and %0d before its acknowledge",
+             span_line, edge_first, span_edge_first, edge_first - pinned_request_edge, pinned_ack_edge - edge_first);
+  endtask
+
   task automatic play_cycle(input int number, input int record, input logic valid, input logic [DATA_BITS-1:0] data,
                             input logic expected_valid, input bit data_defined, input logic [DEC_BITS-1:0] expected_data);
     @(negedge clk);
@@ -473,6 +579,12 @@
     #(check_delay);
     if (dec_valid !== expected_valid)
       mismatch($sformatf("line %0d record %0d: dec_valid expected %0d got %0d", number, record, expected_valid, dec_valid));
+    if (span_open) begin
+      if (span_first_edge < 0)
+        span_first_edge = edge_count;
+      if (dec_valid === 1'b1)
+        span_decisions.push_back(dec_data);
+    end
     if (data_defined && dec_data !== expected_data) begin
       int lane;
       for (lane = 0; lane < LANES; lane++)
@@ -508,6 +620,8 @@
   task automatic play_idle_block(input int number, input int cycles);
     int end_edge;
 
+    if (background_busy)
+      mismatch($sformatf("line %0d: the access beside the traffic is still running", number));
     fork
       begin
         repeat (cycles) begin
@@ -525,10 +639,16 @@
         for (int i = 0; i < access_count; i++) begin
           logic [31:0] rdata;
           bit acknowledged;
+          logic [31:0] expected;
+          expected = access_data[i];
+          if (access_write[i])
+            hist_override.delete(access_address[i]);
+          else if (hist_override.exists(access_address[i]))
+            expected = hist_override[access_address[i]];
           reg_access(access_write[i], access_address[i], access_data[i], rdata, acknowledged);
-          if (acknowledged && !access_write[i] && rdata !== access_data[i])
+          if (acknowledged && !access_write[i] && rdata !== expected)
             mismatch($sformatf("line %0d: read of %03h expected %08h got %08h",
-                               access_line[i], access_address[i], access_data[i], rdata));
+                               access_line[i], access_address[i], expected, rdata));
         end
         accesses_done_edge = edge_count;
       end
@@ -601,6 +721,49 @@
           play_idle_block(number, cycles);
         end
         "W", "R": mismatch($sformatf("line %0d: register access outside an idle block", number));
+        "M": begin
+          string kind;
+          int address;
+          int value;
+          void'($sscanf(line, "M %s %h %h", kind, address, value));
+          background_write.push_back(kind == "W");
+          background_address.push_back(12'(address));
+          background_data.push_back(32'(value));
+          background_line.push_back(number);
+          if (kind == "W") begin
+            span_open = 1'b1;
+            span_first_edge = -1;
+            span_decisions.delete();
+            span_matches = 0;
+            span_line = number;
+          end
+          background_busy = 1'b1;
+        end
+        "K": take_candidate(line, number);
+        "O": begin
+          int address;
+          int value;
+          void'($sscanf(line, "O %h %h", address, value));
+          if (span_taking)
+            hist_override[12'(address)] = 32'(value);
+        end
+        "X": close_span(number);
+        "Y": begin
+          if (background_busy)
+            mismatch($sformatf("line %0d: cfg_rst_n would cut the access beside the traffic", number));
+          fork
+            pulse_cfg_reset();
+          join_none
+        end
+        "P": begin
+          int address;
+          int value;
+          void'($sscanf(line, "P %h %h", address, value));
+          if (address >= REG_HIST && address < REG_HIST + 4 * 256) begin
+            hist_picture[address - REG_HIST] = 32'(value);
+            picture_count++;
+          end
+        end
         "F": ;
         "E": ended = 1'b1;
         default: mismatch($sformatf("line %0d: unknown record '%s'", number, line));
@@ -819,7 +982,7 @@
     end
 
     // every writable register back to its reset value
-    reg_write(REG_CONTROL, 32'h75);
+    reg_write(REG_CONTROL, 32'h7D);
     reg_check(REG_STATUS, 32'h37, "manual flags before reset");
     for (int i = 0; i < SWEEP_COUNT; i++)
       reg_write(SWEEP_REGISTERS[i], pick_value(SWEEP_REGISTERS[i]));
@@ -1016,6 +1179,56 @@
     check_ack_count("register accesses during traffic");
   endtask
 
+  // Every bin is read under the hold while held updates go on; each read takes one update's slot.
+  localparam int HIST_BINS = 4 * 256;
+  localparam int HOLD_LEAD_CYCLES = 40;
+  logic [31:0] hist_picture[HIST_BINS];
+  int picture_count;
+
+  task automatic run_hold_procedures();
+    logic [31:0] rdata;
+    logic [31:0] updates_before;
+    bit acknowledged;
+    bit reads_done;
+    int words;
+
+    if (picture_count != HIST_BINS)
+      mismatch($sformatf("the vectors give %0d of %0d bin counts", picture_count, HIST_BINS));
+    reg_check(REG_CONTROL, 32'h08, "hold before the reads in traffic");
+    reg_access(1'b0, REG_UPDATES, 32'h0, updates_before, acknowledged);
+
+    reads_done = 1'b0;
+    words = 0;
+    fork
+      begin
+        while (!reads_done) begin
+          @(negedge clk);
+          adc_valid = 1'b1;
+          for (int w = 0; w < DATA_BITS; w += 32)
+            adc_data[w +: 32] = next_random();
+          words++;
+        end
+        @(negedge clk);
+        adc_valid = 1'b0;
+      end
+      begin
+        repeat (HOLD_LEAD_CYCLES) @(posedge clk);
+        for (int i = 0; i < HIST_BINS; i++) begin
+          reg_access(1'b0, REG_HIST + 12'(i), 32'h0, rdata, acknowledged);
+          if (acknowledged && rdata !== hist_picture[i])
+            mismatch($sformatf("bin %03h read under the hold in traffic: expected %08h got %08h",
+                               REG_HIST + 12'(i), hist_picture[i], rdata));
+        end
+        reads_done = 1'b1;
+      end
+    join
+    idle_cycles(TRAFFIC_DRAIN);
+    $display("%0d bins read under the hold during %0d words", HIST_BINS, words);
+    reg_check(REG_UPDATES, updates_before + 32'((words + 1) / 2 - HIST_BINS), "held updates in traffic");
+    reg_check(REG_CONTROL, 32'h08, "hold after the reads in traffic");
+    check_ack_count("reads under the hold");
+  endtask
+
   // throughput and latency from the ports
   task automatic report_figures();
     int outputs;
@@ -1039,6 +1252,7 @@
   // main
   initial begin
     string path;
+    string vector_dir;
     bit vectors_required;
 
     clk = 1'b0;
@@ -1087,6 +1301,11 @@
     outcome_before = 0;
     outcome_after = 0;
     outcome_either = 0;
+    background_busy = 1'b0;
+    span_open = 1'b0;
+    span_taking = 1'b0;
+    span_matches = 0;
+    picture_count = 0;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1100,7 +1319,11 @@
     join_none
 
     // watchdog budget
-    path = {"tests/cases/vectors/", test_name, ".txt"};
+    // The frozen vectors stay at their place in the project, so the 1.1 bench reads the
+    // patched model's from the ECO copy unless told otherwise.
+    if (!$value$plusargs("vectors=%s", vector_dir))
+      vector_dir = "build/eco/source/tests/cases/vectors";
+    path = {vector_dir, "/", test_name, ".txt"};
     vector_file = $fopen(path, "r");
     vectors_required = test_name != "reset_cfg";
     cycle_budget = 600000;
@@ -1129,6 +1352,7 @@
       "reset_compute": run_compute_reset_procedures();
       "reset_cfg":     run_cfg_reset_procedures();
       "reset_both":    run_both_reset_procedures();
+      "hold":          run_hold_procedures();
       "idle", "partial", "precision", "controller", "manual", "gaps": ;
       default:         mismatch($sformatf("unknown test %s", test_name));
     endcase
