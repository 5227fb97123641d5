--- a/tb/ddc_tb.sv
+++ b/tb/ddc_tb.sv
@@ -40,14 +40,15 @@
   localparam logic [11:0] REG_RELEASE_OFFSET = 12'h0C;
   localparam logic [11:0] REG_SLOT_PERIOD = 12'h10;
   localparam logic [11:0] REG_STATUS = 12'h14;
-  localparam logic [31:0] ID_VALUE = 32'h0DDC0104;
+  localparam logic [31:0] ID_VALUE = 32'h0DDC0204;
 
   localparam logic [2:0] OVERFLOW = 3'b001;
   localparam logic [2:0] LATE = 3'b010;
   localparam logic [2:0] MISSED = 3'b100;
+  localparam logic [3:0] SATURATED = 4'b1000;
 
   // Link, TREADY and data patterns
-  typedef enum int {LINK_OFF, LINK_SPREAD, LINK_FULL, LINK_RANDOM, LINK_VECTORS} link_mode_t;
+  typedef enum int {LINK_OFF, LINK_SPREAD, LINK_FULL, LINK_RANDOM, LINK_VECTORS, LINK_PATTERN} link_mode_t;
   typedef enum int {DATA_UNIFORM, DATA_FULL_SCALE} data_mode_t;
   typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_DUTY} ready_mode_t;
 
@@ -179,10 +180,12 @@
     end
   end
 
+  localparam int PCLK_PERIOD_PS = 10000;
+
   initial begin
     #1.3;
     forever begin
-      #5 pclk = ~pclk;
+      #(PCLK_PERIOD_PS / 2 * 1ps) pclk = ~pclk;
     end
   end
 
@@ -213,11 +216,18 @@
   longint      hb2_history [NUM_CARRIERS][2][23];
   int          hb1_count [NUM_CARRIERS];
   int          hb2_count [NUM_CARRIERS];
+  int          taken [NUM_CARRIERS];
+
+  // Output rounding, before sat16, for the saturation run
+  int          clip_count [NUM_CARRIERS];
+  longint      peak_high [NUM_CARRIERS][2];
+  longint      peak_low [NUM_CARRIERS][2];
 
   // Output samples of each carrier, in order, with the cycle in which the
   // last link sample that they depend on was at the pin.
   logic [31:0] stream [NUM_CARRIERS][STREAM_DEPTH];
   longint      stream_time [NUM_CARRIERS][STREAM_DEPTH];
+  bit          stream_clipped [NUM_CARRIERS][STREAM_DEPTH];
   int          produced [NUM_CARRIERS];
   int          generation [NUM_CARRIERS];
   int          generation_start [NUM_CARRIERS];
@@ -229,6 +239,12 @@
   int          oldest_live [NUM_CARRIERS];
   bit          accepting [NUM_CARRIERS];
 
+  // SATURATED as the bench expects it. A clipped sample counts once the slot
+  // buffer must have taken it, and one near a disable or a clear may or may not.
+  bit          saturated_certain [NUM_CARRIERS];
+  bit          saturated_possible [NUM_CARRIERS];
+  longint      saturated_last [NUM_CARRIERS];
+
   function automatic void sincos(input logic [31:0] phase, output int sine, output int cosine);
     int quadrant;
     int k;
@@ -265,6 +281,25 @@
     return value;
   endfunction
 
+  function automatic void saturated_taken(input int c, input longint at_cycle);
+    saturated_possible[c] = 1'b1;
+    saturated_last[c] = at_cycle;
+  endfunction
+
+  function automatic void saturated_known(input int c, input bit value);
+    saturated_certain[c] = value;
+    saturated_possible[c] = value;
+    saturated_last[c] = -1;
+  endfunction
+
+  function automatic void reset_peaks(input int c);
+    clip_count[c] = 0;
+    for (int part = 0; part < 2; part++) begin
+      peak_high[c][part] = -(longint'(1) <<< 40);
+      peak_low[c][part] = longint'(1) <<< 40;
+    end
+  endfunction
+
   function automatic void model_reset(input int c, input logic [1:0] decim);
     nco_phase[c] = '0;
     cic_rate[c] = 2 << decim;
@@ -272,6 +307,7 @@
     cic_count[c] = 0;
     hb1_count[c] = 0;
     hb2_count[c] = 0;
+    taken[c] = 0;
     for (int part = 0; part < 2; part++) begin
       for (int stage = 0; stage < 4; stage++) begin
         integrator[c][part][stage] = '0;
@@ -289,6 +325,8 @@
     longint value;
     longint sum;
     longint result [2];
+    longint rounded;
+    bit clipped;
     logic [27:0] old [4];
     logic [27:0] comb_value;
     int sine;
@@ -301,6 +339,7 @@
     mixed[0] = (link_i * cosine + link_q * sine + 128) >>> 8;
     mixed[1] = (link_q * cosine - link_i * sine + 128) >>> 8;
     nco_phase[c] = nco_phase[c] + nco_step[c];
+    taken[c]++;
 
     // integrators, each from the old value of the one before
     for (int part = 0; part < 2; part++) begin
@@ -339,10 +378,15 @@
     end
     if (hb2_count[c] % 2 != 0) return;
 
+    clipped = 1'b0;
     for (int part = 0; part < 2; part++) begin
       sum = 0;
       for (int j = 0; j < 23; j++) sum += HB2_TAPS[j] * hb2_history[c][part][j];
-      result[part] = saturate(round_half_even(sum, 19), 16);
+      rounded = round_half_even(sum, 19);
+      result[part] = saturate(rounded, 16);
+      if (result[part] != rounded) clipped = 1'b1;
+      if (rounded > peak_high[c][part]) peak_high[c][part] = rounded;
+      if (rounded < peak_low[c][part]) peak_low[c][part] = rounded;
     end
     if (produced[c] >= STREAM_DEPTH) begin
       fail($sformatf("carrier %0d: bench stream full", c));
@@ -350,7 +394,12 @@
     end
     stream[c][produced[c]] = {16'(result[1]), 16'(result[0])};
     stream_time[c][produced[c]] = at_cycle;
+    stream_clipped[c][produced[c]] = clipped;
     produced[c]++;
+    if (clipped) begin
+      clip_count[c]++;
+      if (!awaiting_strobe[c]) saturated_taken(c, at_cycle);
+    end
   endfunction
 
   // ---------------------------------------------------------------------
@@ -463,6 +512,29 @@
 
   logic [31:0] vectors [0:8191];
 
+  // Saturation run: link pattern and the clk_dsp edge times
+  localparam int PATTERN_QUIET = 120;
+  localparam int PATTERN_ACTIVE = 120;
+  localparam int PEAK_FIRST = 4;
+  localparam int PEAK_LAST = 116;
+
+  // Signs found with the reference model, bit p set where sample p of the run
+  // is negative. At DECIM 0 the response spans 113 link samples and its
+  // magnitudes add up to 1.616.
+  localparam logic [PATTERN_ACTIVE-1:0] PEAK_SIGNS = 120'h1e1fe01fe01fe0000ff00ff00ff0f0;
+
+  int          pattern_carrier;
+  bit          pattern_q;
+  int          pattern_polarity;
+  int          pattern_amplitude;
+  int          pattern_trim_position;
+  int          pattern_trim_amplitude;
+  int          pattern_pad;
+  int          pattern_index;
+  int          pattern_length;
+  longint      pattern_start;
+  longint      first_edge_ps;
+
   // TREADY is the registered choice of the bench, pulled low at once for
   // the beats that a test wants to hold on the port.
   bit hold_open;
@@ -521,6 +593,9 @@
     generation_start[c] = first;
     generation_first[c][generation[c] % GENERATIONS] = first;
     awaiting_strobe[c] = 1'b0;
+    for (int index = first; index < produced[c]; index++) begin
+      if (stream_clipped[c][index]) saturated_taken(c, stream_time[c][index]);
+    end
   endfunction
 
   function automatic int generation_of(input int c, input int index);
@@ -954,6 +1029,37 @@
     return {i, q};
   endfunction
 
+  // Peak pattern: PATTERN_QUIET zero samples flush the filters, then a
+  // full-rate run whose signs follow the response of the last output sample
+  // to the mixer output. The link words turn with the NCO of the carrier so
+  // that the mixer gives the amplitude in I alone or in Q alone.
+  function automatic logic [23:0] pattern_word(input int index);
+    int position;
+    int sign;
+    int amplitude;
+    int cos_sign;
+    int sin_sign;
+    int i;
+    int q;
+    logic [1:0] quadrant;
+
+    position = index - pattern_pad - PATTERN_QUIET;
+    if (position < PEAK_FIRST || position > PEAK_LAST) return '0;
+    sign = PEAK_SIGNS[position] ? -pattern_polarity : pattern_polarity;
+    amplitude = position == pattern_trim_position ? pattern_trim_amplitude : pattern_amplitude;
+    quadrant = nco_phase[pattern_carrier][31:30];
+    cos_sign = (quadrant == 2'd0 || quadrant == 2'd3) ? 1 : -1;
+    sin_sign = quadrant < 2'd2 ? 1 : -1;
+    if (pattern_q) begin
+      i = -sign * amplitude * sin_sign;
+      q = sign * amplitude * cos_sign;
+    end else begin
+      i = sign * amplitude * cos_sign;
+      q = sign * amplitude * sin_sign;
+    end
+    return {12'(i), 12'(q)};
+  endfunction
+
   always @(posedge clk_dsp) begin : cycle_process
     bit          valid;
     logic [23:0] word;
@@ -961,6 +1067,7 @@
     bit          ready;
 
     cycle = cycle + 1;
+    if (cycle == 1) first_edge_ps = time_ps();
     observe(cycle - 1);
 
     if (window_start >= 0 && cycle == window_start) window_start_time = $realtime;
@@ -986,6 +1093,7 @@
         LINK_FULL: valid = 1'b1;
         LINK_RANDOM: valid = rng_below(100) < link_percent;
         LINK_VECTORS: valid = vector_index < vector_count && rng_below(100) < link_percent;
+        LINK_PATTERN: valid = cycle >= pattern_start && pattern_index < pattern_length;
         default: valid = 1'b0;
       endcase
     end
@@ -993,6 +1101,9 @@
       if (link_mode == LINK_VECTORS) begin
         word = vectors[16 + vector_index][23:0];
         vector_index++;
+      end else if (link_mode == LINK_PATTERN) begin
+        word = pattern_word(pattern_index);
+        pattern_index++;
       end else begin
         word = link_word();
       end
@@ -1197,6 +1308,7 @@
     avoid_strobe();
     accepting[c] = 1'b0;
     carrier_changing[c] = 1'b1;
+    settle_saturated(c, cycle);
     write_register(carrier_address(c, REG_CTRL), 32'h0);
     shadow_enable[c] = 1'b0;
     dsp_cycles(1);
@@ -1224,19 +1336,45 @@
     dsp_cycles(1);
   endtask
 
-  task automatic expect_status(input int c, input logic [2:0] expected, input logic [2:0] care, input string what);
+  // A clipped sample from the link in cycle t sets SATURATED in t + 27. While
+  // the carrier stays enabled that is certain, and once it is disabled only
+  // a sample that reached the slot buffer before the disable counts.
+  function automatic void settle_saturated(input int c, input longint disable_cycle);
+    if (saturated_last[c] < 0) return;
+    if (accepting[c] && cycle >= saturated_last[c] + FRONT_END_LATENCY + 2) begin
+      saturated_certain[c] = 1'b1;
+      saturated_last[c] = -1;
+    end else if (!accepting[c]) begin
+      if (saturated_last[c] + FRONT_END_LATENCY < disable_cycle) saturated_certain[c] = 1'b1;
+      saturated_last[c] = -1;
+    end
+  endfunction
+
+  task automatic expect_status_bits(input int c, input logic [3:0] expected, input logic [3:0] care, input string what);
     logic [31:0] data;
     read_register(carrier_address(c, REG_STATUS), data);
-    check(data[31:3] == 0 && (data[2:0] & care) == (expected & care),
-          $sformatf("%s: carrier %0d STATUS %03b, expected %03b in bits %03b", what, c, data[2:0], expected, care));
+    check(data[31:4] == 0 && (data[3:0] & care) == (expected & care),
+          $sformatf("%s: carrier %0d STATUS %04b, expected %04b in bits %04b", what, c, data[3:0], expected, care));
+  endtask
+
+  // SATURATED is judged from the bench's own model
+  task automatic expect_status(input int c, input logic [2:0] expected, input logic [2:0] care, input string what);
+    if (accepting[c]) settle_saturated(c, cycle);
+    expect_status_bits(c, {saturated_certain[c], expected},
+                       {saturated_certain[c] || !saturated_possible[c], care}, what);
   endtask
 
   task automatic clear_status(input int c);
-    write_register(carrier_address(c, REG_STATUS), 32'h7);
+    longint start;
+    if (accepting[c]) settle_saturated(c, cycle);
+    start = cycle;
+    write_register(carrier_address(c, REG_STATUS), 32'hF);
     missed_expected[c] = 1'b0;
     late_possible[c] = 1'b0;
     gap_seen[c] = 1'b0;
     full_slot_seen[c] = 1'b0;
+    saturated_known(c, saturated_last[c] >= 0 && saturated_last[c] + FRONT_END_LATENCY + 2 >= start);
+    saturated_certain[c] = 1'b0;
   endtask
 
   // STATUS from what the scoreboard saw: a bit seen must be set, and a bit
@@ -1314,6 +1452,7 @@
       missed_expected[c] = 1'b0;
       late_possible[c] = 1'b0;
       gap_seen[c] = 1'b0;
+      saturated_known(c, 1'b0);
       start_generation(c);
       oldest_live[c] = generation[c];
     end
@@ -1408,6 +1547,7 @@
       expect_all_sent(c, "vectors");
       check_status_seen(c, "vectors");
     end
+    check(saturated_certain[3], "vectors: no clipped sample of carrier 3 reached its slot buffer");
   endtask
 
   // Full load, or full load with TREADY below the output rate
@@ -2270,6 +2410,318 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Saturation
+  // ---------------------------------------------------------------------
+
+  // Time in ps. Verilator drops the fraction of a ns when $realtime is scaled
+  // inside the return expression, so it is read into a variable first.
+  function automatic longint time_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now / 1ps);
+  endfunction
+
+  // Play a peak pattern on the link so that its last sample is at the pin in
+  // last_cycle. The run starts on a multiple of 8 samples of the carrier, so
+  // that the peak is formed by the last sample at DECIM 0.
+  task automatic play_pattern(input int c, input bit q_part, input int polarity, input int amplitude,
+                              input int trim_position, input int trim_amplitude, input longint last_cycle);
+    pattern_carrier = c;
+    pattern_q = q_part;
+    pattern_polarity = polarity;
+    pattern_amplitude = amplitude;
+    pattern_trim_position = trim_position;
+    pattern_trim_amplitude = trim_amplitude;
+    pattern_pad = (8 - taken[c] % 8) % 8;
+    pattern_index = 0;
+    pattern_length = pattern_pad + PATTERN_QUIET + PATTERN_ACTIVE;
+    pattern_start = last_cycle - pattern_length + 1;
+    check(pattern_start > cycle, $sformatf("bench: pattern due in %0d planned in %0d", pattern_start, cycle));
+    reset_peaks(c);
+    link_mode = LINK_PATTERN;
+  endtask
+
+  task automatic wait_pattern();
+    while (pattern_index < pattern_length) dsp_cycles(1);
+    link_mode = LINK_OFF;
+  endtask
+
+  // Zero samples, taken by every enabled carrier
+  task automatic play_zeros(input int count);
+    pattern_amplitude = 0;
+    pattern_pad = 0;
+    pattern_index = 0;
+    pattern_length = count;
+    pattern_start = cycle + 2;
+    link_mode = LINK_PATTERN;
+    wait_pattern();
+  endtask
+
+  // The pattern at once, then until its last sample has set SATURATED
+  task automatic play_peak(input int c, input bit q_part, input int polarity, input int amplitude,
+                           input int trim_position, input int trim_amplitude);
+    play_pattern(c, q_part, polarity, amplitude, trim_position, trim_amplitude, cycle + 300);
+    wait_pattern();
+    dsp_cycles(FRONT_END_LATENCY + 4);
+  endtask
+
+  // The bench model's rounded peak and clip count for the last pattern
+  function automatic void expect_peak(input int c, input bit q_part, input int polarity, input longint value,
+                                      input int clips, input string what);
+    longint peak;
+    peak = polarity > 0 ? peak_high[c][q_part] : peak_low[c][q_part];
+    check(peak == value && clip_count[c] == clips,
+          $sformatf("bench model, %s: %s peak %0d with %0d clipped samples, the reference model gives %0d and %0d",
+                    what, q_part ? "Q" : "I", peak, clip_count[c], value, clips));
+  endfunction
+
+  // NCO_FREQ 0x20000000 for the first sample and 0x40000000 after it keeps
+  // the phase at 45 degrees modulo 90, where the mixer reaches 23,149 in one
+  // part. The NCO of a disabled carrier restarts from 0 at its enable.
+  task automatic turn_to_diagonal(input int c);
+    check(!shadow_enable[c], "bench: NCO set up on an enabled carrier");
+    write_register(carrier_address(c, REG_NCO_FREQ), 32'h20000000);
+    shadow_freq[c] = 32'h20000000;
+    enable_carrier(c);
+    play_zeros(1);
+    set_frequency(c, 32'h40000000);
+  endtask
+
+  // A pclk falling edge at least lead cycles ahead, whose rising edge lies in
+  // the middle half of a clk_dsp cycle. The bridge performs writes started
+  // there in a fixed cycle after that rising edge, far from any edge race.
+  task automatic plan_write(input int lead, output int edges, output longint setup_cycle);
+    longint period;
+    longint rise;
+    longint phase;
+    @(negedge pclk);
+    period = longint'(dsp_high_ps + dsp_low_ps);
+    edges = 0;
+    forever begin
+      rise = time_ps() + PCLK_PERIOD_PS / 2 + longint'(edges) * PCLK_PERIOD_PS - first_edge_ps;
+      phase = rise % period;
+      setup_cycle = rise / period + 1;
+      if (setup_cycle >= cycle + lead && phase >= period / 4 && phase <= 3 * period / 4) break;
+      edges++;
+    end
+  endtask
+
+  task automatic timed_write(input int edges, input longint setup_cycle, input logic [11:0] address,
+                             input logic [31:0] data);
+    repeat (edges) @(negedge pclk);
+    fork
+      begin
+        @(posedge pclk);
+        check(cycle == setup_cycle, $sformatf("bench: SETUP edge in cycle %0d, planned for %0d", cycle, setup_cycle));
+      end
+    join_none
+    apb_access(1'b1, address, data, 1'b1);
+    check(apb_last_error === 1'b0, $sformatf("timed write of %08h to %03h answered with PSLVERR", data, address));
+  endtask
+
+  // The strobe in s takes a pair made in s + 1 or earlier. The new pair's
+  // offset of 128 puts its first point beyond the next strobe in s + 96,
+  // which then sets MISSED, while the old offset of 64 does not.
+  task automatic pair_trial(input int c, input int delay, output bit taken_new);
+    int edges;
+    longint setup;
+    logic [31:0] status;
+    write_offset(c, 64);
+    write_period(c, 1024);
+    write_offset(c, 128);
+    plan_write(8, edges, setup);
+    strobe_at = setup + delay;
+    timed_write(edges, setup, carrier_address(c, REG_SLOT_PERIOD), 32'd1024);
+    shadow_offset[c] = 15'd128;
+    shadow_period[c] = 15'd1024;
+    strobe_at_cycle(setup + delay + 96);
+    dsp_cycles(8);
+    read_register(carrier_address(c, REG_STATUS), status);
+    taken_new = status[2];
+    write_register(carrier_address(c, REG_STATUS), 32'hF);
+    missed_expected[c] = 1'b0;
+  endtask
+
+  // Cycles from the SETUP edge to the cycle in which the bridge performs a
+  // write, by a binary search on the strobe
+  task automatic measure_write_delay(input int c, output int delay);
+    int low;
+    int high;
+    int middle;
+    bit taken_new;
+    low = -4;
+    high = 48;
+    pair_trial(c, low, taken_new);
+    check(!taken_new, "bridge timing: a strobe at the SETUP edge took the pair being written");
+    pair_trial(c, high, taken_new);
+    check(taken_new, $sformatf("bridge timing: a strobe %0d cycles after the SETUP edge took the old pair", high));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      pair_trial(c, middle, taken_new);
+      if (taken_new) high = middle;
+      else low = middle;
+    end
+    delay = high + 1;
+  endtask
+
+  // W1C of SATURATED performed skew cycles after the cycle in which the
+  // clipped sample sets it, which is one after it reaches the slot buffer
+  task automatic timed_clear(input int c, input bit q_part, input int polarity, input int write_delay,
+                             input int skew, input bit expected, input string what);
+    int edges;
+    longint setup;
+    longint last;
+    plan_write(PATTERN_QUIET + PATTERN_ACTIVE + 48, edges, setup);
+    last = setup + write_delay - (FRONT_END_LATENCY + 1) - skew;
+    play_pattern(c, q_part, polarity, 2047, -1, 0, last);
+    timed_write(edges, setup, carrier_address(c, REG_STATUS), 32'h8);
+    wait_pattern();
+    wait_cycle(last + FRONT_END_LATENCY + 4);
+    expect_peak(c, q_part, polarity, polarity * 37418, 1, what);
+    expect_status_bits(c, expected ? SATURATED : 4'b0000, 4'b1111, what);
+    saturated_known(c, expected);
+  endtask
+
+  task automatic expect_others_clear(input int c, input string what);
+    for (int other = 0; other < NUM_CARRIERS; other++) begin
+      if (other != c) expect_status_bits(other, 4'b0000, 4'b1111, $sformatf("%s, carrier %0d", what, other));
+    end
+  endtask
+
+  task automatic test_saturation();
+    int write_delay;
+    int edges;
+    longint setup;
+    longint last;
+
+    // bridge write timing, measured on carrier 3 with the link quiet
+    enable_carrier(3);
+    measure_write_delay(3, write_delay);
+    $display("ddc_tb: the bridge performs a write %0d cycles after its SETUP edge", write_delay);
+    disable_carrier(3);
+    clear_status(3);
+
+    // Carrier 2 clips. The others take the same link at NCO_FREQ 0, where the
+    // mixer stays within 16,424 and 1.62 times that is short of 32,767.
+    set_carrier(0, 2'd0, 32'h0, 100, 1024);
+    set_carrier(1, 2'd1, 32'h0, 300, 2048);
+    set_carrier(2, 2'd0, 32'h0, 500, 1024);
+    set_carrier(3, 2'd2, 32'h0, 700, 4096);
+    enable_carrier(0);
+    enable_carrier(1);
+    enable_carrier(3);
+    turn_to_diagonal(2);
+    for (int c = 0; c < NUM_CARRIERS; c++) expect_register(carrier_address(c, REG_CTRL), 32'h1, "CTRL while enabled");
+
+    // a clipped sample before the first strobe is discarded
+    play_peak(2, 1'b0, 1, 2047, -1, 0);
+    expect_peak(2, 1'b0, 1, 37418, 1, "before the first strobe");
+    for (int c = 0; c < NUM_CARRIERS; c++) expect_status_bits(c, 4'b0000, 4'b1111, "clip before the first strobe");
+    strobe_now();
+
+    // I alone, then Q alone, each with W1C
+    play_peak(2, 1'b0, 1, 2047, -1, 0);
+    expect_peak(2, 1'b0, 1, 37418, 1, "I at full scale");
+    expect_status_bits(2, SATURATED, 4'b1111, "I clipped");
+    expect_others_clear(2, "I clipped on carrier 2");
+    write_register(carrier_address(2, REG_STATUS), 32'h7);
+    expect_status_bits(2, SATURATED, 4'b1111, "W1C of bits 2:0");
+    write_register(carrier_address(1, REG_STATUS), 32'hF);
+    expect_status_bits(2, SATURATED, 4'b1111, "W1C on carrier 1");
+    write_register(carrier_address(2, REG_STATUS), 32'h8);
+    expect_status_bits(2, 4'b0000, 4'b1111, "W1C of SATURATED");
+    write_register(carrier_address(2, REG_STATUS), 32'h8);
+    expect_status_bits(2, 4'b0000, 4'b1111, "W1C of SATURATED while clear");
+
+    play_peak(2, 1'b1, -1, 2047, -1, 0);
+    expect_peak(2, 1'b1, -1, -37418, 1, "Q at full scale");
+    expect_status_bits(2, SATURATED, 4'b1111, "Q clipped");
+    expect_others_clear(2, "Q clipped on carrier 2");
+    clear_status(2);
+
+    // Rounded values of 32,767 and -32,768 are not clipped, one step beyond is.
+    // One sample of the run gets its own amplitude to land on the value.
+    play_peak(2, 1'b0, 1, 1792, 34, 1983);
+    expect_peak(2, 1'b0, 1, 32767, 0, "I at 32,767");
+    expect_status_bits(2, 4'b0000, 4'b1111, "I at 32,767");
+    play_peak(2, 1'b1, -1, 1792, 31, 1980);
+    expect_peak(2, 1'b1, -1, -32768, 0, "Q at -32,768");
+    expect_status_bits(2, 4'b0000, 4'b1111, "Q at -32,768");
+    play_peak(2, 1'b0, 1, 1792, 31, 1979);
+    expect_peak(2, 1'b0, 1, 32768, 1, "I at 32,768");
+    expect_status_bits(2, SATURATED, 4'b1111, "I at 32,768");
+    clear_status(2);
+    play_peak(2, 1'b1, -1, 1792, 33, 1976);
+    expect_peak(2, 1'b1, -1, -32769, 1, "Q at -32,769");
+    expect_status_bits(2, SATURATED, 4'b1111, "Q at -32,769");
+    clear_status(2);
+
+    // W1C a cycle before, in and a cycle after the cycle of the clip
+    timed_clear(2, 1'b0, 1, write_delay, -1, 1'b1, "W1C a cycle before the clip");
+    clear_status(2);
+    timed_clear(2, 1'b0, 1, write_delay, 0, 1'b1, "W1C in the cycle of an I clip");
+    clear_status(2);
+    timed_clear(2, 1'b1, 1, write_delay, 0, 1'b1, "W1C in the cycle of a Q clip");
+    clear_status(2);
+    timed_clear(2, 1'b0, -1, write_delay, 1, 1'b0, "W1C a cycle after the clip");
+    expect_others_clear(2, "timed W1C on carrier 2");
+
+    // a disable performed while the clipped sample is still 10 cycles from
+    // the slot buffer
+    plan_write(PATTERN_QUIET + PATTERN_ACTIVE + 48, edges, setup);
+    last = setup + write_delay - FRONT_END_LATENCY + 10;
+    play_pattern(2, 1'b0, 1, 2047, -1, 0, last);
+    fork
+      begin
+        wait_pattern();
+        accepting[2] = 1'b0;
+        carrier_changing[2] = 1'b1;
+      end
+      timed_write(edges, setup, carrier_address(2, REG_CTRL), 32'h0);
+    join
+    shadow_enable[2] = 1'b0;
+    dsp_cycles(1);
+    if (queue_count[2] == 0 && !(packet_open && packet_dest == 2)) oldest_live[2] = generation[2] + 1;
+    carrier_changing[2] = 1'b0;
+    release_enabled[2] = 1'b0;
+    sequence_on[2] = 1'b0;
+    kept_point[2] = -1;
+    expect_peak(2, 1'b0, 1, 37418, 1, "disabled before the clip arrives");
+    expect_status_bits(2, 4'b0000, 4'b1111, "disabled before the clip arrives");
+    saturated_known(2, 1'b0);
+
+    // W1C in the cycle that a discarded clip would set the bit
+    turn_to_diagonal(2);
+    strobe_now();
+    play_peak(2, 1'b0, 1, 2047, -1, 0);
+    expect_status_bits(2, SATURATED, 4'b1111, "I clipped after a new enable");
+    disable_carrier(2);
+    turn_to_diagonal(2);
+    timed_clear(2, 1'b0, 1, write_delay, 0, 1'b0, "W1C in the cycle of a discarded clip");
+
+    // and clips count again from the next strobe
+    strobe_now();
+    play_peak(2, 1'b1, 1, 2047, -1, 0);
+    expect_peak(2, 1'b1, 1, 37418, 1, "Q after the strobe");
+    expect_status_bits(2, SATURATED, 4'b1111, "Q clipped after the strobe");
+
+    // every slot on the port, clipped samples included
+    dsp_cycles(4096 + 800);
+    drain(4000);
+    for (int c = 0; c < NUM_CARRIERS; c++) begin
+      expect_all_sent(c, "saturation");
+      check_status_seen(c, "saturation");
+    end
+    check(words_checked[2] > 100, $sformatf("saturation: %0d beats of carrier 2", words_checked[2]));
+
+    // a clk_dsp reset clears the bit
+    reset_dsp_for(RESET_NS);
+    wait (!dsp_quiet);
+    pclk_cycles(4);
+    for (int c = 0; c < NUM_CARRIERS; c++) expect_status_bits(c, 4'b0000, 4'b1111, "after a clk_dsp reset");
+  endtask
+
+  // ---------------------------------------------------------------------
   // Start, watchdog and verdict
   // ---------------------------------------------------------------------
 
@@ -2311,6 +2763,9 @@
     last_strobe = -1;
     vector_index = 0;
     vector_count = 0;
+    pattern_index = 0;
+    pattern_length = 0;
+    pattern_start = -1;
     window_start = -1;
     window_end = -1;
     window_samples = 0;
@@ -2364,6 +2819,8 @@
       shadow_offset[c] = 15'h10;
       shadow_period[c] = 15'h1000;
       shadow_held_offset[c] = 15'h10;
+      saturated_known(c, 1'b0);
+      reset_peaks(c);
       start_generation(c);
     end
 
@@ -2403,6 +2860,7 @@
       "enable": test_enable();
       "registers": test_registers();
       "resets": test_resets();
+      "saturation": test_saturation();
       default: fail($sformatf("no test named %s", test_name));
     endcase
 
