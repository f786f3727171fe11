--- a/rtl/dakara_sq.sv
+++ b/rtl/dakara_sq.sv
@@ -263,6 +263,7 @@
   logic [DRAM_PAGE_BITS-1:0]         free_req_page;
   logic                              order_idle;
   logic                              axi_error_pulse;
+  logic [31:0]                       first_error;
 
   // region command, data and completion channels
   logic                              cmd_valid;
@@ -728,7 +729,8 @@
     .refill_pulse      (seg_cpl_valid && !seg_cpl_write),
     .miss_pulse        (miss_pulse),
     .writeback_pulse   (writeback_pulse),
-    .axi_error_pulse   (axi_error_pulse)
+    .axi_error_pulse   (axi_error_pulse),
+    .first_error       (first_error)
   );
 
   sq_map_cache u_map (
@@ -849,7 +851,8 @@
     .cpl_error       (cpl_error),
     .cpl_data        (cpl_data),
     .engine_idle     (order_idle),
-    .axi_error_pulse (axi_error_pulse)
+    .axi_error_pulse (axi_error_pulse),
+    .first_error     (first_error)
   );
 
   // switched region
--- a/rtl/sq_config.sv
+++ b/rtl/sq_config.sv
@@ -61,7 +61,8 @@
   input  logic                        refill_pulse,
   input  logic                        miss_pulse,
   input  logic                        writeback_pulse,
-  input  logic                        axi_error_pulse
+  input  logic                        axi_error_pulse,
+  input  logic [31:0]                 first_error
 );
 
   localparam int REPLY_DEPTH = 4;
@@ -192,7 +193,7 @@
         3'd4: read_value = {32'd0, map_misses};
         3'd5: read_value = {32'd0, writebacks};
         3'd6: read_value = {32'd0, dropped};
-        default: read_value = {32'd0, axi_errors};
+        default: read_value = {first_error, axi_errors};
       endcase
     end else begin
       case (address[1:0])
--- a/rtl/sq_order_tracker.sv
+++ b/rtl/sq_order_tracker.sv
@@ -52,7 +52,8 @@
   input  logic [255:0] cpl_data,
 
   output logic         engine_idle,
-  output logic         axi_error_pulse
+  output logic         axi_error_pulse,
+  output logic [31:0]  first_error
 );
 
   localparam logic [1:0] CMD_SEGMENT_WRITE = 2'd0;
@@ -277,6 +278,23 @@
   assign seg_cpl_slot = completion_slot;
   assign axi_error_pulse = completion_valid & completion_error;
 
+  // first error since reset, for AXI_ERRORS[63:32]
+  logic        completion_ring;
+  logic [22:0] completion_page;
+  logic [2:0]  completion_kind;
+
+  assign completion_ring = entry_ring[completion_tag];
+  assign completion_page = entry_addr[completion_tag][33:11];
+  assign completion_kind = {completion_op[1] & completion_ring, completion_op[1] & ~completion_ring, completion_op[0]};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n_sync) begin
+      first_error <= '0;
+    end else if (axi_error_pulse && !first_error[31]) begin
+      first_error <= {1'b1, ^completion_op, completion_kind, completion_tag, completion_page};
+    end
+  end
+
   // in-flight table, written from the command register
   always_ff @(posedge clk) begin
     if (!rst_n_sync) begin
