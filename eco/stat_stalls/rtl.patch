diff -ruN a/rtl/dm_ahb_slave.sv b/rtl/dm_ahb_slave.sv
--- a/rtl/dm_ahb_slave.sv
+++ b/rtl/dm_ahb_slave.sv
@@ -72,7 +72,7 @@
   assign word_size = ahb_hsize == 3'd2;
   assign select_ctrl = ahb_haddr == 12'h000;
   assign select_status = ahb_haddr == 12'h004;
-  assign select_counter = ahb_haddr[11:4] == 8'h01 && ahb_haddr[1:0] == 2'b00;
+  assign select_counter = (ahb_haddr[11:4] == 8'h01 || ahb_haddr == 12'h020) && ahb_haddr[1:0] == 2'b00;
   assign select_table = ahb_haddr[11:9] == 3'b100 && ahb_haddr[1:0] == 2'b00;
 
   assign write_ctrl = select_ctrl & ahb_hwrite;
diff -ruN a/rtl/dm_regs.sv b/rtl/dm_regs.sv
--- a/rtl/dm_regs.sv
+++ b/rtl/dm_regs.sv
@@ -30,6 +30,7 @@
   input  logic        count_block,
   input  logic        count_cleaned,
   input  logic        count_empty,
+  input  logic        count_stall,
   input  logic        scan_en
 );
 
@@ -144,7 +145,7 @@
   );
 
   // Core side
-  logic [1:0] counter_select;
+  logic [2:0] counter_select;
   logic [31:0] counter_value;
   logic read_enable;
   logic [5:0] read_address;
@@ -178,7 +179,7 @@
     .core_clk   (core_clk),
     .core_reset (core_reset),
     .scan_en    (scan_en),
-    .increment  ({count_empty, count_cleaned, count_block, count_frame}),
+    .increment  ({count_stall, count_empty, count_cleaned, count_block, count_frame}),
     .select     (counter_select),
     .value      (counter_value)
   );
diff -ruN a/rtl/dm_reorder.sv b/rtl/dm_reorder.sv
--- a/rtl/dm_reorder.sv
+++ b/rtl/dm_reorder.sv
@@ -17,7 +17,8 @@
   input  logic              out_ready,
   output logic              out_valid,
   output logic [15:0]       out_data,
-  output logic              count_block
+  output logic              count_block,
+  output logic              count_stall
 );
 
   logic             write_pending;
@@ -113,7 +114,8 @@
     .out_ready  (out_ready),
     .out_valid  (out_valid),
     .out_data   (out_data),
-    .block_done (count_block)
+    .block_done  (count_block),
+    .stall_event (count_stall)
   );
 
 endmodule
diff -ruN a/rtl/dm_skid_buffer.sv b/rtl/dm_skid_buffer.sv
--- a/rtl/dm_skid_buffer.sv
+++ b/rtl/dm_skid_buffer.sv
@@ -14,7 +14,8 @@
   input  logic        out_ready,
   output logic        out_valid,
   output logic [15:0] out_data,
-  output logic        block_done
+  output logic        block_done,
+  output logic        stall_event
 );
 
   localparam int ENTRIES = 3;
@@ -106,6 +107,16 @@
     end
   end
 
+  // Stall event for STAT_STALLS, on the ungated clock: the port's own cycle
+  // with a beat offered and refused
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      stall_event <= 1'b0;
+    end else begin
+      stall_event <= out_valid && !out_ready;
+    end
+  end
+
   // Checks: no beat pushed into a full buffer, and no beat waiting behind
   // an empty port register
   always_ff @(posedge clk) begin
diff -ruN a/rtl/dm_status_counters.sv b/rtl/dm_status_counters.sv
--- a/rtl/dm_status_counters.sv
+++ b/rtl/dm_status_counters.sv
@@ -1,16 +1,18 @@
-// Status counters STAT_FRAMES, STAT_BLOCKS, STAT_CLEANED and STAT_EMPTY
+// Status counters STAT_FRAMES, STAT_BLOCKS, STAT_CLEANED, STAT_EMPTY and
+// STAT_STALLS. The select is the word offset's low three bits: 0x010 to 0x01C
+// give 4 to 7, and 0x020 gives 0.
 module dm_status_counters (
   input  logic        core_clk,
   input  logic        core_reset,
   input  logic        scan_en,
-  input  logic [3:0]  increment,
-  input  logic [1:0]  select,
+  input  logic [4:0]  increment,
+  input  logic [2:0]  select,
   output logic [31:0] value
 );
 
-  logic [3:0][31:0] counts;
+  logic [4:0][31:0] counts;
 
-  for (genvar index = 0; index < 4; index++) begin : counter
+  for (genvar index = 0; index < 5; index++) begin : counter
     logic counter_clk;
     logic [31:0] count;
 
@@ -32,6 +34,6 @@
     assign counts[index] = count;
   end
 
-  assign value = counts[select];
+  assign value = select[2] ? counts[select[1:0]] : counts[4];
 
 endmodule
diff -ruN a/rtl/dm_table_port.sv b/rtl/dm_table_port.sv
--- a/rtl/dm_table_port.sv
+++ b/rtl/dm_table_port.sv
@@ -16,7 +16,7 @@
   output logic        acknowledge,
   output logic [31:0] response_data,
   output logic        response_error,
-  output logic [1:0]  counter_select,
+  output logic [2:0]  counter_select,
   input  logic [31:0] counter_value,
   input  logic        lookup_req,
   input  logic [5:0]  lookup_index,
@@ -108,7 +108,7 @@
   logic response_load;
   logic response_clk;
 
-  assign counter_select = request_word[1:0];
+  assign counter_select = request_word[2:0];
   assign response_load = !core_reset && (state == IDLE && request && !request_commit && !request_table || state == CAPTURE);
 
   dm_clock_gate u_response_gate (
diff -ruN a/rtl/dm_top.sv b/rtl/dm_top.sv
--- a/rtl/dm_top.sv
+++ b/rtl/dm_top.sv
@@ -48,6 +48,7 @@
   logic             count_block;
   logic             count_cleaned;
   logic             count_empty;
+  logic             count_stall;
 
   logic [7:0]       feeder_valid;
   logic [2:0]       feeder_addr;
@@ -155,6 +156,7 @@
     .count_block   (count_block),
     .count_cleaned (count_cleaned),
     .count_empty   (count_empty),
+    .count_stall   (count_stall),
     .scan_en       (scan_en)
   );
 
@@ -316,7 +318,8 @@
     .out_ready     (out_ready),
     .out_valid     (out_valid),
     .out_data      (out_data),
-    .count_block   (count_block)
+    .count_block   (count_block),
+    .count_stall   (count_stall)
   );
 
 endmodule
