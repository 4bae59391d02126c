--- a/rtl/vec_in.sv
+++ b/rtl/vec_in.sv
@@ -58,7 +58,8 @@
   // ----------------------------------------------------------------------------
 
   // The newest stored vector stays open for a partner until it has TLAST or
-  // another vector arrives; a discarded vector also closes it
+  // another vector arrives; a discarded vector also closes it, and so does
+  // the end of the bounded wait
   logic       push;
   logic       newest_open;
   logic [5:0] newest_bundle;
@@ -70,6 +71,27 @@
   assign arrival_partner = newest_open && newest_bundle == arrival_bundle && newest_bank == arrival_bank &&
                            newest_fill == arrival_fill;
 
+  // Bounded wait (interface specification, section 4.5): a cycle counts
+  // while the newest vector is open and TREADY is high, from the cycle
+  // after its acceptance. At the edge that ends the 128th counted cycle the
+  // vector closes as a lone vector, unless a vector is accepted at that
+  // edge, which then pairs as before. Every acceptance that opens a vector
+  // restarts the count, so the count needs no reset of its own.
+  logic [6:0] wait_count;
+  logic       wait_counted;
+  logic       wait_limit;
+
+  assign wait_counted = newest_open && s_vec_tready;
+  assign wait_limit   = wait_counted && wait_count == 7'd127;
+
+  always_ff @(posedge clock) begin
+    if (push) begin
+      wait_count <= 7'd0;
+    end else if (wait_counted) begin
+      wait_count <= wait_count + 7'd1;
+    end
+  end
+
   always_ff @(posedge clock) begin
     if (reset) begin
       newest_open <= 1'b0;
@@ -77,6 +99,8 @@
       newest_open <= !arrival_partner && !s_vec_tlast;
     end else if (vector_accepted) begin
       newest_open <= 1'b0;
+    end else if (wait_limit) begin
+      newest_open <= 1'b0;
     end
   end
 
