--- a/rtl/ddc.sv
+++ b/rtl/ddc.sv
@@ -58,6 +58,7 @@
   logic [NUM_CARRIERS-1:0]    evt_overflow;
   logic [NUM_CARRIERS-1:0]    evt_late;
   logic [NUM_CARRIERS-1:0]    evt_missed;
+  logic [NUM_CARRIERS-1:0]    evt_saturated;
 
   // Slot heads
   logic [NUM_CARRIERS-1:0]    head_valid;
@@ -140,7 +141,8 @@
       .head_last      (head_last[k]),
       .evt_overflow   (evt_overflow[k]),
       .evt_late       (evt_late[k]),
-      .evt_missed     (evt_missed[k])
+      .evt_missed     (evt_missed[k]),
+      .evt_saturated  (evt_saturated[k])
     );
   end
 
@@ -253,7 +255,8 @@
     .cfg_resync         (cfg_resync),
     .evt_overflow       (evt_overflow),
     .evt_late           (evt_late),
-    .evt_missed         (evt_missed)
+    .evt_missed         (evt_missed),
+    .evt_saturated      (evt_saturated)
   );
 
   // The chains are stitched into the netlist, so the RTL only ties the pins.
--- a/rtl/ddc_apb.sv
+++ b/rtl/ddc_apb.sv
@@ -25,7 +25,9 @@
 
   localparam logic [11:0] ID_ADDRESS = 12'h000;
   localparam logic [11:0] BRIDGE_STATUS_ADDRESS = 12'h004;
-  localparam logic [31:0] ID_VALUE = {24'h0DDC01, 8'(NUM_CARRIERS)};
+  // ID: block code, revision (1 in release 1.0, 2 from release 1.1) and carriers
+  localparam logic [7:0]  REVISION = 8'h02;
+  localparam logic [31:0] ID_VALUE = {16'h0DDC, REVISION, 8'(NUM_CARRIERS)};
 
   logic        busy;
   logic        access_open;
--- a/rtl/ddc_carrier.sv
+++ b/rtl/ddc_carrier.sv
@@ -24,7 +24,8 @@
   output logic        head_last,
   output logic        evt_overflow,
   output logic        evt_late,
-  output logic        evt_missed
+  output logic        evt_missed,
+  output logic        evt_saturated
 );
 
   // HB1 and HB2 coefficients other than the centre, outermost pair first.
@@ -70,6 +71,7 @@
   logic signed [15:0] result_i;
   logic signed [15:0] result_q;
   logic               result_valid;
+  logic               result_saturated;
 
   // Enable edge and clear
   assign start = enable & ~enable_q;
@@ -206,7 +208,8 @@
     .in_valid  (hb2_valid),
     .out_i     (result_i),
     .out_q     (result_q),
-    .out_valid (result_valid)
+    .out_valid (result_valid),
+    .out_saturated (result_saturated)
   );
 
   // Buffer and release
@@ -219,6 +222,7 @@
     .sample_valid   (result_valid),
     .sample_i       (result_i),
     .sample_q       (result_q),
+    .sample_saturated (result_saturated),
     .release_offset (release_offset),
     .slot_period    (slot_period),
     .strobe         (strobe),
@@ -229,7 +233,8 @@
     .head_last      (head_last),
     .evt_overflow   (evt_overflow),
     .evt_late       (evt_late),
-    .evt_missed     (evt_missed)
+    .evt_missed     (evt_missed),
+    .evt_saturated  (evt_saturated)
   );
 
 endmodule
--- a/rtl/ddc_regs.sv
+++ b/rtl/ddc_regs.sv
@@ -2,7 +2,8 @@
 // NCO_FREQ, RELEASE_OFFSET, SLOT_PERIOD and STATUS registers of each carrier.
 // The bridge presents one access as a single-cycle strobe, and the file answers
 // in that cycle with read data and an error bit. A refused access changes
-// nothing. STATUS bits are set by events and cleared by writing 1.
+// nothing. STATUS bits are set by events and cleared by writing 1. Bit 3,
+// SATURATED, is from release 1.1.
 module ddc_regs #(
   parameter int NUM_CARRIERS = 4
 ) (
@@ -25,7 +26,8 @@
 
   input  logic [NUM_CARRIERS-1:0]    evt_overflow,
   input  logic [NUM_CARRIERS-1:0]    evt_late,
-  input  logic [NUM_CARRIERS-1:0]    evt_missed
+  input  logic [NUM_CARRIERS-1:0]    evt_missed,
+  input  logic [NUM_CARRIERS-1:0]    evt_saturated
 );
 
   localparam logic [11:0] LINK_CTRL_ADDRESS = 12'h010;
@@ -59,7 +61,7 @@
   logic [14:0]             held_offset [NUM_CARRIERS];
   logic [14:0]             release_offset [NUM_CARRIERS];
   logic [14:0]             slot_period [NUM_CARRIERS];
-  logic [2:0]              status [NUM_CARRIERS];
+  logic [3:0]              status [NUM_CARRIERS];
 
   // Address decode
   assign carrier = address[7:5];
@@ -105,8 +107,8 @@
   // Carrier registers
   for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_carrier
     logic selected;
-    logic [2:0] events;
-    logic [2:0] clear;
+    logic [3:0] events;
+    logic [3:0] clear;
 
     assign selected = write_enable & carrier_hit & (32'(carrier) == c);
 
@@ -137,12 +139,12 @@
     end
 
     // STATUS, an event wins over a clear in the same cycle
-    assign events = {evt_missed[c], evt_late[c], evt_overflow[c]};
-    assign clear = (selected & (index == STATUS)) ? write_data[2:0] : 3'b000;
+    assign events = {evt_saturated[c], evt_missed[c], evt_late[c], evt_overflow[c]};
+    assign clear = (selected & (index == STATUS)) ? write_data[3:0] : 4'b0000;
 
     always_ff @(posedge clk) begin
       if (rst) begin
-        status[c] <= 3'b000;
+        status[c] <= 4'b0000;
       end else begin
         status[c] <= (status[c] & ~clear) | events;
       end
@@ -169,7 +171,7 @@
           NCO_FREQ:       read_value = nco_freq[c];
           RELEASE_OFFSET: read_value = {17'b0, held_offset[c]};
           SLOT_PERIOD:    read_value = {17'b0, slot_period[c]};
-          STATUS:         read_value = {29'b0, status[c]};
+          STATUS:         read_value = {28'b0, status[c]};
           default:        read_value = '0;
         endcase
       end
--- a/rtl/ddc_round_sat.sv
+++ b/rtl/ddc_round_sat.sv
@@ -1,4 +1,5 @@
-// Output rounding of the HB2 sum: half to even at 2**-19, then saturate to 16 bits
+// Output rounding of the HB2 sum: half to even at 2**-19, then saturate to 16 bits.
+// out_saturated is high with a sample whose I or Q was clipped (release 1.1).
 module ddc_round_sat (
   input  logic               clk,
   input  logic               scan_en,
@@ -8,13 +9,15 @@
   input  logic               in_valid,
   output logic signed [15:0] out_i,
   output logic signed [15:0] out_q,
-  output logic               out_valid
+  output logic               out_valid,
+  output logic               out_saturated
 );
 
   logic               load;
   logic               output_clk;
   logic signed [15:0] result_i;
   logic signed [15:0] result_q;
+  logic               clipped;
 
   function automatic logic signed [15:0] round_saturate(input logic signed [35:0] value);
     logic               round_up;
@@ -28,8 +31,18 @@
     end
   endfunction
 
+  // The rounded value lies outside 16 bits, so round_saturate clips it
+  function automatic logic saturates(input logic signed [35:0] value);
+    logic               round_up;
+    logic signed [17:0] rounded;
+    round_up = value[18] & ((|value[17:0]) | value[19]);
+    rounded = {value[35], value[35:19]} + 18'(round_up);
+    saturates = !(rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111);
+  endfunction
+
   assign result_i = round_saturate(in_i);
   assign result_q = round_saturate(in_q);
+  assign clipped = saturates(in_i) | saturates(in_q);
 
   // The HB2 sum holds for two cycles after in_valid, so the register loads in the second
   always_ff @(posedge clk) begin
@@ -52,6 +65,7 @@
   always_ff @(posedge output_clk) begin
     out_i <= result_i;
     out_q <= result_q;
+    out_saturated <= clipped;
   end
 
 endmodule
--- a/rtl/ddc_slot_buffer.sv
+++ b/rtl/ddc_slot_buffer.sv
@@ -12,6 +12,7 @@
   input  logic        sample_valid,
   input  logic [15:0] sample_i,
   input  logic [15:0] sample_q,
+  input  logic        sample_saturated,
   input  logic [14:0] release_offset,
   input  logic [14:0] slot_period,
   input  logic        strobe,
@@ -22,7 +23,8 @@
   output logic        head_last,
   output logic        evt_overflow,
   output logic        evt_late,
-  output logic        evt_missed
+  output logic        evt_missed,
+  output logic        evt_saturated
 );
 
   // The strobe arrives here two cycles after the pin, through the port and
@@ -332,10 +334,13 @@
       evt_overflow <= 1'b0;
       evt_late <= 1'b0;
       evt_missed <= 1'b0;
+      evt_saturated <= 1'b0;
     end else begin
       evt_overflow <= sample_taken & pair_full & bank_full;
       evt_late <= point_next & ~read_drained;
       evt_missed <= strobe_taken & first_pending;
+      // A clipped sample counts only if it is taken, not if it is discarded
+      evt_saturated <= sample_taken & sample_saturated;
     end
   end
 
