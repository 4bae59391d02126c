--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -47,7 +47,8 @@
   localparam logic [1:0]  SLVERR = 2'b10;
 
   localparam logic [31:0] ID_VALUE      = 32'h4D44_4554;
-  localparam logic [31:0] VERSION_VALUE = {20'd0, 4'(ESTIMATE_WIDTH), 8'd1};
+  // Bits [15:12] give the metal fix number (interface specification, section 7.2)
+  localparam logic [31:0] VERSION_VALUE = {16'd0, 4'd1, 4'(ESTIMATE_WIDTH), 8'd1};
 
   // Word addresses
   localparam logic [9:0] ADDRESS_ID           = 10'h000;
