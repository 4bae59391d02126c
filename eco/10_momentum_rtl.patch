# ==============================================================================
# 10_momentum_rtl.patch : momentum term of the final revision
# ==============================================================================

diff -ruN a/rtl/axil_regs.sv b/rtl/axil_regs.sv
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -47,7 +47,7 @@
   localparam logic [1:0]  SLVERR = 2'b10;
 
   localparam logic [31:0] ID_VALUE      = 32'h4D44_4554;
-  localparam logic [31:0] VERSION_VALUE = {20'd0, 4'(ESTIMATE_WIDTH), 8'd1};
+  localparam logic [31:0] VERSION_VALUE = {20'd0, 4'(ESTIMATE_WIDTH), 8'd2};
 
   // Word addresses
   localparam logic [9:0] ADDRESS_ID           = 10'h000;
diff -ruN a/rtl/mdet.sv b/rtl/mdet.sv
--- a/rtl/mdet.sv
+++ b/rtl/mdet.sv
@@ -86,6 +86,7 @@
   logic         admit;
   logic         discard;
   logic         transfer;
+  logic         tag_transfer;
   logic [191:0] pair_y_a;
   logic [191:0] pair_y_b;
   logic [15:0]  pair_modulation_a;
@@ -116,6 +117,7 @@
     .admit             (admit),
     .discard           (discard),
     .transfer          (transfer),
+    .tag_transfer      (tag_transfer),
     .pair_y_a          (pair_y_a),
     .pair_y_b          (pair_y_b),
     .pair_modulation_a (pair_modulation_a),
@@ -201,6 +203,8 @@
   logic       result_sent;
   logic       result_skipped;
   logic [2:0] lane_column;
+  logic       weight_active;
+  logic [6:0] weight_step;
   logic       update_active;
   logic [6:0] update_step;
 
@@ -218,11 +222,14 @@
     .admit          (admit),
     .discard        (discard),
     .transfer       (transfer),
+    .tag_transfer   (tag_transfer),
     .load_valid     (load_valid),
     .load_bank      (load_bank),
     .load_bundle    (load_bundle),
     .load_column    (load_column),
     .lane_column    (lane_column),
+    .weight_active  (weight_active),
+    .weight_step    (weight_step),
     .update_active  (update_active),
     .update_step    (update_step)
   );
@@ -269,6 +276,9 @@
   ) u_update_unit (
     .clock              (core_clock),
     .reset              (core_reset),
+    .scan_enable        (scan_en),
+    .weight_active      (weight_active),
+    .weight_step        (weight_step),
     .update_active      (update_active),
     .update_step        (update_step),
     .pair_y_a           (pair_y_a),
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -16,11 +16,14 @@
   output logic             admit,
   output logic             discard,
   output logic             transfer,
+  output logic             tag_transfer,
   output logic             load_valid,
   output logic             load_bank,
   output logic [5:0]       load_bundle,
   output logic [2:0]       load_column,
   output logic [2:0]       lane_column,
+  output logic             weight_active,
+  output logic [6:0]       weight_step,
   output logic             update_active,
   output logic [6:0]       update_step
 );
@@ -49,6 +52,7 @@
   assign discard        = head_valid && (head_stale || head_match && !head_available);
   assign admit          = head_valid && head_match && head_available && credits_free && array_free;
   assign transfer       = start[UPDATE_START-1];
+  assign tag_transfer   = start[UPDATE_START-2];
 
   always_ff @(posedge clock) begin
     if (reset) begin
@@ -123,6 +127,29 @@
   assign lane_column = lane_active ? lane_step[2:0] : 3'd0;
 
   // ----------------------------------------------------------------------------
+  // Weight step
+  // ----------------------------------------------------------------------------
+
+  // Holds step c in cycle s + 9 + c, when the weight word of row c is addressed
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      weight_active <= 1'b0;
+    end else if (tag_transfer) begin
+      weight_active <= 1'b1;
+    end else if (weight_step == 7'(LAST_STEP)) begin
+      weight_active <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (tag_transfer) begin
+      weight_step <= '0;
+    end else begin
+      weight_step <= weight_step + 7'(weight_active);
+    end
+  end
+
+  // ----------------------------------------------------------------------------
   // Update step
   // ----------------------------------------------------------------------------
 
@@ -130,19 +157,13 @@
   always_ff @(posedge clock) begin
     if (reset) begin
       update_active <= 1'b0;
-    end else if (transfer) begin
-      update_active <= 1'b1;
-    end else if (update_step == 7'(LAST_STEP)) begin
-      update_active <= 1'b0;
+    end else begin
+      update_active <= weight_active;
     end
   end
 
   always_ff @(posedge clock) begin
-    if (transfer) begin
-      update_step <= '0;
-    end else begin
-      update_step <= update_step + 7'(update_active);
-    end
+    update_step <= weight_step;
   end
 
 endmodule
diff -ruN a/rtl/update_unit.sv b/rtl/update_unit.sv
--- a/rtl/update_unit.sv
+++ b/rtl/update_unit.sv
@@ -7,6 +7,9 @@
 ) (
   input  logic                          clock,
   input  logic                          reset,
+  input  logic                          scan_enable,
+  input  logic                          weight_active,
+  input  logic [6:0]                    weight_step,
   input  logic                          update_active,
   input  logic [6:0]                    update_step,
   input  logic [191:0]                  pair_y_a,
@@ -34,38 +37,54 @@
   localparam int RESIDUAL_WIDTH = W + 17;
   localparam int SCALED_WIDTH   = W + 7;
   localparam int ERROR_WIDTH    = W + 4;
+  localparam int CHANGE_WIDTH   = W + 1;
+  localparam int MOMENTUM_WIDTH = W + 13;
+  localparam int ADDEND_WIDTH   = W + 2;
   localparam int STEP_WIDTH     = W + 14;
   localparam int Z_WIDTH        = W + 7;
   localparam int DISTANCE_WIDTH = W + 8;
 
   // ----------------------------------------------------------------------------
+  // Weight address
+  // ----------------------------------------------------------------------------
+
+  // Read one cycle ahead of the row, so that the word is registered before
+  // beta meets the change
+  logic [2:0] weight_layer;
+  logic       weight_vector;
+  logic [2:0] weight_row;
+  logic [1:0] modulation;
+  logic [3:0] snr;
+
+  assign weight_layer   = weight_step[6:4];
+  assign weight_vector  = weight_step[3];
+  assign weight_row     = weight_step[2:0];
+  assign modulation     = weight_vector ? pair_modulation_b[2*weight_row+:2] : pair_modulation_a[2*weight_row+:2];
+  assign snr            = weight_vector ? pair_snr_b[4*weight_row+:4] : pair_snr_a[4*weight_row+:4];
+  assign weight_read    = weight_active;
+  assign weight_macro   = weight_layer[0];
+  assign weight_address = {modulation, snr, weight_layer[2:1]};
+
+  // ----------------------------------------------------------------------------
   // Row selection (stage 4)
   // ----------------------------------------------------------------------------
 
   logic [2:0]  layer;
   logic        vector;
   logic [2:0]  row;
-  logic [1:0]  modulation;
-  logic [3:0]  snr;
   logic [23:0] y_selected;
 
   assign layer      = update_step[6:4];
   assign vector     = update_step[3];
   assign row        = update_step[2:0];
-  assign modulation = vector ? pair_modulation_b[2*row+:2] : pair_modulation_a[2*row+:2];
-  assign snr        = vector ? pair_snr_b[4*row+:4] : pair_snr_a[4*row+:4];
   assign y_selected = vector ? pair_y_b[24*row+:24] : pair_y_a[24*row+:24];
 
-  // Weight word of this row, read in the same cycle
-  assign weight_read    = update_active;
-  assign weight_macro   = layer[0];
-  assign weight_address = {modulation, snr, layer[2:1]};
-
   logic        valid_4;
   logic        final_4;
   logic        vector_4;
   logic [2:0]  row_4;
   logic [23:0] y_4;
+  logic [63:0] weight_4;
 
   always_ff @(posedge clock) begin
     if (reset) begin
@@ -80,6 +99,90 @@
     vector_4 <= vector;
     row_4    <= row;
     y_4      <= y_selected;
+    weight_4 <= weight_word;
+  end
+
+  // ----------------------------------------------------------------------------
+  // Estimate chain tap
+  // ----------------------------------------------------------------------------
+
+  // Lane 7 holds x[k] in the cycle of the row's last operand. Tap 2 meets
+  // the store three cycles later, and tap 3 the addend.
+  logic [3:0][2*W-1:0] tap;
+
+  always_ff @(posedge clock) begin
+    tap <= {tap[2:0], tap_estimate};
+  end
+
+  // ----------------------------------------------------------------------------
+  // Previous-estimate store
+  // ----------------------------------------------------------------------------
+
+  // Each row reads its entry and rewrites it in the same cycle. The same row
+  // of the next layer comes exactly 16 cycles later, so no value is
+  // overwritten before it is read.
+  logic [3:0]           entry_index;
+  logic [15:0][2*W-1:0] entry;
+
+  assign entry_index = update_step[3:0];
+
+  for (genvar i = 0; i < 16; i++) begin : g_entry
+    logic entry_clock;
+
+    clock_gate u_gate (
+      .clock       (clock),
+      .enable      (update_active && entry_index == 4'(i)),
+      .scan_enable (scan_enable),
+      .gated_clock (entry_clock)
+    );
+
+    logic [2*W-1:0] stored;
+
+    always_ff @(posedge entry_clock) begin
+      stored <= tap[2];
+    end
+
+    assign entry[i] = stored;
+  end
+
+  // A one-hot copy of the weight step keeps the decode out of the store
+  // read. Layers 0 and 1 select no entry, so their change is taken against
+  // zero whatever the store holds.
+  logic [15:0] entry_select;
+
+  always_ff @(posedge clock) begin
+    entry_select <= weight_layer >= 3'd2 ? 16'(1) << weight_step[3:0] : '0;
+  end
+
+  logic [2*W-1:0] previous_estimate;
+
+  always_comb begin
+    previous_estimate = '0;
+    for (int i = 0; i < 16; i++) begin
+      previous_estimate = previous_estimate | (entry[i] & {2*W{entry_select[i]}});
+    end
+  end
+
+  // ----------------------------------------------------------------------------
+  // Change (stage 4)
+  // ----------------------------------------------------------------------------
+
+  logic signed [W-1:0] current_i;
+  logic signed [W-1:0] current_q;
+  logic signed [W-1:0] previous_i;
+  logic signed [W-1:0] previous_q;
+
+  assign current_i  = tap[2][W-1:0];
+  assign current_q  = tap[2][2*W-1:W];
+  assign previous_i = previous_estimate[W-1:0];
+  assign previous_q = previous_estimate[2*W-1:W];
+
+  logic signed [CHANGE_WIDTH-1:0] change_i;
+  logic signed [CHANGE_WIDTH-1:0] change_q;
+
+  always_ff @(posedge clock) begin
+    change_i <= CHANGE_WIDTH'(current_i) - CHANGE_WIDTH'(previous_i);
+    change_q <= CHANGE_WIDTH'(current_q) - CHANGE_WIDTH'(previous_q);
   end
 
   // ----------------------------------------------------------------------------
@@ -138,45 +241,54 @@
     end
   end
 
-  // Beta in bits [63:52] is not used by this revision
   always_ff @(posedge clock) begin
     final_5  <= final_4;
     vector_5 <= vector_4;
     row_5    <= row_4;
     error_i  <= saturated_i;
     error_q  <= saturated_q;
-    weight_5 <= weight_word[51:0];
+    weight_5 <= weight_4[51:0];
   end
 
   // ----------------------------------------------------------------------------
-  // Estimate chain tap
+  // Addend (stage 5)
   // ----------------------------------------------------------------------------
 
-  // Lane 7 holds x[k] seven cycles after lane 0; five more stages bring it
-  // to the step stage of row k
-  logic [4:0][2*W-1:0] tap;
+  // v = x + ((beta d) >> 11) is taken as (beta d + (x << 11)) >> 11, which is
+  // exact and puts x into the product's adder tree
+  logic signed [11:0]               beta;
+  logic signed [W-1:0]              estimate_i;
+  logic signed [W-1:0]              estimate_q;
+  logic signed [MOMENTUM_WIDTH-1:0] momentum_i;
+  logic signed [MOMENTUM_WIDTH-1:0] momentum_q;
+
+  assign beta       = weight_4[63:52];
+  assign estimate_i = tap[3][W-1:0];
+  assign estimate_q = tap[3][2*W-1:W];
+  assign momentum_i = beta * change_i + (MOMENTUM_WIDTH'(estimate_i) <<< 11);
+  assign momentum_q = beta * change_q + (MOMENTUM_WIDTH'(estimate_q) <<< 11);
+
+  logic signed [ADDEND_WIDTH-1:0] addend_i;
+  logic signed [ADDEND_WIDTH-1:0] addend_q;
 
   always_ff @(posedge clock) begin
-    tap <= {tap[3:0], tap_estimate};
+    addend_i <= momentum_i[MOMENTUM_WIDTH-1:11];
+    addend_q <= momentum_q[MOMENTUM_WIDTH-1:11];
   end
 
   // ----------------------------------------------------------------------------
   // Step product and estimate add (stage 6)
   // ----------------------------------------------------------------------------
 
-  // z = x + ((mu e) >> 7) is taken as (mu e + (x << 7)) >> 7, which is exact
+  // z = v + ((mu e) >> 7) is taken as (mu e + (v << 7)) >> 7, which is exact
   // and lets the addend join the product's adder tree
   logic        [7:0]             mu;
-  logic signed [W-1:0]           x_i;
-  logic signed [W-1:0]           x_q;
   logic signed [STEP_WIDTH-1:0]  step_i;
   logic signed [STEP_WIDTH-1:0]  step_q;
 
   assign mu     = weight_5[7:0];
-  assign x_i    = tap[4][W-1:0];
-  assign x_q    = tap[4][2*W-1:W];
-  assign step_i = signed'({1'b0, mu}) * error_i + (STEP_WIDTH'(x_i) <<< 7);
-  assign step_q = signed'({1'b0, mu}) * error_q + (STEP_WIDTH'(x_q) <<< 7);
+  assign step_i = signed'({1'b0, mu}) * error_i + (STEP_WIDTH'(addend_i) <<< 7);
+  assign step_q = signed'({1'b0, mu}) * error_q + (STEP_WIDTH'(addend_q) <<< 7);
 
   logic                      valid_6;
   logic                      final_6;
diff -ruN a/rtl/vec_in.sv b/rtl/vec_in.sv
--- a/rtl/vec_in.sv
+++ b/rtl/vec_in.sv
@@ -17,6 +17,7 @@
   input  logic         admit,
   input  logic         discard,
   input  logic         transfer,
+  input  logic         tag_transfer,
   output logic [191:0] pair_y_a,
   output logic [191:0] pair_y_b,
   output logic [15:0]  pair_modulation_a,
@@ -198,17 +199,32 @@
   );
 
   always_ff @(posedge pair_clock) begin
-    pair_y_a          <= head_entry[191:0];
-    pair_y_b          <= partner_entry[191:0];
-    pair_bundle       <= head_entry[197:192];
-    pair_bank         <= head_entry[198];
+    pair_y_a     <= head_entry[191:0];
+    pair_y_b     <= partner_entry[191:0];
+    pair_bundle  <= head_entry[197:192];
+    pair_bank    <= head_entry[198];
+    pair_tlast_a <= head_entry[247];
+    pair_tlast_b <= partner_entry[247];
+    pair_lone    <= !head_pair;
+  end
+
+  // Modulation and SNR bin are taken a cycle ahead of the rest, because the
+  // first row's weight word is addressed in the transfer cycle. The result
+  // buffer takes the previous pair's last tags one cycle before that.
+  logic tag_clock;
+
+  clock_gate u_tag_gate (
+    .clock       (clock),
+    .enable      (tag_transfer),
+    .scan_enable (scan_enable),
+    .gated_clock (tag_clock)
+  );
+
+  always_ff @(posedge tag_clock) begin
     pair_modulation_a <= head_entry[214:199];
     pair_modulation_b <= partner_entry[214:199];
     pair_snr_a        <= head_entry[246:215];
     pair_snr_b        <= partner_entry[246:215];
-    pair_tlast_a      <= head_entry[247];
-    pair_tlast_b      <= partner_entry[247];
-    pair_lone         <= !head_pair;
   end
 
 endmodule
