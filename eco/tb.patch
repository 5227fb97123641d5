--- a/tb/ddc_tb.sv
+++ b/tb/ddc_tb.sv
@@ -40,7 +40,7 @@
   localparam logic [11:0] REG_RELEASE_OFFSET = 12'h0C;
   localparam logic [11:0] REG_SLOT_PERIOD = 12'h10;
   localparam logic [11:0] REG_STATUS = 12'h14;
-  localparam logic [31:0] ID_VALUE = 32'h0DDC0204;
+  localparam logic [31:0] ID_VALUE = 32'h0DDC0304;
 
   localparam logic [2:0] OVERFLOW = 3'b001;
   localparam logic [2:0] LATE = 3'b010;
@@ -245,6 +245,12 @@
   bit          saturated_possible [NUM_CARRIERS];
   longint      saturated_last [NUM_CARRIERS];
 
+  // First sample of the write bank, as far as the bench knows it. A clip on
+  // the second sample of a pair counts only while the bank is surely short
+  // of full, since a pair that OVERFLOW drops sets no SATURATED.
+  localparam int BANK_MARGIN = 8;
+  int          bank_first [NUM_CARRIERS];
+
   function automatic void sincos(input logic [31:0] phase, output int sine, output int cosine);
     int quadrant;
     int k;
@@ -292,6 +298,27 @@
     saturated_last[c] = -1;
   endfunction
 
+  function automatic bit second_of_pair(input int c, input int index);
+    return (index - generation_start[c]) % 2 == 1;
+  endfunction
+
+  function automatic void saturated_clip(input int c, input int index, input longint at_cycle);
+    if (second_of_pair(c, index) && index - bank_first[c] >= 2 * BANK_WORDS - BANK_MARGIN) begin
+      saturated_possible[c] = 1'b1;
+    end else begin
+      saturated_taken(c, at_cycle);
+    end
+  endfunction
+
+  // A release swaps the banks only when the read side has drained. Samples
+  // that reach the slot buffer from r - 2 on are counted in the new bank.
+  function automatic void bank_swapped(input int c, input longint point);
+    int first;
+    first = produced[c];
+    while (first > generation_start[c] && stream_time[c][first - 1] + FRONT_END_LATENCY >= point - 2) first--;
+    bank_first[c] = first;
+  endfunction
+
   function automatic void reset_peaks(input int c);
     clip_count[c] = 0;
     for (int part = 0; part < 2; part++) begin
@@ -398,7 +425,7 @@
     produced[c]++;
     if (clipped) begin
       clip_count[c]++;
-      if (!awaiting_strobe[c]) saturated_taken(c, at_cycle);
+      if (!awaiting_strobe[c]) saturated_clip(c, produced[c] - 1, at_cycle);
     end
   endfunction
 
@@ -578,6 +605,7 @@
     awaiting_strobe[c] = 1'b1;
     generation_first[c][generation[c] % GENERATIONS] = produced[c];
     generation_decim[c][generation[c] % GENERATIONS] = int'(shadow_decim[c]);
+    bank_first[c] = produced[c];
     model_reset(c, shadow_decim[c]);
     nco_step[c] = shadow_freq[c];
     gap_allowed[c] = 1'b0;
@@ -593,8 +621,9 @@
     generation_start[c] = first;
     generation_first[c][generation[c] % GENERATIONS] = first;
     awaiting_strobe[c] = 1'b0;
+    bank_first[c] = first;
     for (int index = first; index < produced[c]; index++) begin
-      if (stream_clipped[c][index]) saturated_taken(c, stream_time[c][index]);
+      if (stream_clipped[c][index]) saturated_clip(c, index, stream_time[c][index]);
     end
   endfunction
 
@@ -647,6 +676,7 @@
     end
     exact = !sync_lost[c] && !(packet_open && packet_dest == c) && queue_count[c] == 0 && !dsp_resetting
             && !carrier_changing[c];
+    if (exact) bank_swapped(c, point);
     if (!exact && !carrier_changing[c]) begin
       late_possible[c] = 1'b1;
       sync_lost[c] = 1'b1;
@@ -2564,6 +2594,100 @@
     delay = high + 1;
   endtask
 
+  // A slot of a few words released at lag cycles after the cycle in which the
+  // bridge performs a CTRL write of 0. The slot is sent when ENABLE first
+  // reads 0 at the carrier in the point or later, and dropped when it reads
+  // 0 a cycle before.
+  task automatic disable_trial(input int c, input int write_delay, input int lag, output bit sent);
+    int edges;
+    longint setup;
+    longint point;
+    int packets_before;
+    enable_carrier(c);
+    plan_write(400, edges, setup);
+    point = setup + write_delay + lag;
+    strobe_at = point - int'(shadow_offset[c]);
+    pattern_amplitude = 0;
+    pattern_pad = 0;
+    pattern_index = 0;
+    pattern_length = 64;
+    pattern_start = strobe_at + 8;
+    link_mode = LINK_PATTERN;
+    packets_before = packets[c];
+    fork
+      begin
+        wait_pattern();
+        accepting[c] = 1'b0;
+        carrier_changing[c] = 1'b1;
+      end
+      timed_write(edges, setup, carrier_address(c, REG_CTRL), 32'h0);
+    join
+    shadow_enable[c] = 1'b0;
+    wait_cycle(point + 100);
+    sent = packets[c] != packets_before;
+
+    // a dropped point leaves its release queued in the bench
+    if (!sent) queue_count[c] = 0;
+    oldest_live[c] = generation[c] + 1;
+    carrier_changing[c] = 1'b0;
+    release_enabled[c] = 1'b0;
+    sequence_on[c] = 1'b0;
+    kept_point[c] = -1;
+  endtask
+
+  // Cycles from the cycle in which the bridge performs a CTRL write of 0 to
+  // the first cycle in which ENABLE reads 0 at the carrier
+  task automatic measure_disable_lag(input int c, input int write_delay, output int lag);
+    int low;
+    int high;
+    int middle;
+    bit sent;
+    low = -4;
+    high = 16;
+    disable_trial(c, write_delay, low, sent);
+    check(sent, $sformatf("disable timing: a point %0d cycles after the CTRL write was dropped", low));
+    disable_trial(c, write_delay, high, sent);
+    check(!sent, $sformatf("disable timing: a point %0d cycles after the CTRL write was still sent", high));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      disable_trial(c, write_delay, middle, sent);
+      if (sent) low = middle;
+      else high = middle;
+    end
+    lag = low;
+  endtask
+
+  // A clipped sample that reaches the slot buffer arrival cycles after the
+  // cycle in which the bridge performs a CTRL write of 0
+  task automatic timed_disable(input int c, input int write_delay, input int arrival, input bit expected,
+                               input string what);
+    int edges;
+    longint setup;
+    longint last;
+    plan_write(PATTERN_QUIET + PATTERN_ACTIVE + 48, edges, setup);
+    last = setup + write_delay + arrival - FRONT_END_LATENCY;
+    play_pattern(c, 1'b0, 1, 2047, -1, 0, last);
+    fork
+      begin
+        wait_pattern();
+        accepting[c] = 1'b0;
+        carrier_changing[c] = 1'b1;
+      end
+      timed_write(edges, setup, carrier_address(c, REG_CTRL), 32'h0);
+    join
+    shadow_enable[c] = 1'b0;
+    dsp_cycles(1);
+    if (queue_count[c] == 0 && !(packet_open && packet_dest == c)) oldest_live[c] = generation[c] + 1;
+    carrier_changing[c] = 1'b0;
+    release_enabled[c] = 1'b0;
+    sequence_on[c] = 1'b0;
+    kept_point[c] = -1;
+    wait_cycle(last + FRONT_END_LATENCY + 4);
+    expect_peak(c, 1'b0, 1, 37418, 1, what);
+    expect_status_bits(c, expected ? SATURATED : 4'b0000, 4'b1111, what);
+    saturated_known(c, expected);
+  endtask
+
   // W1C of SATURATED performed skew cycles after the cycle in which the
   // clipped sample sets it, which is one after it reaches the slot buffer
   task automatic timed_clear(input int c, input bit q_part, input int polarity, input int write_delay,
@@ -2582,6 +2706,52 @@
     saturated_known(c, expected);
   endtask
 
+  // Eight zero samples at DECIM 0 make one output sample, which moves the
+  // pattern's clipped last sample to the other place in its pair.
+  task automatic align_pair(input int c, input bit second);
+    int pad;
+    int index;
+    pad = (8 - taken[c] % 8) % 8;
+    index = produced[c] + (pad + PATTERN_QUIET + PATTERN_ACTIVE) / 8 - 1;
+    if (second_of_pair(c, index) != second) play_zeros(8);
+  endtask
+
+  function automatic void expect_clip_place(input int c, input bit second, input string what);
+    int index;
+    index = produced[c] - 1;
+    check(stream_clipped[c][index] && second_of_pair(c, index) == second,
+          $sformatf("bench, %s: the clipped sample is not the %s of its pair", what, second ? "second" : "first"));
+  endfunction
+
+  // A clip on a carrier whose write bank is full, as the first or the second
+  // sample of a dropped pair, with a STATUS write performed skew cycles after
+  // the cycle in which the clip's events are set. The pattern's earlier pairs
+  // are dropped too and set OVERFLOW some cycles before.
+  task automatic timed_drop(input int c, input bit second, input bit q_part, input int polarity, input int write_delay,
+                            input int skew, input logic [3:0] write_data, input logic [3:0] expected,
+                            input string what);
+    int edges;
+    longint setup;
+    longint last;
+    align_pair(c, second);
+    plan_write(PATTERN_QUIET + PATTERN_ACTIVE + 48, edges, setup);
+    last = setup + write_delay - (FRONT_END_LATENCY + 1) - skew;
+    play_pattern(c, q_part, polarity, 2047, -1, 0, last);
+    timed_write(edges, setup, carrier_address(c, REG_STATUS), 32'(write_data));
+    wait_pattern();
+    wait_cycle(last + FRONT_END_LATENCY + 4);
+    expect_peak(c, q_part, polarity, polarity * 37418, 1, what);
+    expect_clip_place(c, second, what);
+    expect_status_bits(c, expected, 4'b1111, what);
+  endtask
+
+  // The second sample of a pair whose first was clipped
+  task automatic complete_pair(input int c, input logic [3:0] expected, input string what);
+    play_zeros(8);
+    dsp_cycles(FRONT_END_LATENCY + 4);
+    expect_status_bits(c, expected, 4'b1111, what);
+  endtask
+
   task automatic expect_others_clear(input int c, input string what);
     for (int other = 0; other < NUM_CARRIERS; other++) begin
       if (other != c) expect_status_bits(other, 4'b0000, 4'b1111, $sformatf("%s, carrier %0d", what, other));
@@ -2590,6 +2760,7 @@
 
   task automatic test_saturation();
     int write_delay;
+    int disable_lag;
     int edges;
     longint setup;
     longint last;
@@ -2601,6 +2772,13 @@
     disable_carrier(3);
     clear_status(3);
 
+    // disable timing, from release points of carrier 3
+    write_offset(3, 200);
+    write_period(3, 1024);
+    measure_disable_lag(3, write_delay, disable_lag);
+    $display("ddc_tb: ENABLE first reads 0 at the carrier %0d cycles after the bridge performs the write", disable_lag);
+    clear_status(3);
+
     // Carrier 2 clips. The others take the same link at NCO_FREQ 0, where the
     // mixer stays within 16,424 and 1.62 times that is short of 32,767.
     set_carrier(0, 2'd0, 32'h0, 100, 1024);
@@ -2690,6 +2868,18 @@
     expect_status_bits(2, 4'b0000, 4'b1111, "disabled before the clip arrives");
     saturated_known(2, 1'b0);
 
+    // a clip that reaches the slot buffer in the last cycle in which ENABLE
+    // reads 1 is taken, and one in the first cycle in which it reads 0 is not
+    turn_to_diagonal(2);
+    strobe_now();
+    dsp_cycles(720);
+    timed_disable(2, write_delay, disable_lag - 1, 1'b1, "clip in the last enabled cycle");
+    clear_status(2);
+    turn_to_diagonal(2);
+    strobe_now();
+    dsp_cycles(720);
+    timed_disable(2, write_delay, disable_lag, 1'b0, "clip in the first disabled cycle");
+
     // W1C in the cycle that a discarded clip would set the bit
     turn_to_diagonal(2);
     strobe_now();
@@ -2705,6 +2895,59 @@
     expect_peak(2, 1'b1, 1, 37418, 1, "Q after the strobe");
     expect_status_bits(2, SATURATED, 4'b1111, "Q clipped after the strobe");
 
+    // Carrier 2 at SLOT_PERIOD 30,000 fills its write bank 4,096 link
+    // samples after its first point and then drops every pair until the
+    // next point, far beyond the cases below.
+    write_offset(2, 500);
+    write_period(2, 30000);
+    dsp_cycles(1100);
+    strobe_now();
+    wait_cycle(last_strobe + 600);
+    play_zeros(2 * BANK_WORDS * 8 + 64);
+    dsp_cycles(FRONT_END_LATENCY + 4);
+    expect_status_bits(2, SATURATED | OVERFLOW, 4'b1111, "write bank full");
+
+    // a clipped second sample is dropped with its pair and sets OVERFLOW alone
+    write_register(carrier_address(2, REG_STATUS), 32'hF);
+    align_pair(2, 1'b1);
+    play_peak(2, 1'b0, 1, 2047, -1, 0);
+    expect_peak(2, 1'b0, 1, 37418, 1, "clipped second sample of a dropped pair");
+    expect_clip_place(2, 1'b1, "clipped second sample of a dropped pair");
+    expect_status_bits(2, OVERFLOW, 4'b1111, "clipped second sample of a dropped pair");
+
+    // a clipped first sample sets SATURATED 2 cycles after it arrives, and
+    // OVERFLOW follows with the second sample
+    timed_drop(2, 1'b0, 1'b0, 1, write_delay, 0, 4'b1001, SATURATED,
+               "W1C of bits 3 and 0 in the cycle a clipped first sample sets SATURATED");
+    complete_pair(2, SATURATED | OVERFLOW, "second sample after a clipped first");
+    timed_drop(2, 1'b0, 1'b1, -1, write_delay, 1, 4'b1000, OVERFLOW, "W1C of bit 3 a cycle after a clipped first sample");
+    complete_pair(2, OVERFLOW, "second sample after a clipped first, cleared");
+    timed_drop(2, 1'b0, 1'b0, -1, write_delay, -1, 4'b1000, SATURATED | OVERFLOW,
+               "W1C of bit 3 a cycle before a clipped first sample");
+    complete_pair(2, SATURATED | OVERFLOW, "second sample after a clipped first, set");
+
+    // collisions with a clipped second sample
+    timed_drop(2, 1'b1, 1'b0, 1, write_delay, 0, 4'b1000, OVERFLOW,
+               "W1C of bit 3 in the cycle a dropped clipped second sample would set it");
+    timed_drop(2, 1'b1, 1'b1, 1, write_delay, 0, 4'b0001, OVERFLOW,
+               "W1C of bit 0 in the cycle a dropped clipped second sample sets OVERFLOW");
+    timed_drop(2, 1'b1, 1'b0, -1, write_delay, 1, 4'b0001, 4'b0000,
+               "W1C of bit 0 a cycle after a dropped clipped second sample");
+    timed_drop(2, 1'b0, 1'b1, 1, write_delay, 0, 4'b1000, SATURATED | OVERFLOW,
+               "W1C of bit 3 in the cycle a clipped first sample sets SATURATED");
+    timed_drop(2, 1'b1, 1'b0, 1, write_delay, -1, 4'b1001, OVERFLOW,
+               "W1C of bits 3 and 0 a cycle before a dropped clipped second sample");
+    expect_others_clear(2, "dropped pairs on carrier 2");
+
+    // The full bank is dropped by the disable, and a new enable leaves the
+    // carrier with nothing unsent.
+    saturated_known(2, 1'b0);
+    disable_carrier(2);
+    clear_status(2);
+    write_offset(2, 500);
+    write_period(2, 1024);
+    enable_carrier(2);
+
     // every slot on the port, clipped samples included
     dsp_cycles(4096 + 800);
     drain(4000);
