--- a/rtl/gram_store.sv
+++ b/rtl/gram_store.sv
@@ -45,43 +45,76 @@
   end
 
   // ----------------------------------------------------------------------------
+  // Even column of the pair being filled
+  // ----------------------------------------------------------------------------
+
+  logic         even_clock;
+  logic [191:0] even_data;
+
+  clock_gate u_even_gate (
+    .clock       (clock),
+    .enable      (fill_valid && !fill_group),
+    .scan_enable (scan_enable),
+    .gated_clock (even_clock)
+  );
+
+  always_ff @(posedge even_clock) begin
+    even_data <= fill_data;
+  end
+
+  // ----------------------------------------------------------------------------
   // Macros
   // ----------------------------------------------------------------------------
 
-  logic [1:0][1:0][191:0] read_data;
+  // Part p of a bank holds columns 2i and 2i+1 of a bundle in the low and
+  // high half of one word. The odd column writes the pair, and the even
+  // column's read serves both.
+  logic [1:0][2:0][1:0][63:0] read_data;
+  logic [1:0]                 bank_enable;
 
   for (genvar b = 0; b < 2; b++) begin : g_bank
-    for (genvar g = 0; g < 2; g++) begin : g_group
-      logic       fill_hit;
-      logic       read_hit;
-      logic       enable;
-      logic [7:0] address;
-
-      assign fill_hit = fill_valid && fill_bank == 1'(b) && fill_group == 1'(g);
-      assign read_hit = read_valid && read_bank == 1'(b) && read_group == 1'(g);
-      assign enable   = fill_hit || read_hit;
-      assign address  = fill_hit ? fill_address : read_address;
-
-      for (genvar p = 0; p < 3; p++) begin : g_part
-        sram_256x64 u_sram (
-          .clock        (clock),
-          .scan_enable  (scan_enable),
-          .enable       (enable),
-          .write_enable (fill_hit),
-          .address      (address),
-          .write_data   (fill_data[64*p+:64]),
-          .read_data    (read_data[b][g][64*p+:64])
-        );
-      end
-
-      // The bank states keep fills out of a bank that is being loaded
-      fill_meets_load : assert property (
-        @(posedge clock) disable iff (reset !== 1'b0)
-        fill_hit |-> !read_hit
+    logic       fill_hit;
+    logic       read_hit;
+    logic       enable;
+    logic [7:0] address;
+
+    assign fill_hit       = fill_valid && fill_bank == 1'(b) && fill_group;
+    assign read_hit       = read_valid && read_bank == 1'(b) && !read_group;
+    assign enable         = fill_hit || read_hit;
+    assign address        = fill_hit ? fill_address : read_address;
+    assign bank_enable[b] = enable;
+
+    for (genvar p = 0; p < 3; p++) begin : g_part
+      sram_256x128 u_sram (
+        .clock        (clock),
+        .scan_enable  (scan_enable),
+        .enable       (enable),
+        .write_enable (fill_hit),
+        .address      (address),
+        .write_data   ({fill_data[64*p+:64], even_data[64*p+:64]}),
+        .read_data    (read_data[b][p])
       );
     end
+
+    // The bank states keep fills out of a bank that is being loaded
+    fill_meets_load : assert property (
+      @(posedge clock) disable iff (reset !== 1'b0)
+      fill_hit |-> !read_hit
+    );
   end
 
+  // The odd column is taken from the output of the even column's read, a
+  // cycle later. That holds only while the macros see no clock edge, so the
+  // bank must stay idle in the cycle between, and the read must be its pair.
+  // The check waits for three cycles out of reset, since the history of the
+  // first cycles after power-up is arbitrary.
+  odd_column_held : assert property (
+    @(posedge clock) disable iff (reset !== 1'b0)
+    read_valid && read_group && $past(!reset, 1) && $past(!reset, 2) && $past(!reset, 3) |->
+      !bank_enable[read_bank] && $past(read_valid && !read_group) &&
+      $past(read_bank) == read_bank && $past(read_address) == read_address
+  );
+
   // ----------------------------------------------------------------------------
   // Column load bus
   // ----------------------------------------------------------------------------
@@ -115,7 +148,9 @@
   );
 
   always_ff @(posedge bus_clock) begin
-    load_data <= read_data[capture_bank][capture_group];
+    for (int p = 0; p < 3; p++) begin
+      load_data[64*p+:64] <= read_data[capture_bank][p][capture_group];
+    end
   end
 
   // One-hot enable of the row load gates, in the cycle the bus holds the column
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -0,0 +1,37 @@
+// ==============================================================================
+// sram_256x128.sv : 256 x 128 macro with its own clock gate
+// ==============================================================================
+
+module sram_256x128 (
+  input  logic         clock,
+  input  logic         scan_enable,
+  input  logic         enable,
+  input  logic         write_enable,
+  input  logic [7:0]   address,
+  input  logic [127:0] write_data,
+  output logic [127:0] read_data
+);
+
+  logic macro_clock;
+
+  // The macro sees no edge while its enable is low, so its output holds
+  // the last word read until the next access.
+  clock_gate #(
+    .STRONG (1'b1)
+  ) u_clock_gate (
+    .clock       (clock),
+    .enable      (enable),
+    .scan_enable (scan_enable),
+    .gated_clock (macro_clock)
+  );
+
+  fakeram_256x128 u_macro (
+    .rd_out  (read_data),
+    .addr_in (address),
+    .we_in   (write_enable),
+    .wd_in   (write_data),
+    .clk     (macro_clock),
+    .ce_in   (enable)
+  );
+
+endmodule
