--- a/rtl/ddc_apb.sv
+++ b/rtl/ddc_apb.sv
@@ -25,8 +25,8 @@
 
   localparam logic [11:0] ID_ADDRESS = 12'h000;
   localparam logic [11:0] BRIDGE_STATUS_ADDRESS = 12'h004;
-  // ID: block code, revision (1 in release 1.0, 2 from release 1.1) and carriers
-  localparam logic [7:0]  REVISION = 8'h02;
+  // ID: block code, revision (1 in release 1.0, 2 in 1.1 and 1.2, 3 from 1.3) and carriers
+  localparam logic [7:0]  REVISION = 8'h03;
   localparam logic [31:0] ID_VALUE = {16'h0DDC, REVISION, 8'(NUM_CARRIERS)};
 
   logic        busy;
--- a/rtl/ddc_regs.sv
+++ b/rtl/ddc_regs.sv
@@ -138,8 +138,9 @@
       end
     end
 
-    // STATUS, an event wins over a clear in the same cycle
-    assign events = {evt_saturated[c], evt_missed[c], evt_late[c], evt_overflow[c]};
+    // STATUS, an event wins over a clear in the same cycle. A clip on the second sample of a
+    // pair that overflows drops with the pair, so OVERFLOW masks SATURATED of the same cycle.
+    assign events = {evt_saturated[c] & ~evt_overflow[c], evt_missed[c], evt_late[c], evt_overflow[c]};
     assign clear = (selected & (index == STATUS)) ? write_data[3:0] : 4'b0000;
 
     always_ff @(posedge clk) begin
