--- a/rtl/ossipee.sv
+++ b/rtl/ossipee.sv
@@ -55,6 +55,7 @@
   logic [1:0]                bayer;
   logic [11:0]               threshold;
   logic [3:0][7:0]           matrix;
+  logic                      chroma_order;
   logic [2:0][TAPS-1:0][7:0] coefficients;
 
   logic                      beat_valid;
@@ -187,7 +188,8 @@
     .bayer        (bayer),
     .threshold    (threshold),
     .matrix       (matrix),
-    .coefficients (coefficients)
+    .coefficients (coefficients),
+    .chroma_order (chroma_order)
   );
 
   // ---------------------------------------------------------------------------
@@ -301,6 +303,7 @@
     .chroma_data     (chroma_data),
     .chroma_first    (chroma_first),
     .chroma_last     (chroma_last),
+    .chroma_order    (chroma_order),
     .m_luma_tdata    (m_luma_tdata),
     .m_luma_tuser    (m_luma_tuser),
     .m_luma_tlast    (m_luma_tlast),
--- a/rtl/ossipee_config.sv
+++ b/rtl/ossipee_config.sv
@@ -19,7 +19,8 @@
   output logic [1:0]                bayer,
   output logic [11:0]               threshold,
   output logic [3:0][7:0]           matrix,
-  output logic [2:0][TAPS-1:0][7:0] coefficients
+  output logic [2:0][TAPS-1:0][7:0] coefficients,
+  output logic                      chroma_order
 );
 
   // ---------------------------------------------------------------------------
@@ -30,6 +31,7 @@
   localparam logic [7:0]  ADDRESS_BAYER     = 8'h02;
   localparam logic [7:0]  ADDRESS_THRESHOLD = 8'h03;
   localparam logic [7:0]  ADDRESS_MATRIX    = 8'h04;
+  localparam logic [7:0]  ADDRESS_ORDER     = 8'h08;
 
   // The width and height are kept as the limits that the framing compares
   // against: the index of the last beat of a line, of the first beat that
@@ -106,6 +108,7 @@
   logic                      hit_height;
   logic                      hit_bayer;
   logic                      hit_threshold;
+  logic                      hit_order;
   logic [3:0]                hit_matrix;
   logic [2:0][TAPS-1:0]      hit_luma;
 
@@ -117,6 +120,7 @@
   assign hit_height    = write_pending & (write_address == ADDRESS_HEIGHT) & height_in_range;
   assign hit_bayer     = write_pending & (write_address == ADDRESS_BAYER);
   assign hit_threshold = write_pending & (write_address == ADDRESS_THRESHOLD);
+  assign hit_order     = write_pending & (write_address == ADDRESS_ORDER);
 
   for (genvar entry = 0; entry < 4; entry++) begin : g_matrix_hit
     assign hit_matrix[entry] = write_pending & (write_address == ADDRESS_MATRIX + 8'(entry));
@@ -227,4 +231,28 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Chroma order
+  // ---------------------------------------------------------------------------
+  // Added in metal on two spare flops of the free-running clock, so both
+  // copies load through a multiplexer rather than a gated clock. The active
+  // copy loads with the others.
+  logic shadow_order;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      shadow_order <= 1'b0;
+    end else if (hit_order) begin
+      shadow_order <= write_value[0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      chroma_order <= 1'b0;
+    end else if (load_pending) begin
+      chroma_order <= shadow_order;
+    end
+  end
+
 endmodule
--- a/rtl/ossipee_output.sv
+++ b/rtl/ossipee_output.sv
@@ -16,6 +16,7 @@
   input  logic [19:0] chroma_data,
   input  logic        chroma_first,
   input  logic        chroma_last,
+  input  logic        chroma_order,
 
   output logic [19:0] m_luma_tdata,
   output logic        m_luma_tuser,
@@ -53,11 +54,16 @@
   logic [1:0][2:0]  level;
   logic [1:0]       level_high;
 
+  // Order 1 puts Cr in the low half and Cb in the high half
+  logic [19:0]      chroma_word;
+
+  assign chroma_word = chroma_order ? {chroma_data[9:0], chroma_data[19:10]} : chroma_data;
+
   assign in_valid[0] = luma_valid;
   assign in_beat[0]  = {luma_last, luma_first, luma_data};
   assign tready[0]   = m_luma_tready;
   assign in_valid[1] = chroma_valid;
-  assign in_beat[1]  = {chroma_last, chroma_first, chroma_data};
+  assign in_beat[1]  = {chroma_last, chroma_first, chroma_word};
   assign tready[1]   = m_chroma_tready;
 
   // ---------------------------------------------------------------------------
