// Self-checking top-level testbench of the DDC
`timescale 1ns/1ps

module ddc_tb;

  localparam int NUM_CARRIERS = 4;
  localparam int DEST_BITS = 2;
  localparam int STREAM_DEPTH = 16384;
  localparam int BANK_WORDS = 256;
  localparam int RELEASE_QUEUE = 8;
  localparam int GENERATIONS = 256;

  // The data path has a fixed latency from link pin to bank for each
  // decimation, which the bench learns from the slot boundaries. It must
  // lie below LATENCY_MAX and agree at every boundary.
  localparam int LATENCY_MAX = 300;
  localparam int LATENCY_SPREAD = 0;

  // Link pin to slot buffer. It places the first sample written after the
  // first strobe that follows an enable.
  localparam int FRONT_END_LATENCY = 25;

  // Longest time from a release at SLOT_PERIOD 1024 to its TLAST beat, when
  // the slot waits behind three full slots of the other carriers
  localparam int ARBITER_WORST = 840;

  localparam int MIN_PERIOD = 1024;
  localparam int MIN_OFFSET = 4;

  localparam int APB_TIMEOUT = 64;
  localparam int RESET_NS = 40;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_BRIDGE_STATUS = 12'h004;
  localparam logic [11:0] ADDR_LINK_CTRL = 12'h010;
  localparam logic [11:0] REG_CTRL = 12'h00;
  localparam logic [11:0] REG_DECIM = 12'h04;
  localparam logic [11:0] REG_NCO_FREQ = 12'h08;
  localparam logic [11:0] REG_RELEASE_OFFSET = 12'h0C;
  localparam logic [11:0] REG_SLOT_PERIOD = 12'h10;
  localparam logic [11:0] REG_STATUS = 12'h14;
  localparam logic [31:0] ID_VALUE = 32'h0DDC0304;

  localparam logic [2:0] OVERFLOW = 3'b001;
  localparam logic [2:0] LATE = 3'b010;
  localparam logic [2:0] MISSED = 3'b100;
  localparam logic [3:0] SATURATED = 4'b1000;

  // Link, TREADY and data patterns
  typedef enum int {LINK_OFF, LINK_SPREAD, LINK_FULL, LINK_RANDOM, LINK_VECTORS, LINK_PATTERN} link_mode_t;
  typedef enum int {DATA_UNIFORM, DATA_FULL_SCALE} data_mode_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_DUTY} ready_mode_t;

  // Ports
  logic                          clk_dsp = 1'b0;
  logic                          dsp_rst_n = 1'b0;
  logic [23:0]                   link_data = '0;
  logic                          link_valid = 1'b0;
  logic                          link_resync;
  logic                          frame_strobe = 1'b0;
  logic [63:0]                   m_axis_tdata;
  logic                          m_axis_tvalid;
  logic                          m_axis_tready;
  logic [DEST_BITS-1:0]          m_axis_tdest;
  logic                          m_axis_tuser;
  logic                          m_axis_tlast;
  logic                          pclk = 1'b0;
  logic                          presetn = 1'b0;
  logic [11:0]                   apb_paddr = '0;
  logic                          apb_psel = 1'b0;
  logic                          apb_penable = 1'b0;
  logic                          apb_pwrite = 1'b0;
  logic [31:0]                   apb_pwdata = '0;
  logic [31:0]                   apb_prdata;
  logic                          apb_pready;
  logic                          apb_pslverr;
  logic                          scan_en = 1'b0;
  logic                          test_mode = 1'b0;
  logic [7:0]                    scan_in = '0;
  logic [7:0]                    scan_out;

  ddc dut (
    .clk_dsp       (clk_dsp),
    .dsp_rst_n     (dsp_rst_n),
    .link_data     (link_data),
    .link_valid    (link_valid),
    .link_resync   (link_resync),
    .frame_strobe  (frame_strobe),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run control and results
  longint      cycle;
  string       test_name;
  bit          verbose;
  int          seed;
  real         period_ns;
  int          checks;
  int          errors;
  bit          finished;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $error("cycle %0d (%0.1f ns): %s", cycle, $realtime / 1ns, message);
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // Bench random numbers, kept apart from $urandom so that every simulator
  // drives the same sequence for a seed.
  int unsigned rng_state;

  function automatic int unsigned rng_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned rng_below(input int unsigned limit);
    return rng_next() % limit;
  endfunction

  // Outputs as sampled before each rising edge of clk_dsp
  logic        sampled_valid;
  logic        sampled_ready;
  logic [63:0] sampled_data;
  logic [DEST_BITS-1:0] sampled_dest;
  logic        sampled_user;
  logic        sampled_last;
  logic        sampled_resync;

  // Clocks. The bench samples the design's outputs 50 ps before each
  // rising edge and drives its inputs 50 ps after it, like a port with a
  // small input delay, so that no sampling races with the clock gates.
  localparam realtime SKEW = 50ps;
  int dsp_high_ps;
  int dsp_low_ps;

  initial begin
    int period_ps;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    dsp_high_ps = period_ps / 2;
    dsp_low_ps = period_ps - dsp_high_ps;
    #0.3;
    forever begin
      #(dsp_low_ps * 1ps - SKEW);
      sample_outputs();
      #(SKEW) clk_dsp = 1'b1;
      #(dsp_high_ps * 1ps) clk_dsp = 1'b0;
    end
  end

  localparam int PCLK_PERIOD_PS = 10000;

  initial begin
    #1.3;
    forever begin
      #(PCLK_PERIOD_PS / 2 * 1ps) pclk = ~pclk;
    end
  end

  // ---------------------------------------------------------------------
  // Data path model
  // ---------------------------------------------------------------------

  int quarter_table [256];

  initial begin
    for (int k = 0; k < 256; k++) begin
      quarter_table[k] = int'($floor(2047.0 * $sin(2.0 * 3.14159265358979323846 * (k + 0.5) / 1024.0) + 0.5));
    end
  end

  localparam longint HB1_TAPS [11] = '{1273, 0, -7618, 0, 39113, 65536, 39113, 0, -7618, 0, 1273};
  localparam longint HB2_TAPS [23] = '{-945, 0, 1784, 0, -3446, 0, 6370, 0, -12645, 0, 41650, 65536,
                                       41650, 0, -12645, 0, 6370, 0, -3446, 0, 1784, 0, -945};

  logic [31:0] nco_phase [NUM_CARRIERS];
  logic [31:0] nco_step [NUM_CARRIERS];
  int          cic_rate [NUM_CARRIERS];
  int          cic_shift [NUM_CARRIERS];
  int          cic_count [NUM_CARRIERS];
  logic [27:0] integrator [NUM_CARRIERS][2][4];
  logic [27:0] comb_delay [NUM_CARRIERS][2][4];
  longint      hb1_history [NUM_CARRIERS][2][11];
  longint      hb2_history [NUM_CARRIERS][2][23];
  int          hb1_count [NUM_CARRIERS];
  int          hb2_count [NUM_CARRIERS];
  int          taken [NUM_CARRIERS];

  // Output rounding, before sat16, for the saturation run
  int          clip_count [NUM_CARRIERS];
  longint      peak_high [NUM_CARRIERS][2];
  longint      peak_low [NUM_CARRIERS][2];

  // Output samples of each carrier, in order, with the cycle in which the
  // last link sample that they depend on was at the pin.
  logic [31:0] stream [NUM_CARRIERS][STREAM_DEPTH];
  longint      stream_time [NUM_CARRIERS][STREAM_DEPTH];
  bit          stream_clipped [NUM_CARRIERS][STREAM_DEPTH];
  int          produced [NUM_CARRIERS];
  int          generation [NUM_CARRIERS];
  int          generation_start [NUM_CARRIERS];
  int          generation_first [NUM_CARRIERS][GENERATIONS];
  int          generation_end [NUM_CARRIERS][GENERATIONS];
  int          generation_decim [NUM_CARRIERS][GENERATIONS];
  int          generation_enable [NUM_CARRIERS];
  bit          awaiting_strobe [NUM_CARRIERS];
  int          oldest_live [NUM_CARRIERS];
  bit          accepting [NUM_CARRIERS];

  // SATURATED as the bench expects it. A clipped sample counts once the slot
  // buffer must have taken it, and one near a disable or a clear may or may not.
  bit          saturated_certain [NUM_CARRIERS];
  bit          saturated_possible [NUM_CARRIERS];
  longint      saturated_last [NUM_CARRIERS];

  // First sample of the write bank, as far as the bench knows it. A clip on
  // the second sample of a pair counts only while the bank is surely short
  // of full, since a pair that OVERFLOW drops sets no SATURATED.
  localparam int BANK_MARGIN = 8;
  int          bank_first [NUM_CARRIERS];

  function automatic void sincos(input logic [31:0] phase, output int sine, output int cosine);
    int quadrant;
    int k;
    quadrant = int'(phase[31:30]);
    k = int'(phase[29:22]);
    case (quadrant)
      0: begin sine = quarter_table[k]; cosine = quarter_table[255 - k]; end
      1: begin sine = quarter_table[255 - k]; cosine = -quarter_table[k]; end
      2: begin sine = -quarter_table[k]; cosine = -quarter_table[255 - k]; end
      default: begin sine = -quarter_table[255 - k]; cosine = quarter_table[k]; end
    endcase
  endfunction

  function automatic longint round_half_even(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient++;
    end
    return quotient;
  endfunction

  function automatic longint saturate(input longint value, input int width);
    longint low;
    longint high;
    low = -(longint'(1) <<< (width - 1));
    high = (longint'(1) <<< (width - 1)) - 1;
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic void saturated_taken(input int c, input longint at_cycle);
    saturated_possible[c] = 1'b1;
    saturated_last[c] = at_cycle;
  endfunction

  function automatic void saturated_known(input int c, input bit value);
    saturated_certain[c] = value;
    saturated_possible[c] = value;
    saturated_last[c] = -1;
  endfunction

  function automatic bit second_of_pair(input int c, input int index);
    return (index - generation_start[c]) % 2 == 1;
  endfunction

  function automatic void saturated_clip(input int c, input int index, input longint at_cycle);
    if (second_of_pair(c, index) && index - bank_first[c] >= 2 * BANK_WORDS - BANK_MARGIN) begin
      saturated_possible[c] = 1'b1;
    end else begin
      saturated_taken(c, at_cycle);
    end
  endfunction

  // A release swaps the banks only when the read side has drained. Samples
  // that reach the slot buffer from r - 2 on are counted in the new bank.
  function automatic void bank_swapped(input int c, input longint point);
    int first;
    first = produced[c];
    while (first > generation_start[c] && stream_time[c][first - 1] + FRONT_END_LATENCY >= point - 2) first--;
    bank_first[c] = first;
  endfunction

  function automatic void reset_peaks(input int c);
    clip_count[c] = 0;
    for (int part = 0; part < 2; part++) begin
      peak_high[c][part] = -(longint'(1) <<< 40);
      peak_low[c][part] = longint'(1) <<< 40;
    end
  endfunction

  function automatic void model_reset(input int c, input logic [1:0] decim);
    nco_phase[c] = '0;
    cic_rate[c] = 2 << decim;
    cic_shift[c] = 4 * (int'(decim) + 1) - 2;
    cic_count[c] = 0;
    hb1_count[c] = 0;
    hb2_count[c] = 0;
    taken[c] = 0;
    for (int part = 0; part < 2; part++) begin
      for (int stage = 0; stage < 4; stage++) begin
        integrator[c][part][stage] = '0;
        comb_delay[c][part][stage] = '0;
      end
      for (int j = 0; j < 11; j++) hb1_history[c][part][j] = 0;
      for (int j = 0; j < 23; j++) hb2_history[c][part][j] = 0;
    end
  endfunction

  function automatic void model_step(input int c, input logic [23:0] word, input longint at_cycle);
    longint link_i;
    longint link_q;
    longint mixed [2];
    longint value;
    longint sum;
    longint result [2];
    longint rounded;
    bit clipped;
    logic [27:0] old [4];
    logic [27:0] comb_value;
    int sine;
    int cosine;
    bit decimated;

    link_i = longint'($signed(word[23:12]));
    link_q = longint'($signed(word[11:0]));
    sincos(nco_phase[c], sine, cosine);
    mixed[0] = (link_i * cosine + link_q * sine + 128) >>> 8;
    mixed[1] = (link_q * cosine - link_i * sine + 128) >>> 8;
    nco_phase[c] = nco_phase[c] + nco_step[c];
    taken[c]++;

    // integrators, each from the old value of the one before
    for (int part = 0; part < 2; part++) begin
      for (int stage = 0; stage < 4; stage++) old[stage] = integrator[c][part][stage];
      integrator[c][part][0] = old[0] + 28'(mixed[part]);
      integrator[c][part][1] = old[1] + old[0];
      integrator[c][part][2] = old[2] + old[1];
      integrator[c][part][3] = old[3] + old[2];
    end
    cic_count[c]++;
    if (cic_count[c] < cic_rate[c]) return;
    cic_count[c] = 0;

    // combs, gain shift and HB1
    hb1_count[c]++;
    for (int part = 0; part < 2; part++) begin
      comb_value = integrator[c][part][3];
      for (int stage = 0; stage < 4; stage++) begin
        old[0] = comb_delay[c][part][stage];
        comb_delay[c][part][stage] = comb_value;
        comb_value = comb_value - old[0];
      end
      value = longint'($signed(comb_value)) >>> cic_shift[c];
      for (int j = 10; j > 0; j--) hb1_history[c][part][j] = hb1_history[c][part][j - 1];
      hb1_history[c][part][0] = value;
    end
    if (hb1_count[c] % 2 != 0) return;

    hb2_count[c]++;
    for (int part = 0; part < 2; part++) begin
      sum = 0;
      for (int j = 0; j < 11; j++) sum += HB1_TAPS[j] * hb1_history[c][part][j];
      value = saturate((sum + 65536) >>> 17, 18);
      for (int j = 22; j > 0; j--) hb2_history[c][part][j] = hb2_history[c][part][j - 1];
      hb2_history[c][part][0] = value;
    end
    if (hb2_count[c] % 2 != 0) return;

    clipped = 1'b0;
    for (int part = 0; part < 2; part++) begin
      sum = 0;
      for (int j = 0; j < 23; j++) sum += HB2_TAPS[j] * hb2_history[c][part][j];
      rounded = round_half_even(sum, 19);
      result[part] = saturate(rounded, 16);
      if (result[part] != rounded) clipped = 1'b1;
      if (rounded > peak_high[c][part]) peak_high[c][part] = rounded;
      if (rounded < peak_low[c][part]) peak_low[c][part] = rounded;
    end
    if (produced[c] >= STREAM_DEPTH) begin
      fail($sformatf("carrier %0d: bench stream full", c));
      return;
    end
    stream[c][produced[c]] = {16'(result[1]), 16'(result[0])};
    stream_time[c][produced[c]] = at_cycle;
    stream_clipped[c][produced[c]] = clipped;
    produced[c]++;
    if (clipped) begin
      clip_count[c]++;
      if (!awaiting_strobe[c]) saturated_clip(c, produced[c] - 1, at_cycle);
    end
  endfunction

  // ---------------------------------------------------------------------
  // Register shadows and carrier state as the bench sees it
  // ---------------------------------------------------------------------

  logic [1:0]  shadow_decim [NUM_CARRIERS];
  logic [31:0] shadow_freq [NUM_CARRIERS];
  logic [14:0] shadow_offset [NUM_CARRIERS];
  logic [14:0] shadow_period [NUM_CARRIERS];
  logic [14:0] shadow_held_offset [NUM_CARRIERS];
  bit          shadow_enable [NUM_CARRIERS];
  bit          release_enabled [NUM_CARRIERS];
  bit          carrier_changing [NUM_CARRIERS];

  // Release sequence of each carrier
  bit          sequence_on [NUM_CARRIERS];
  longint      sequence_next [NUM_CARRIERS];
  longint      sequence_period [NUM_CARRIERS];
  bit          sequence_first [NUM_CARRIERS];
  longint      kept_point [NUM_CARRIERS];
  bit          missed_expected [NUM_CARRIERS];

  // Released slots that may still send a packet, oldest first
  longint      queue_point [NUM_CARRIERS][RELEASE_QUEUE];
  bit          queue_exact [NUM_CARRIERS][RELEASE_QUEUE];
  int          queue_count [NUM_CARRIERS];

  // Scoreboard position in each carrier's stream
  int          pointer [NUM_CARRIERS];
  int          pointer_generation [NUM_CARRIERS];
  bit          gap_allowed [NUM_CARRIERS];
  bit          gap_seen [NUM_CARRIERS];
  bit          late_possible [NUM_CARRIERS];
  int          latency_low [3];
  int          latency_high [3];
  bit          latency_reported [3];
  int          packets [NUM_CARRIERS];
  bit          sync_lost [NUM_CARRIERS];
  longint      last_activity [NUM_CARRIERS];
  longint      previous_tlast_cycle [NUM_CARRIERS];
  int          words_checked [NUM_CARRIERS];
  int          full_slots [NUM_CARRIERS];
  bit          full_slot_seen [NUM_CARRIERS];
  int          slot_start [NUM_CARRIERS];
  longint      previous_point [NUM_CARRIERS];
  bit          previous_point_exact [NUM_CARRIERS];

  // Port monitor
  bit          monitor_on;
  bit          dsp_quiet;
  bit          packet_open;
  int          packet_dest;
  int          packet_beats;
  longint      packet_point;
  bit          packet_exact;
  bit          packet_gap;
  longint      packet_first_cycle;
  longint      last_tlast_cycle [NUM_CARRIERS];
  longint      first_beat_cycle [NUM_CARRIERS];
  bit          stalled;
  logic [63:0] stalled_data;
  logic [DEST_BITS-1:0] stalled_dest;
  logic        stalled_user;
  logic        stalled_last;
  int          stall_idle;
  longint      expect_first_at [NUM_CARRIERS];
  int          release_latency_checks;

  // Slots of carrier 0 while all four carriers share the port
  bit          arbiter_watch;
  int          arbiter_slots;
  longint      arbiter_longest_wait;
  longint      arbiter_longest_slot;
  bit          last_observed_valid;
  longint      last_port_valid;
  bit          last_observed_done;

  // Throughput window
  longint      window_start;
  longint      window_end;
  realtime     window_start_time;
  realtime     window_end_time;
  longint      window_samples;
  bit          window_done;

  // Stimulus controls, written by the sequence on the falling edge
  link_mode_t  link_mode;
  data_mode_t  data_mode;
  int          link_percent;
  int          link_hold;
  ready_mode_t ready_mode;
  int          ready_percent;
  int          ready_divider;
  bit          ready_now;
  int          stall_first_dest;
  int          stall_beat_dest;
  int          stall_beat_index;
  int          stall_last_dest;
  longint      strobe_at;
  bit          dsp_resetting;
  bit          strobe_request;
  longint      strobe_every;
  longint      strobe_next;
  longint      last_strobe;
  int          vector_index;
  int          vector_count;
  longint      resync_rise;
  bit          resync_seen;

  logic [31:0] vectors [0:8191];

  // Saturation run: link pattern and the clk_dsp edge times
  localparam int PATTERN_QUIET = 120;
  localparam int PATTERN_ACTIVE = 120;
  localparam int PEAK_FIRST = 4;
  localparam int PEAK_LAST = 116;

  // Signs found with the reference model, bit p set where sample p of the run
  // is negative. At DECIM 0 the response spans 113 link samples and its
  // magnitudes add up to 1.616.
  localparam logic [PATTERN_ACTIVE-1:0] PEAK_SIGNS = 120'h1e1fe01fe01fe0000ff00ff00ff0f0;

  int          pattern_carrier;
  bit          pattern_q;
  int          pattern_polarity;
  int          pattern_amplitude;
  int          pattern_trim_position;
  int          pattern_trim_amplitude;
  int          pattern_pad;
  int          pattern_index;
  int          pattern_length;
  longint      pattern_start;
  longint      first_edge_ps;

  // TREADY is the registered choice of the bench, pulled low at once for
  // the beats that a test wants to hold on the port.
  bit hold_open;
  int hold_dest;
  int hold_beats;

  assign m_axis_tready = ready_now
      && !(m_axis_tvalid && m_axis_tuser && int'(m_axis_tdest) == stall_first_dest)
      && !(m_axis_tvalid && hold_open && hold_dest == stall_beat_dest && hold_beats == stall_beat_index)
      && !(m_axis_tvalid && m_axis_tlast && int'(m_axis_tdest) == stall_last_dest);

  function automatic logic [11:0] carrier_address(input int c, input logic [11:0] register);
    return 12'h100 + 12'(32 * c) + register;
  endfunction

  function automatic int slot_base(input int c);
    if (pointer_generation[c] == generation[c]) return pointer[c];
    return generation_start[c];
  endfunction

  function automatic int shadow_decim_used(input int c);
    return generation_decim[c][generation[c] % GENERATIONS];
  endfunction

  // A slot may hold words if a pair was complete early enough
  function automatic bit pair_ready(input int c, input longint point, input int latency);
    int base;
    base = slot_base(c);
    if (base + 1 >= produced[c]) return 1'b0;
    return stream_time[c][base + 1] + latency < point;
  endfunction

  // Each enable starts a new generation of the carrier's stream. Slots of
  // older generations that were released before the disable may still
  // arrive, and oldest_live is the first generation that can.
  function automatic void start_generation(input int c);
    if (generation[c] >= 0) generation_end[c][generation[c] % GENERATIONS] = produced[c];
    generation[c]++;
    generation_start[c] = produced[c];
    generation_enable[c] = produced[c];
    awaiting_strobe[c] = 1'b1;
    generation_first[c][generation[c] % GENERATIONS] = produced[c];
    generation_decim[c][generation[c] % GENERATIONS] = int'(shadow_decim[c]);
    bank_first[c] = produced[c];
    model_reset(c, shadow_decim[c]);
    nco_step[c] = shadow_freq[c];
    gap_allowed[c] = 1'b0;
  endfunction

  // After an enable the carrier discards its output until the first strobe
  // reaches it in s + 2, so the generation starts with the first sample that
  // reaches the slot buffer in s + 3 or later.
  function automatic void first_strobe(input int c, input longint s);
    int first;
    first = produced[c];
    while (first > generation_enable[c] && stream_time[c][first - 1] + FRONT_END_LATENCY > s + 2) first--;
    generation_start[c] = first;
    generation_first[c][generation[c] % GENERATIONS] = first;
    awaiting_strobe[c] = 1'b0;
    bank_first[c] = first;
    for (int index = first; index < produced[c]; index++) begin
      if (stream_clipped[c][index]) saturated_clip(c, index, stream_time[c][index]);
    end
  endfunction

  function automatic int generation_of(input int c, input int index);
    for (int g = generation[c]; g >= 0 && g > generation[c] - GENERATIONS; g--) begin
      if (index >= generation_first[c][g % GENERATIONS]) return g;
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------
  // Release rules
  // ---------------------------------------------------------------------

  function automatic void pop_release(input int c);
    for (int k = 0; k < queue_count[c] - 1; k++) begin
      queue_point[c][k] = queue_point[c][k + 1];
      queue_exact[c][k] = queue_exact[c][k + 1];
    end
    queue_count[c]--;
  endfunction

  // A slot that holds a word shows TVALID three cycles after its release
  // when the port is idle, so a release followed by a silent port was empty.
  function automatic void prune_releases(input int c, input longint now);
    while (queue_count[c] > 0 && queue_exact[c][0] && !packet_open && last_port_valid < queue_point[c][0] + 3
           && now >= queue_point[c][0] + 6) begin
      pop_release(c);
    end
  endfunction

  function automatic void release_slot(input int c, input longint point);
    bit maybe_full;
    bit surely_full;
    bit exact;
    bit others_busy;

    prune_releases(c, point);
    maybe_full = pair_ready(c, point, latency_low[shadow_decim_used(c)]);
    surely_full = pair_ready(c, point, latency_high[shadow_decim_used(c)]);

    // A slot still waiting or being sent makes this release late, or
    // possibly so, and the bench cannot tell whether the design merges it
    // with a later one. It then stops pairing slots with releases until
    // the carrier has been quiet on a ready port for a while.
    if (sync_lost[c] && !(packet_open && packet_dest == c) && ready_mode == READY_HIGH
        && point - last_activity[c] > 64) begin
      sync_lost[c] = 1'b0;
      queue_count[c] = 0;
    end
    exact = !sync_lost[c] && !(packet_open && packet_dest == c) && queue_count[c] == 0 && !dsp_resetting
            && !carrier_changing[c];
    if (exact) bank_swapped(c, point);
    if (!exact && !carrier_changing[c]) begin
      late_possible[c] = 1'b1;
      sync_lost[c] = 1'b1;
      maybe_full = 1'b1;
      if (queue_count[c] == RELEASE_QUEUE) pop_release(c);
    end
    if (!maybe_full) return;

    if (queue_count[c] == RELEASE_QUEUE) begin
      fail($sformatf("carrier %0d: bench release queue full", c));
      return;
    end
    queue_point[c][queue_count[c]] = point;
    queue_exact[c][queue_count[c]] = exact;
    queue_count[c]++;

    // TVALID in r + 3 when the port is idle and TREADY high
    others_busy = packet_open || (last_observed_valid && !last_observed_done);
    for (int other = 0; other < NUM_CARRIERS; other++) begin
      if (other != c && (queue_count[other] != 0 || sync_lost[other])) others_busy = 1'b1;
      if (other != c && expect_first_at[other] >= 0) others_busy = 1'b1;

      // a carrier that releases in the same cycle may win the grant
      if (other != c && release_enabled[other]
          && ((sequence_on[other] && sequence_next[other] == point) || kept_point[other] == point)) begin
        others_busy = 1'b1;
      end
    end
    if (exact && surely_full && !others_busy && ready_mode == READY_HIGH
        && stall_first_dest < 0 && stall_beat_dest < 0 && stall_last_dest < 0) begin
      expect_first_at[c] = point + 3;
    end
  endfunction

  function automatic void strobe_arrives(input longint s);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (!release_enabled[c]) continue;
      if (awaiting_strobe[c]) first_strobe(c, s);
      if (sequence_on[c]) begin
        if (sequence_first[c] && sequence_next[c] >= s + 3) missed_expected[c] = 1'b1;
        if (sequence_next[c] <= s + 2) kept_point[c] = sequence_next[c];
      end
      sequence_on[c] = 1'b1;
      sequence_first[c] = 1'b1;
      sequence_next[c] = s + longint'(shadow_offset[c]);
      sequence_period[c] = longint'(shadow_period[c]);
    end
  endfunction

  function automatic void release_points(input longint now);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (!release_enabled[c]) continue;
      if (kept_point[c] == now) begin
        kept_point[c] = -1;
        release_slot(c, now);
      end
      if (sequence_on[c] && sequence_next[c] == now) begin
        sequence_next[c] = now + sequence_period[c];
        sequence_first[c] = 1'b0;
        release_slot(c, now);
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // Port monitor and scoreboard
  // ---------------------------------------------------------------------

  function automatic logic [63:0] expected_word(input int c, input int index);
    return {stream[c][index + 1], stream[c][index]};
  endfunction

  function automatic int generation_limit(input int c, input int index);
    int g;
    g = generation_of(c, index);
    if (g == generation[c]) return produced[c];
    return generation_end[c][g % GENERATIONS];
  endfunction

  function automatic bit word_matches(input int c, input int index, input logic [63:0] data);
    if (index < 0 || index + 1 >= generation_limit(c, index)) return 1'b0;
    return expected_word(c, index) == data;
  endfunction

  // One latency window for each decimation, shared by the carriers
  function automatic void tighten_latency(input int c, input int decim, input int low, input int high, input string where);
    if (low > latency_low[decim]) latency_low[decim] = low;
    if (high < latency_high[decim]) latency_high[decim] = high;
    checks++;
    if (latency_low[decim] > latency_high[decim] + LATENCY_SPREAD && !latency_reported[decim]) begin
      latency_reported[decim] = 1'b1;
      fail($sformatf("carrier %0d: slot boundary %s needs a link-to-bank latency of %0d to %0d cycles, not one in %0d to %0d seen before at DECIM %0d",
                     c, where, low, high, latency_low[decim], latency_high[decim], decim));
    end
  endfunction

  function automatic void packet_starts(input int c, input logic [63:0] data, input longint at);
    int start;
    int skip_limit;
    int first_generation;
    bit found;
    bit continuation_allowed;

    packets[c]++;
    first_beat_cycle[c] = at;
    previous_tlast_cycle[c] = last_tlast_cycle[c];
    if (queue_count[c] == 0 && !dsp_resetting && !sync_lost[c]) begin
      fail($sformatf("carrier %0d: slot starts with no release that could have filled it", c));
    end

    // where the slot starts: the next word, the start of a later
    // generation, or a word after samples that a full bank dropped
    continuation_allowed = pointer_generation[c] >= oldest_live[c];
    found = 1'b0;
    packet_gap = 1'b0;
    start = pointer[c];
    if (continuation_allowed && word_matches(c, pointer[c], data)) begin
      found = 1'b1;
    end
    first_generation = pointer_generation[c] + 1 > oldest_live[c] ? pointer_generation[c] + 1 : oldest_live[c];
    for (int g = generation[c]; g >= first_generation && !found; g--) begin
      if (word_matches(c, generation_first[c][g % GENERATIONS], data)) begin
        found = 1'b1;
        start = generation_first[c][g % GENERATIONS];
        pointer_generation[c] = g;
      end
    end
    if (!found && continuation_allowed && gap_allowed[c]) begin
      skip_limit = generation_limit(c, pointer[c]);
      for (int index = pointer[c] + 1; index + 1 < skip_limit && !found; index++) begin
        if (word_matches(c, index, data)) begin
          found = 1'b1;
          start = index;
          packet_gap = 1'b1;
        end
      end
    end

    checks++;
    if (!found) begin
      fail($sformatf("carrier %0d: first beat %016h of a slot matches no expected word (next expected %016h at sample %0d)",
                     c, data, expected_word(c, slot_base(c)), slot_base(c) - generation_start[c]));
      start = slot_base(c);
      pointer_generation[c] = generation[c];
    end
    oldest_live[c] = pointer_generation[c];

    // samples dropped by a full bank left before the previous release
    if (packet_gap) begin
      gap_seen[c] = 1'b1;
      if (previous_point_exact[c]) begin
        tighten_latency(c, generation_decim[c][pointer_generation[c] % GENERATIONS],
                        int'(previous_point[c] - stream_time[c][start]),
                        int'(previous_point[c] - 1 - stream_time[c][start - 1]), "after an overflow");
      end
    end
    pointer[c] = start;
    slot_start[c] = start;
    gap_allowed[c] = 1'b0;
  endfunction

  function automatic void packet_ends(input int c, input longint at);
    int last;
    int next_pair;
    int decim;

    last_tlast_cycle[c] = at;
    check(packet_beats <= BANK_WORDS, $sformatf("carrier %0d: slot of %0d beats", c, packet_beats));
    last = pointer[c] - 1;
    next_pair = pointer[c] + 1;
    decim = generation_decim[c][pointer_generation[c] % GENERATIONS];

    // the release that sent it: an exact release that came before the
    // slot's last word could reach the bank was an empty one
    while (queue_count[c] > 1 && queue_exact[c][0] && queue_point[c][0] <= stream_time[c][last] + latency_low[decim]) begin
      pop_release(c);
    end
    packet_point = -1;
    packet_exact = 1'b0;
    if (queue_count[c] != 0) begin
      packet_point = queue_point[c][0];
      packet_exact = queue_exact[c][0];
      pop_release(c);
    end
    if (packet_exact) begin
      check(packet_first_cycle >= packet_point + 3,
            $sformatf("carrier %0d: slot released in %0d sent its first beat in %0d", c, packet_point, packet_first_cycle));
    end
    previous_point[c] = packet_point;
    previous_point_exact[c] = packet_exact;

    // whole-slot arbiter: carrier 0's slot leaves before its next point
    if (arbiter_watch && c == 0 && packet_exact) begin
      arbiter_slots++;
      if (packet_first_cycle - packet_point > arbiter_longest_wait) arbiter_longest_wait = packet_first_cycle - packet_point;
      if (at - packet_point > arbiter_longest_slot) arbiter_longest_slot = at - packet_point;
      check(at - packet_point <= ARBITER_WORST,
            $sformatf("carrier 0: slot released in %0d sent its TLAST beat %0d cycles later, beyond %0d",
                      packet_point, at - packet_point, ARBITER_WORST));
    end
    if (verbose) begin
      $display("ddc_tb: carrier %0d slot released in %0d%s, first beat in %0d, %0d beats, samples %0d to %0d, latency %0d to %0d",
               c, packet_point, packet_exact ? "" : " (not exact)", packet_first_cycle, packet_beats,
               pointer[c] - 2 * packet_beats - generation_first[c][pointer_generation[c] % GENERATIONS],
               pointer[c] - 1 - generation_first[c][pointer_generation[c] % GENERATIONS], latency_low[decim],
               latency_high[decim]);
    end

    // the slot holds exactly the words completed before its release
    if (packet_exact) begin
      if (packet_beats < BANK_WORDS && next_pair < generation_limit(c, pointer[c])) begin
        tighten_latency(c, decim, int'(packet_point - stream_time[c][next_pair]),
                        int'(packet_point - 1 - stream_time[c][last]), $sformatf("at release %0d", packet_point));
      end else begin
        tighten_latency(c, decim, 1, int'(packet_point - 1 - stream_time[c][last]), $sformatf("at release %0d", packet_point));
      end
    end
    if (packet_beats == BANK_WORDS) begin
      full_slots[c]++;
      full_slot_seen[c] = 1'b1;
    end
    if (!packet_exact) full_slot_seen[c] = 1'b1;
    gap_allowed[c] = packet_beats == BANK_WORDS || !packet_exact;
  endfunction

  function automatic void sample_outputs();
    sampled_valid = m_axis_tvalid;
    sampled_ready = m_axis_tready;
    sampled_data = m_axis_tdata;
    sampled_dest = m_axis_tdest;
    sampled_user = m_axis_tuser;
    sampled_last = m_axis_tlast;
    sampled_resync = link_resync;
  endfunction

  task automatic observe(input longint at);
    logic        valid;
    logic        ready;
    logic [63:0] data;
    int          dest;
    logic        user;
    logic        last;
    int          c;

    valid = sampled_valid;
    ready = sampled_ready;
    data = sampled_data;
    dest = int'(sampled_dest);
    user = sampled_user;
    last = sampled_last;

    if (!monitor_on) begin
      stalled = 1'b0;
      last_observed_valid = 1'b0;
      return;
    end

    if ($isunknown({valid, sampled_resync})) fail("TVALID or link_resync unknown after reset");
    if (valid === 1'b1 && $isunknown({data, sampled_dest, user, last})) fail("AXI payload unknown while TVALID is high");

    if (dsp_quiet) begin
      check(valid !== 1'b1, "TVALID high while the clk_dsp domain is in reset");
      if (dsp_rst_n === 1'b0) check(sampled_resync === 1'b1, "link_resync low while the clk_dsp domain is in reset");
      stalled = 1'b0;
      last_observed_valid = 1'b0;
      return;
    end
    if (dsp_resetting) stalled = 1'b0;

    // handshake rules
    if (stalled) begin
      checks++;
      if (valid !== 1'b1) begin
        fail("TVALID fell before TREADY");
      end else if (data !== stalled_data || sampled_dest !== stalled_dest || user !== stalled_user || last !== stalled_last) begin
        fail($sformatf("AXI payload changed while stalled: %016h d%0d u%0b l%0b became %016h d%0d u%0b l%0b",
                       stalled_data, stalled_dest, stalled_user, stalled_last, data, dest, user, last));
      end
    end
    stalled = valid && !ready;
    stalled_data = data;
    stalled_dest = sampled_dest;
    stalled_user = user;
    stalled_last = last;

    if (valid) begin
      check(dest < NUM_CARRIERS, $sformatf("TDEST %0d names no carrier", dest));
    end

    // release latency
    for (int k = 0; k < NUM_CARRIERS; k++) begin
      if (expect_first_at[k] < 0) continue;
      if (at < expect_first_at[k]) begin
        if (valid) fail($sformatf("carrier %0d released at %0d: port not idle in %0d", k, expect_first_at[k] - 3, at));
      end else begin
        release_latency_checks++;
        check(valid && user && dest == k,
              $sformatf("carrier %0d released at %0d: TVALID %0b TUSER %0b TDEST %0d in r+3, want the slot's first beat",
                        k, expect_first_at[k] - 3, valid, user, dest));
        expect_first_at[k] = -1;
      end
    end

    last_observed_valid = valid;
    if (valid) last_port_valid = at;
    last_observed_done = valid && ready && last;
    if (!(valid && ready)) begin
      if (packet_open && ready && !dsp_resetting) stall_idle++;
      if (stall_idle > 64) begin
        fail($sformatf("carrier %0d: slot stopped after %0d beats with TREADY high", packet_dest, packet_beats));
        stall_idle = 0;
      end
      return;
    end
    stall_idle = 0;

    // a beat is handed over
    c = dest;
    if (c >= NUM_CARRIERS) return;
    last_activity[c] = at;
    if (user) begin
      if (packet_open) fail($sformatf("TUSER on carrier %0d while carrier %0d's slot is open", c, packet_dest));
      packet_open = 1'b1;
      packet_dest = c;
      packet_beats = 0;
      packet_first_cycle = at;
      packet_starts(c, data, at);
    end else if (!packet_open) begin
      fail($sformatf("carrier %0d: beat without TUSER outside a slot", c));
      return;
    end else if (c != packet_dest) begin
      fail($sformatf("carrier %0d beat inside carrier %0d's slot", c, packet_dest));
      return;
    end

    checks++;
    if (!word_matches(c, pointer[c], data)) begin
      if (pointer[c] + 1 >= generation_limit(c, pointer[c])) begin
        fail($sformatf("carrier %0d: beat %0d of slot %016h beyond the samples produced", c, packet_beats, data));
      end else begin
        fail($sformatf("carrier %0d: beat %0d is %016h, expected %016h (samples %0d and %0d)", c, packet_beats,
                       data, expected_word(c, pointer[c]), pointer[c] - generation_start[c],
                       pointer[c] + 1 - generation_start[c]));
      end
    end
    words_checked[c]++;
    pointer[c] += 2;
    packet_beats++;

    if (at >= window_start && at < window_end) window_samples += 2;

    if (last) begin
      packet_open = 1'b0;
      packet_ends(c, at);
    end
  endtask

  // ---------------------------------------------------------------------
  // Clock cycle: observe the cycle that ended, then drive the next
  // ---------------------------------------------------------------------

  int spread_accumulator;

  function automatic logic [23:0] link_word();
    logic [11:0] i;
    logic [11:0] q;
    case (data_mode)
      DATA_FULL_SCALE: begin
        case (rng_below(4))
          0: begin i = rng_below(2) ? 12'h7FF : 12'h800; q = rng_below(2) ? 12'h7FF : 12'h800; end
          1: begin i = rng_below(2) ? 12'h800 : 12'h7FF; q = 12'(rng_next()); end
          default: begin i = 12'(rng_next()); q = 12'(rng_next()); end
        endcase
      end
      default: begin
        i = 12'(rng_next());
        q = 12'(rng_next());
      end
    endcase
    return {i, q};
  endfunction

  // Peak pattern: PATTERN_QUIET zero samples flush the filters, then a
  // full-rate run whose signs follow the response of the last output sample
  // to the mixer output. The link words turn with the NCO of the carrier so
  // that the mixer gives the amplitude in I alone or in Q alone.
  function automatic logic [23:0] pattern_word(input int index);
    int position;
    int sign;
    int amplitude;
    int cos_sign;
    int sin_sign;
    int i;
    int q;
    logic [1:0] quadrant;

    position = index - pattern_pad - PATTERN_QUIET;
    if (position < PEAK_FIRST || position > PEAK_LAST) return '0;
    sign = PEAK_SIGNS[position] ? -pattern_polarity : pattern_polarity;
    amplitude = position == pattern_trim_position ? pattern_trim_amplitude : pattern_amplitude;
    quadrant = nco_phase[pattern_carrier][31:30];
    cos_sign = (quadrant == 2'd0 || quadrant == 2'd3) ? 1 : -1;
    sin_sign = quadrant < 2'd2 ? 1 : -1;
    if (pattern_q) begin
      i = -sign * amplitude * sin_sign;
      q = sign * amplitude * cos_sign;
    end else begin
      i = sign * amplitude * cos_sign;
      q = sign * amplitude * sin_sign;
    end
    return {12'(i), 12'(q)};
  endfunction

  always @(posedge clk_dsp) begin : cycle_process
    bit          valid;
    logic [23:0] word;
    bit          strobe;
    bit          ready;

    cycle = cycle + 1;
    if (cycle == 1) first_edge_ps = time_ps();
    observe(cycle - 1);

    if (window_start >= 0 && cycle == window_start) window_start_time = $realtime;
    if (window_end >= 0 && cycle == window_end) begin
      window_end_time = $realtime;
      window_done = 1'b1;
    end
    if (sampled_resync === 1'b1 && !resync_seen) resync_rise = cycle - 1;
    resync_seen = sampled_resync === 1'b1;

    // link sample for this cycle
    valid = 1'b0;
    word = '0;
    if (link_hold == 0) begin
      case (link_mode)
        LINK_SPREAD: begin
          spread_accumulator += 49152;
          if (spread_accumulator >= 53125) begin
            spread_accumulator -= 53125;
            valid = 1'b1;
          end
        end
        LINK_FULL: valid = 1'b1;
        LINK_RANDOM: valid = rng_below(100) < link_percent;
        LINK_VECTORS: valid = vector_index < vector_count && rng_below(100) < link_percent;
        LINK_PATTERN: valid = cycle >= pattern_start && pattern_index < pattern_length;
        default: valid = 1'b0;
      endcase
    end
    if (valid) begin
      if (link_mode == LINK_VECTORS) begin
        word = vectors[16 + vector_index][23:0];
        vector_index++;
      end else if (link_mode == LINK_PATTERN) begin
        word = pattern_word(pattern_index);
        pattern_index++;
      end else begin
        word = link_word();
      end
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (accepting[c] && !dsp_quiet) model_step(c, word, cycle);
      end
    end
    link_valid <= #(SKEW) valid;
    link_data <= #(SKEW) (valid ? word : link_data);

    // frame strobe
    strobe = 1'b0;
    if (strobe_request) begin
      strobe = 1'b1;
      strobe_request = 1'b0;
    end
    if (strobe_at >= 0 && cycle == strobe_at) begin
      strobe = 1'b1;
      strobe_at = -1;
    end
    if (strobe_every > 0 && cycle == strobe_next) begin
      strobe = 1'b1;
      strobe_next += strobe_every;
    end
    if (!dsp_quiet && !dsp_resetting) begin
      release_points(cycle);
      if (strobe) begin
        strobe_arrives(cycle);
        last_strobe = cycle;
      end
    end
    frame_strobe <= #(SKEW) strobe;

    // TREADY
    case (ready_mode)
      READY_LOW: ready = 1'b0;
      READY_RANDOM: ready = rng_below(100) < ready_percent;
      READY_DUTY: ready = cycle % ready_divider == 0;
      default: ready = 1'b1;
    endcase
    ready_now <= #(SKEW) ready;
    hold_open <= #(SKEW) packet_open;
    hold_dest <= #(SKEW) packet_dest;
    hold_beats <= #(SKEW) packet_beats;
  end

  // ---------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------

  logic [31:0] apb_last_data;
  bit          apb_last_error;
  int          apb_last_waits;
  bit          apb_last_abandoned;

  // The master drives on the falling edge of pclk and samples PREADY 1 ns
  // before the rising edge that ends each ACCESS cycle. start_now begins
  // SETUP at once, so that it is seen at the next rising edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit start_now = 1'b0);
    if (!start_now) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_last_waits = 0;
    apb_last_abandoned = 1'b0;
    forever begin
      #4ns;
      if (presetn !== 1'b1) begin
        apb_last_abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      apb_last_waits++;
      if (apb_last_waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %03h: no PREADY after %0d cycles", write ? "write" : "read", address, APB_TIMEOUT));
        break;
      end
      @(negedge pclk);
    end
    apb_last_data = apb_prdata;
    apb_last_error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!apb_last_abandoned && apb_last_error === 1'b1) begin
      check(write || apb_last_data === 32'h0, $sformatf("APB read of %03h with an error returned %08h, not 0",
                                                        address, apb_last_data));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data);
    check(apb_last_error === 1'b0, $sformatf("APB write of %08h to %03h answered with PSLVERR", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0);
    check(apb_last_error === 1'b0, $sformatf("APB read of %03h answered with PSLVERR", address));
    data = apb_last_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    check(data === expected, $sformatf("%s: %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data, input string what);
    apb_access(write, address, data);
    check(apb_last_error === 1'b1, $sformatf("%s: %s of %03h gave no PSLVERR", what, write ? "write" : "read", address));
  endtask

  // ---------------------------------------------------------------------
  // Sequence helpers
  // ---------------------------------------------------------------------

  task automatic dsp_cycles(input int count);
    repeat (count) @(negedge clk_dsp);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // RELEASE_OFFSET is held until a SLOT_PERIOD write makes the pair
  task automatic write_offset(input int c, input logic [31:0] value);
    bit refused;
    refused = int'(value[14:0]) < MIN_OFFSET;
    apb_access(1'b1, carrier_address(c, REG_RELEASE_OFFSET), value);
    check(apb_last_error === refused, $sformatf("RELEASE_OFFSET write of %08h to carrier %0d: PSLVERR %0b, want %0b",
                                                value, c, apb_last_error, refused));
    if (!refused) shadow_held_offset[c] = value[14:0];
  endtask

  task automatic write_period(input int c, input logic [31:0] value);
    bit refused;
    refused = int'(value[14:0]) < MIN_PERIOD || shadow_held_offset[c] >= value[14:0];
    apb_access(1'b1, carrier_address(c, REG_SLOT_PERIOD), value);
    check(apb_last_error === refused,
          $sformatf("SLOT_PERIOD write of %08h to carrier %0d with offset %0d held: PSLVERR %0b, want %0b",
                    value, c, shadow_held_offset[c], apb_last_error, refused));
    if (!refused) begin
      shadow_offset[c] = shadow_held_offset[c];
      shadow_period[c] = value[14:0];
    end
  endtask

  task automatic set_carrier(input int c, input logic [1:0] decim, input logic [31:0] freq,
                             input int offset, input int period);
    write_register(carrier_address(c, REG_DECIM), 32'(decim));
    shadow_decim[c] = decim;
    write_register(carrier_address(c, REG_NCO_FREQ), freq);
    shadow_freq[c] = freq;
    write_offset(c, 32'(offset));
    write_period(c, 32'(period));
  endtask

  // A slot of carrier c whose first beat leaves in r + 3, and no other
  // slot of the carrier before it
  task automatic expect_slot_at(input int c, input longint point, input string what);
    int packets_before;
    packets_before = packets[c];
    wait_cycle(point + 4);
    check(packets[c] == packets_before + 1 && first_beat_cycle[c] == point + 3,
          $sformatf("%s: carrier %0d slot due in %0d, %0d slots since, last first beat in %0d", what, c, point + 3,
                    packets[c] - packets_before, first_beat_cycle[c]));
  endtask

  // Enables and disables keep clear of a periodic strobe, whose carrier
  // state would otherwise depend on when the bridge performs the write.
  task automatic avoid_strobe();
    dsp_cycles(1);
    if (strobe_every > 0 && strobe_next - cycle < 300) begin
      wait_cycle(strobe_next + 2);
    end
  endtask

  // The link pauses around an enable, so that the first sample is known.
  task automatic enable_carrier(input int c);
    avoid_strobe();
    link_hold++;
    dsp_cycles(2);
    write_register(carrier_address(c, REG_CTRL), 32'h1);
    shadow_enable[c] = 1'b1;
    dsp_cycles(10);
    start_generation(c);
    accepting[c] = 1'b1;
    release_enabled[c] = 1'b1;
    sequence_on[c] = 1'b0;
    kept_point[c] = -1;
    link_hold--;
  endtask

  // A release during the write may or may not happen, so it is not timed,
  // and the carrier's slots stay live if one could have been released.
  task automatic disable_carrier(input int c);
    avoid_strobe();
    accepting[c] = 1'b0;
    carrier_changing[c] = 1'b1;
    settle_saturated(c, cycle);
    write_register(carrier_address(c, REG_CTRL), 32'h0);
    shadow_enable[c] = 1'b0;
    dsp_cycles(1);
    if (queue_count[c] == 0 && !(packet_open && packet_dest == c)) oldest_live[c] = generation[c] + 1;
    carrier_changing[c] = 1'b0;
    release_enabled[c] = 1'b0;
    sequence_on[c] = 1'b0;
    kept_point[c] = -1;
  endtask

  task automatic set_frequency(input int c, input logic [31:0] freq);
    dsp_cycles(1);
    link_hold++;
    dsp_cycles(32);
    write_register(carrier_address(c, REG_NCO_FREQ), freq);
    shadow_freq[c] = freq;
    dsp_cycles(4);
    nco_step[c] = freq;
    link_hold--;
  endtask

  task automatic strobe_now();
    dsp_cycles(1);
    strobe_request = 1'b1;
    dsp_cycles(1);
  endtask

  // A clipped sample from the link in cycle t sets SATURATED in t + 27. While
  // the carrier stays enabled that is certain, and once it is disabled only
  // a sample that reached the slot buffer before the disable counts.
  function automatic void settle_saturated(input int c, input longint disable_cycle);
    if (saturated_last[c] < 0) return;
    if (accepting[c] && cycle >= saturated_last[c] + FRONT_END_LATENCY + 2) begin
      saturated_certain[c] = 1'b1;
      saturated_last[c] = -1;
    end else if (!accepting[c]) begin
      if (saturated_last[c] + FRONT_END_LATENCY < disable_cycle) saturated_certain[c] = 1'b1;
      saturated_last[c] = -1;
    end
  endfunction

  task automatic expect_status_bits(input int c, input logic [3:0] expected, input logic [3:0] care, input string what);
    logic [31:0] data;
    read_register(carrier_address(c, REG_STATUS), data);
    check(data[31:4] == 0 && (data[3:0] & care) == (expected & care),
          $sformatf("%s: carrier %0d STATUS %04b, expected %04b in bits %04b", what, c, data[3:0], expected, care));
  endtask

  // SATURATED is judged from the bench's own model
  task automatic expect_status(input int c, input logic [2:0] expected, input logic [2:0] care, input string what);
    if (accepting[c]) settle_saturated(c, cycle);
    expect_status_bits(c, {saturated_certain[c], expected},
                       {saturated_certain[c] || !saturated_possible[c], care}, what);
  endtask

  task automatic clear_status(input int c);
    longint start;
    if (accepting[c]) settle_saturated(c, cycle);
    start = cycle;
    write_register(carrier_address(c, REG_STATUS), 32'hF);
    missed_expected[c] = 1'b0;
    late_possible[c] = 1'b0;
    gap_seen[c] = 1'b0;
    full_slot_seen[c] = 1'b0;
    saturated_known(c, saturated_last[c] >= 0 && saturated_last[c] + FRONT_END_LATENCY + 2 >= start);
    saturated_certain[c] = 1'b0;
  endtask

  // STATUS from what the scoreboard saw: a bit seen must be set, and a bit
  // that nothing could have set must be clear.
  task automatic check_status_seen(input int c, input string what);
    logic [2:0] expected;
    logic [2:0] care;
    expected = {missed_expected[c], 1'b0, gap_seen[c]};
    care = {1'b1, !late_possible[c], gap_seen[c] || !full_slot_seen[c]};
    expect_status(c, expected, care, what);
  endtask

  // Wait until the port is quiet and the scoreboard has every word
  task automatic drain(input int limit);
    int quiet;
    quiet = 0;
    for (int k = 0; k < limit && quiet < 200; k++) begin
      dsp_cycles(1);
      if (m_axis_tvalid === 1'b1 || packet_open) quiet = 0;
      else quiet++;
    end
  endtask

  task automatic expect_all_sent(input int c, input string what);
    int last_pair;
    if (pointer_generation[c] != generation[c]) begin
      check(produced[c] - generation_start[c] < 2,
            $sformatf("%s: carrier %0d produced %0d samples and sent none", what, c, produced[c] - generation_start[c]));
      return;
    end
    last_pair = generation_start[c] + ((produced[c] - generation_start[c]) & ~1);
    check(pointer[c] == last_pair, $sformatf("%s: carrier %0d sent samples up to %0d of %0d", what, c,
                                             pointer[c] - generation_start[c], last_pair - generation_start[c]));
  endtask

  task automatic expect_port_silent(input int count, input string what);
    for (int k = 0; k < count; k++) begin
      dsp_cycles(1);
      if (m_axis_tvalid === 1'b1) begin
        fail($sformatf("%s: TVALID high", what));
        break;
      end
    end
    checks++;
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  // The monitor stops judging a few cycles after dsp_rst_n falls, once the
  // reset has reached every flop, and the bench forgets every carrier.
  task automatic dsp_reset_begin();
    dsp_rst_n = 1'b0;
    dsp_resetting = 1'b1;
    for (int c = 0; c < NUM_CARRIERS; c++) expect_first_at[c] = -1;
    repeat (8) @(negedge clk_dsp);
    dsp_quiet = 1'b1;
    packet_open = 1'b0;
    stalled = 1'b0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      accepting[c] = 1'b0;
      release_enabled[c] = 1'b0;
      sequence_on[c] = 1'b0;
      kept_point[c] = -1;
      queue_count[c] = 0;
      sync_lost[c] = 1'b0;
      expect_first_at[c] = -1;
      shadow_enable[c] = 1'b0;
      shadow_decim[c] = 2'd0;
      shadow_freq[c] = '0;
      shadow_offset[c] = 15'h10;
      shadow_period[c] = 15'h1000;
      shadow_held_offset[c] = 15'h10;
      missed_expected[c] = 1'b0;
      late_possible[c] = 1'b0;
      gap_seen[c] = 1'b0;
      saturated_known(c, 1'b0);
      start_generation(c);
      oldest_live[c] = generation[c];
    end
  endtask

  task automatic dsp_reset_end();
    dsp_rst_n = 1'b1;
    repeat (12) @(negedge clk_dsp);
    dsp_quiet = 1'b0;
    dsp_resetting = 1'b0;
    stalled = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(negedge clk_dsp);
  endtask

  task automatic strobe_at_cycle(input longint target);
    wait_cycle(target - 1);
    strobe_at = target;
    wait_cycle(target);
  endtask

  task automatic wait_packet_start(input int c, input int limit);
    int packets_before;
    packets_before = packets[c];
    for (int k = 0; k < limit && packets[c] == packets_before; k++) dsp_cycles(1);
    check(packets[c] != packets_before, $sformatf("carrier %0d: no slot within %0d cycles", c, limit));
  endtask

  task automatic wait_port_value(input int limit, input int c, input bit want_user, input bit want_last,
                                 input string what);
    bit seen;
    seen = 1'b0;
    for (int k = 0; k < limit && !seen; k++) begin
      dsp_cycles(1);
      seen = m_axis_tvalid === 1'b1 && int'(m_axis_tdest) == c
             && (!want_user || m_axis_tuser === 1'b1) && (!want_last || m_axis_tlast === 1'b1);
    end
    check(seen, $sformatf("%s: carrier %0d beat never held on the port", what, c));
  endtask

  task automatic enable_all(input int count);
    for (int c = 0; c < count; c++) enable_carrier(c);
  endtask

  task automatic disable_all();
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (shadow_enable[c]) disable_carrier(c);
    end
  endtask

  // Committed vectors from the reference model
  task automatic test_vectors();
    int offset;
    int count;
    $readmemh("tests/cases/ddc_vectors.hex", vectors);
    vector_count = int'(vectors[0]);
    check(vector_count > 0 && vector_count <= 4096, "vector file header");
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      set_carrier(c, vectors[5 + c][1:0], vectors[1 + c], 40 + 200 * c, 1024);
    end
    enable_all(NUM_CARRIERS);
    link_percent = 90;
    link_mode = LINK_VECTORS;
    strobe_now();
    for (int k = 0; k < 20000 && vector_index < vector_count; k++) dsp_cycles(1);
    link_mode = LINK_OFF;
    dsp_cycles(2200);
    drain(4000);

    // the bench's own arithmetic against the model's
    offset = 16 + vector_count;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      count = int'(vectors[9 + c]);
      check(produced[c] - generation_enable[c] == count,
            $sformatf("carrier %0d: bench model gave %0d samples, the vectors %0d", c,
                      produced[c] - generation_enable[c], count));
      for (int k = 0; k < count; k++) begin
        if (stream[c][generation_enable[c] + k] !== vectors[offset + k]) begin
          fail($sformatf("carrier %0d sample %0d: bench model %08h, vectors %08h", c, k,
                         stream[c][generation_enable[c] + k], vectors[offset + k]));
          break;
        end
      end
      checks++;
      offset += count;
      expect_all_sent(c, "vectors");
      check_status_seen(c, "vectors");
    end
    check(saturated_certain[3], "vectors: no clipped sample of carrier 3 reached its slot buffer");
  endtask

  // Full load, or full load with TREADY below the output rate
  task automatic test_workload(input bit throttle);
    real figure;
    logic [31:0] status;
    bit flagged;
    longint first_strobe;
    logic [31:0] frequencies [NUM_CARRIERS];

    frequencies = '{32'h0A3D70A4, 32'hF5C28F5C, 32'h1999999A, 32'hE6666666};
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      set_carrier(c, 2'd0, frequencies[c], 64 + 512 * c, 2048);
    end
    enable_all(NUM_CARRIERS);
    data_mode = DATA_UNIFORM;
    link_mode = LINK_SPREAD;
    dsp_cycles(64);

    // strobes every eight slot periods; the window starts at carrier 0's
    // fifth release point
    first_strobe = cycle + 2;
    strobe_next = first_strobe;
    strobe_every = 16384;
    window_start = first_strobe + 64 + 4 * 2048;
    window_end = window_start + (throttle ? 32768 : 65536);
    if (throttle) begin
      ready_divider = 8;
      ready_mode = READY_DUTY;
    end
    while (!window_done) dsp_cycles(64);

    figure = real'(window_samples) / ((window_end_time - window_start_time) / 1ns) * 1000.0;
    if (throttle) begin
      $display("FIGURE throttled_output_msps %0.2f", figure);
      check(figure < 491.52, $sformatf("TREADY held to one cycle in eight and output_msps still %0.2f", figure));
    end else begin
      $display("FIGURE output_msps %0.2f", figure);
      check(figure >= 491.52, $sformatf("output_msps %0.2f is below 491.52", figure));
    end

    link_mode = LINK_OFF;
    strobe_every = 0;
    ready_mode = READY_HIGH;
    dsp_cycles(2200);
    drain(6000);

    flagged = 1'b0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      read_register(carrier_address(c, REG_STATUS), status);
      if (throttle) begin
        flagged |= (status[2:0] & (OVERFLOW | LATE)) != 0;
      end else begin
        check(status == 0, $sformatf("workload: carrier %0d STATUS %03b", c, status[2:0]));
        expect_all_sent(c, "workload");
      end
    end
    if (throttle) check(flagged, "throttled port set no OVERFLOW or LATE");
  endtask

  // Idle: link valid low, every carrier off, clocks and strobes running
  task automatic test_idle();
    strobe_next = cycle + 100;
    strobe_every = 16384;
    expect_register(ADDR_ID, ID_VALUE, "idle");
    expect_register(ADDR_BRIDGE_STATUS, 32'h0, "idle");
    expect_port_silent(24000, "idle");
    check(link_resync === 1'b0, "idle: link_resync high");
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      expect_register(carrier_address(c, REG_CTRL), 32'h0, "idle");
      expect_status(c, 3'b000, 3'b111, "idle");
    end
  endtask

  // One carrier decimating by 32
  task automatic test_partial();
    set_carrier(0, 2'd2, 32'h051EB852, 100, 4096);
    enable_carrier(0);
    data_mode = DATA_UNIFORM;
    link_mode = LINK_SPREAD;
    dsp_cycles(32);
    strobe_next = cycle + 2;
    strobe_every = 16384;
    dsp_cycles(40000);
    link_mode = LINK_OFF;
    dsp_cycles(4200);
    drain(4000);
    expect_all_sent(0, "partial");
    expect_status(0, 3'b000, 3'b111, "partial");
    check(words_checked[0] > 500, "partial: too few beats");
  endtask

  // Random frequencies and decimations with full-scale input
  task automatic test_datapath();
    logic [31:0] freq;
    logic [1:0] decim;
    int c;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < NUM_CARRIERS; k++) begin
        case (rng_below(6))
          0: freq = 32'h0;
          1: freq = 32'h80000000;
          2: freq = 32'hFFFFFFFF;
          3: freq = 32'h40000000 + rng_below(1024);
          default: freq = rng_next();
        endcase
        set_carrier(k, 2'(rng_below(3)), freq, 50 + 300 * k, 2048);
      end
      enable_all(NUM_CARRIERS);
      data_mode = DATA_FULL_SCALE;
      link_percent = 60 + int'(rng_below(41));
      link_mode = LINK_RANDOM;
      strobe_now();
      dsp_cycles(2500);

      // a new step, phase continuous, while the link is quiet
      c = int'(rng_below(NUM_CARRIERS));
      set_frequency(c, rng_next());
      c = int'(rng_below(NUM_CARRIERS));
      set_frequency(c, rng_next());

      // DECIM waits for the next enable but reads back at once
      for (int k = 0; k < NUM_CARRIERS; k++) begin
        decim = 2'((int'(shadow_decim[k]) + 1 + rng_below(2)) % 3);
        write_register(carrier_address(k, REG_DECIM), 32'(decim));
        shadow_decim[k] = decim;
        expect_register(carrier_address(k, REG_DECIM), 32'(decim), "DECIM read back while enabled");
      end
      dsp_cycles(2500);

      link_mode = LINK_OFF;
      dsp_cycles(2200);
      drain(4000);
      for (int k = 0; k < NUM_CARRIERS; k++) begin
        expect_all_sent(k, "datapath");
        check_status_seen(k, "datapath");
      end
      disable_all();
    end
  endtask

  // Release points, latency, strobes that move a slot, MISSED and LATE
  task automatic test_release();
    longint next;
    longint s;
    int checks_before;
    set_carrier(0, 2'd0, 32'h13579BDF, 20, 1024);
    enable_carrier(0);
    data_mode = DATA_UNIFORM;
    link_mode = LINK_FULL;
    dsp_cycles(200);

    // steady slots, TVALID exactly in r + 3
    checks_before = release_latency_checks;
    strobe_now();
    dsp_cycles(5 * 1024 + 200);
    check(release_latency_checks - checks_before >= 5, "release: too few release latency checks");

    // a strobe that cuts the slot short
    next = sequence_next[0];
    strobe_at_cycle(next - 300);
    dsp_cycles(1024 + 200);

    // a strobe that stretches the slot: the point 10 cycles on is cancelled
    write_offset(0, 600);
    write_period(0, 1024);
    next = sequence_next[0];
    strobe_at_cycle(next - 10);
    dsp_cycles(2 * 1024 + 800);

    // a point two cycles after a strobe still happens, three cycles after is
    // cancelled; the new first point comes after the kept slot has drained
    next = sequence_next[0];
    strobe_at_cycle(next - 2);
    dsp_cycles(1024 + 200);
    next = sequence_next[0];
    strobe_at_cycle(next - 3);
    dsp_cycles(1024 + 200);
    expect_status(0, 3'b000, 3'b111, "release after moved strobes");

    // a held offset not below the new period refuses the period, and the
    // strobe then keeps the old pair
    write_offset(0, 1500);
    write_period(0, 1024);
    write_period(0, 1500);
    expect_register(carrier_address(0, REG_RELEASE_OFFSET), 1500, "held offset after refused periods");
    expect_register(carrier_address(0, REG_SLOT_PERIOD), 1024, "SLOT_PERIOD after refused writes");
    s = sequence_next[0] + 100;
    strobe_at_cycle(s);
    expect_slot_at(0, s + 600, "old pair after a refused period");
    expect_slot_at(0, s + 600 + 1024, "old pair after a refused period");

    // a longer period makes the held offset the carrier's
    write_period(0, 2048);
    s = sequence_next[0] + 50;
    strobe_at_cycle(s);
    expect_slot_at(0, s + 1500, "pair of 1500 and 2048");
    expect_slot_at(0, s + 1500 + 2048, "pair of 1500 and 2048");

    // a strobe between the two writes takes the old pair, the next one the new
    write_offset(0, 300);
    expect_register(carrier_address(0, REG_RELEASE_OFFSET), 300, "held offset");
    s = sequence_next[0] + 50;
    strobe_at_cycle(s);
    expect_slot_at(0, s + 1500, "strobe between the offset and period writes");
    expect_slot_at(0, s + 1500 + 2048, "strobe between the offset and period writes");
    write_period(0, 1536);
    s = sequence_next[0] - 500;
    strobe_at_cycle(s);
    expect_slot_at(0, s + 300, "pair of 300 and 1536");
    expect_slot_at(0, s + 300 + 1536, "pair of 300 and 1536");
    expect_slot_at(0, s + 300 + 2 * 1536, "pair of 300 and 1536");
    expect_status(0, 3'b000, 3'b111, "pair changes");

    write_offset(0, 600);
    write_period(0, 1024);
    dsp_cycles(1024);

    // MISSED: the first point at s' + 2 still counts, at s' + 3 it is missed
    s = sequence_next[0] + 50;
    strobe_at_cycle(s);
    strobe_at_cycle(s + 598);
    dsp_cycles(800);
    expect_status(0, 3'b000, MISSED, "strobe 598 cycles after a strobe with offset 600");
    s = sequence_next[0] + 50;
    strobe_at_cycle(s);
    strobe_at_cycle(s + 597);
    dsp_cycles(800);
    check(missed_expected[0], "bench: MISSED case not set up");
    expect_status(0, MISSED, MISSED, "strobe 597 cycles after a strobe with offset 600");
    write_register(carrier_address(0, REG_STATUS), 32'h3);
    expect_status(0, MISSED, MISSED, "W1C of other bits");
    write_register(carrier_address(0, REG_STATUS), 32'h4);
    missed_expected[0] = 1'b0;
    expect_status(0, 3'b000, MISSED, "W1C of MISSED");

    // LATE: hold TREADY low across two more release points
    write_offset(0, 20);
    write_period(0, 1024);
    drain(2000);
    s = sequence_next[0] - 500;
    strobe_at_cycle(s);
    wait_cycle(s + 15);
    ready_mode = READY_LOW;
    wait_cycle(s + 20 + 2 * 1024 + 300);
    check(late_possible[0], "bench: LATE case not set up");
    checks_before = packets[0];
    ready_mode = READY_HIGH;
    for (int k = 0; k < 1000 && packets[0] < checks_before + 2; k++) dsp_cycles(1);
    check(packets[0] == checks_before + 2 && first_beat_cycle[0] == previous_tlast_cycle[0] + 1,
          $sformatf("deferred slot starts in cycle %0d, the late slot's TLAST left in %0d", first_beat_cycle[0],
                    previous_tlast_cycle[0]));
    dsp_cycles(1024);
    drain(2000);
    expect_status(0, LATE, LATE | OVERFLOW, "release point while the read bank was held");
    write_register(carrier_address(0, REG_STATUS), 32'h2);
    late_possible[0] = 1'b0;
    expect_status(0, 3'b000, LATE, "W1C of LATE");

    // an empty bank sends nothing
    link_mode = LINK_OFF;
    dsp_cycles(2 * 1024);
    drain(2000);
    expect_port_silent(3 * 1024, "empty banks");

    // every carrier forgets its sequence at a disable, and a strobe while
    // disabled starts nothing; the last carrier uses the smallest offset
    for (int c = 1; c < NUM_CARRIERS; c++) begin
      set_carrier(c, 2'(c % 3), 32'h0A000000 * c, c == NUM_CARRIERS - 1 ? 4 : 20 + 250 * c, 1024);
    end
    for (int c = 1; c < NUM_CARRIERS; c++) enable_carrier(c);
    link_mode = LINK_FULL;
    strobe_now();
    for (int c = 0; c < NUM_CARRIERS; c++) wait_packet_start(c, 2200);
    disable_all();
    strobe_now();
    enable_all(NUM_CARRIERS);
    expect_port_silent(2 * 1024 + 100, "enabled with no strobe since");
    strobe_now();
    for (int c = 0; c < NUM_CARRIERS; c++) wait_packet_start(c, 2200);
    dsp_cycles(1024);
    link_mode = LINK_OFF;
    dsp_cycles(1100);
    drain(2000);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      expect_all_sent(c, "release");
      check_status_seen(c, "release");
    end
  endtask

  // Largest SLOT_PERIOD of each decimation, and one too long

  task automatic test_slot_limits();
    longint s;
    int checks_before;
    set_carrier(0, 2'd0, 32'h0C000000, 200, 4096);
    set_carrier(1, 2'd1, 32'hF4000000, 1200, 8192);
    set_carrier(2, 2'd2, 32'h02000000, 2200, 16384);
    set_carrier(3, 2'd0, 32'h31000000, 3200, 4096 + 64);
    enable_all(NUM_CARRIERS);
    data_mode = DATA_UNIFORM;
    link_mode = LINK_FULL;
    dsp_cycles(16);
    strobe_now();
    s = last_strobe;
    wait_cycle(s + 2200 + 2 * 16384 + 600);
    for (int c = 0; c < 3; c++) begin
      expect_status(c, 3'b000, 3'b111, $sformatf("SLOT_PERIOD %0d at DECIM %0d", shadow_period[c], c));
    end
    expect_status(3, OVERFLOW, OVERFLOW, "SLOT_PERIOD 4160 at DECIM 0");
    check(gap_seen[3], "SLOT_PERIOD 4160: no samples missing after a full slot");
    check(full_slots[0] >= 6 && full_slots[1] >= 3 && full_slots[2] >= 1 && full_slots[3] >= 6,
          $sformatf("full slots %0d %0d %0d %0d", full_slots[0], full_slots[1], full_slots[2], full_slots[3]));
    link_mode = LINK_OFF;
    dsp_cycles(200);
    drain(4000);
    disable_all();

    // whole-slot arbiter at the smallest period: carrier 0 at 1024 behind
    // three full slots at 4096, every offset equal
    set_carrier(0, 2'd0, 32'h0C000000, 500, MIN_PERIOD);
    for (int c = 1; c < NUM_CARRIERS; c++) set_carrier(c, 2'd0, 32'h0C000000 * (c + 1), 500, 4096);
    for (int c = 0; c < NUM_CARRIERS; c++) clear_status(c);
    enable_all(NUM_CARRIERS);
    link_mode = LINK_FULL;
    dsp_cycles(16);
    arbiter_watch = 1'b1;
    checks_before = release_latency_checks;
    strobe_now();
    s = last_strobe;
    wait_cycle(s + 500 + 4 * 4096 + 900);
    arbiter_watch = 1'b0;
    $display("ddc_tb: carrier 0 at SLOT_PERIOD 1024 beside three at 4096: %0d slots, first beat at most %0d and TLAST at most %0d cycles after the point",
             arbiter_slots, arbiter_longest_wait, arbiter_longest_slot);
    check(arbiter_slots >= 16, $sformatf("arbiter: only %0d exact slots of carrier 0", arbiter_slots));
    check(arbiter_longest_wait > 700, "arbiter: carrier 0 never waited behind the other three");
    check(release_latency_checks - checks_before >= 12,
          $sformatf("arbiter: %0d release latency checks", release_latency_checks - checks_before));
    check(!late_possible[0], "arbiter: a release of carrier 0 found its previous slot unsent");
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      expect_status(c, 3'b000, 3'b111, $sformatf("carrier %0d of the arbiter case", c));
    end
    link_mode = LINK_OFF;
  endtask

  // Disable, and disable then enable, while a released slot is on the port.
  // The slot is the second or the third after the strobe, so that each
  // bank in turn holds the slot that the enable clear must leave alone.
  task automatic enable_case(input int position, input bit backpressure, input bit reenable, input int slot,
                             input int bridge_delay);
    longint release_point;
    longint target;
    int generation_before;
    int packets_before;
    string what;

    what = $sformatf("%s at the %s beat of the %s slot%s", reenable ? "disable then enable" : "disable",
                     position == 0 ? "first" : position == 1 ? "middle" : "last", slot == 0 ? "second" : "third",
                     backpressure ? " with backpressure" : "");
    $display("ddc_tb: cycle %0d: %s", cycle, what);
    if (!shadow_enable[0]) begin
      enable_carrier(0);
      link_mode = LINK_FULL;
      strobe_now();
    end
    generation_before = generation[0];
    packets_before = packets[0];
    release_point = sequence_next[0];
    if (release_point - cycle < 200) release_point += sequence_period[0];
    release_point += slot * sequence_period[0];

    if (backpressure) begin
      wait_cycle(release_point - 20);
      if (position == 0) stall_first_dest = 0;
      if (position == 1) begin
        stall_beat_dest = 0;
        stall_beat_index = 37;
      end
      if (position == 2) stall_last_dest = 0;
      wait_cycle(release_point);
      wait_port_value(400, 0, position == 0, position == 2, what);
      dsp_cycles(5);
    end else begin
      target = release_point + 3 + (position == 0 ? 4 : position == 1 ? 37 : 73);
      wait_cycle(target - bridge_delay);
    end

    disable_carrier(0);
    if (reenable) enable_carrier(0);
    if (backpressure) begin
      dsp_cycles(20);
      stall_first_dest = -1;
      stall_beat_dest = -1;
      stall_beat_index = -1;
      stall_last_dest = -1;
      ready_percent = 50;
      ready_mode = READY_RANDOM;
    end
    drain(1000);
    ready_mode = READY_HIGH;
    check(!packet_open, $sformatf("%s: slot left open", what));
    check(packets[0] > packets_before && pointer_generation[0] == generation_before,
          $sformatf("%s: the released slot was not sent", what));

    if (reenable) begin
      strobe_now();
      wait_packet_start(0, 600);
      drain(1000);
      check(pointer_generation[0] == generation[0], $sformatf("%s: no slot from the new enable", what));
      link_mode = LINK_OFF;
      drain(2000);
      dsp_cycles(1300);
      drain(1000);
      expect_all_sent(0, what);
      disable_carrier(0);
    end else begin
      expect_port_silent(800, what);
    end
    expect_status(0, 3'b000, 3'b111, what);
  endtask

  task automatic test_enable();
    longint start;
    int bridge_delay;

    // bridge delay, from a RESYNC write to link_resync
    dsp_cycles(1);
    start = cycle;
    write_register(ADDR_LINK_CTRL, 32'h1);
    dsp_cycles(4);
    check(link_resync === 1'b1 && resync_rise > start, "RESYNC write did not raise link_resync");
    bridge_delay = int'(resync_rise - start);
    $display("ddc_tb: bridge write reaches link_resync %0d cycles after the APB access starts", bridge_delay);
    write_register(ADDR_LINK_CTRL, 32'h0);
    dsp_cycles(4);
    check(link_resync === 1'b0, "RESYNC clear did not lower link_resync");

    set_carrier(0, 2'd0, 32'h0F0F0F0F, 100, 1200);
    data_mode = DATA_UNIFORM;
    link_mode = LINK_FULL;
    for (int backpressure = 0; backpressure < 2; backpressure++) begin
      for (int position = 0; position < 3; position++) begin
        for (int reenable = 0; reenable < 2; reenable++) begin
          for (int slot = 0; slot < 2; slot++) begin
            enable_case(position, backpressure[0], reenable[0], slot, bridge_delay);
          end
        end
      end
    end

    // enabled long before its first strobe: nothing is kept from before it
    drain(2000);
    set_carrier(0, 2'd0, 32'h0F0F0F0F, 100, 2048);
    clear_status(0);
    link_mode = LINK_FULL;
    enable_carrier(0);
    expect_port_silent(20000, "enabled for 20000 cycles with no strobe");
    expect_status(0, 3'b000, 3'b111, "enabled for 20000 cycles with no strobe");
    strobe_now();
    start = last_strobe;
    wait_packet_start(0, 200);
    check(pointer_generation[0] == generation[0] && slot_start[0] == generation_start[0]
          && generation_start[0] - generation_enable[0] > 2000,
          $sformatf("first slot after a long enable starts at sample %0d, the strobe's first is %0d",
                    slot_start[0] - generation_enable[0], generation_start[0] - generation_enable[0]));
    wait_cycle(start + 100 + 2048 + 300);
    link_mode = LINK_OFF;
    dsp_cycles(2200);
    drain(2000);
    expect_all_sent(0, "long enable");
    expect_status(0, 3'b000, 3'b111, "long enable");
    disable_carrier(0);
  endtask

  // Register map, reset values and error responses
  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] bad [$];
    logic [31:0] freq [NUM_CARRIERS];

    apb_access(1'b0, ADDR_ID, '0);
    check(apb_last_data === ID_VALUE && apb_last_error === 1'b0, $sformatf("ID reads %08h", apb_last_data));
    check(apb_last_waits == 0, $sformatf("ID read took %0d wait states", apb_last_waits));
    apb_access(1'b0, ADDR_BRIDGE_STATUS, '0);
    check(apb_last_data === 32'h0 && apb_last_error === 1'b0, $sformatf("BRIDGE_STATUS reads %08h", apb_last_data));
    check(apb_last_waits == 0, $sformatf("BRIDGE_STATUS read took %0d wait states", apb_last_waits));
    apb_access(1'b1, ADDR_ID, 32'h12345678);
    check(apb_last_error === 1'b1 && apb_last_waits == 0, "write to ID: want PSLVERR with no wait state");
    apb_access(1'b1, ADDR_BRIDGE_STATUS, 32'hFFFFFFFF);
    check(apb_last_error === 1'b1 && apb_last_waits == 0, "write to BRIDGE_STATUS: want PSLVERR with no wait state");
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_BRIDGE_STATUS, 32'h0, "BRIDGE_STATUS after a write");

    // reset values
    expect_register(ADDR_LINK_CTRL, 32'h0, "reset value");
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      expect_register(carrier_address(c, REG_CTRL), 32'h0, "reset value");
      expect_register(carrier_address(c, REG_DECIM), 32'h0, "reset value");
      expect_register(carrier_address(c, REG_NCO_FREQ), 32'h0, "reset value");
      expect_register(carrier_address(c, REG_RELEASE_OFFSET), 32'h10, "reset value");
      expect_register(carrier_address(c, REG_SLOT_PERIOD), 32'h1000, "reset value");
      expect_register(carrier_address(c, REG_STATUS), 32'h0, "reset value");
    end

    // fields and reserved bits
    write_register(ADDR_LINK_CTRL, 32'hFFFFFFFF);
    expect_register(ADDR_LINK_CTRL, 32'h1, "LINK_CTRL reserved bits");
    check(link_resync === 1'b1, "RESYNC set, link_resync low");
    write_register(ADDR_LINK_CTRL, 32'hFFFFFFFE);
    expect_register(ADDR_LINK_CTRL, 32'h0, "LINK_CTRL clear");
    dsp_cycles(4);
    check(link_resync === 1'b0, "RESYNC clear, link_resync high");
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      write_register(carrier_address(c, REG_CTRL), 32'hFFFFFFFE);
      expect_register(carrier_address(c, REG_CTRL), 32'h0, "CTRL reserved bits");
      write_register(carrier_address(c, REG_DECIM), 32'hFFFFFFFE);
      expect_register(carrier_address(c, REG_DECIM), 32'h2, "DECIM reserved bits");
      write_register(carrier_address(c, REG_DECIM), 32'hFFFFFFFD);
      expect_register(carrier_address(c, REG_DECIM), 32'h1, "DECIM reserved bits");
      write_offset(c, 32'hFFFF7FFF);
      expect_register(carrier_address(c, REG_RELEASE_OFFSET), 32'h7FFF, "RELEASE_OFFSET reserved bits");
      write_offset(c, 32'hFFFF0004);
      expect_register(carrier_address(c, REG_RELEASE_OFFSET), 32'h4, "RELEASE_OFFSET of 4");
      write_period(c, 32'h00018400);
      expect_register(carrier_address(c, REG_SLOT_PERIOD), 32'h400, "SLOT_PERIOD of 1024");
      write_period(c, 32'hFFFFFFFF);
      expect_register(carrier_address(c, REG_SLOT_PERIOD), 32'h7FFF, "SLOT_PERIOD reserved bits");
      write_register(carrier_address(c, REG_STATUS), 32'hFFFFFFFF);
      expect_register(carrier_address(c, REG_STATUS), 32'h0, "STATUS after W1C");
    end

    // every carrier decodes its own block
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      freq[c] = rng_next();
      write_register(carrier_address(c, REG_NCO_FREQ), freq[c]);
    end
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      expect_register(carrier_address(c, REG_NCO_FREQ), freq[c], "NCO_FREQ decode");
    end

    // refused values change nothing
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      expect_error(1'b1, carrier_address(c, REG_DECIM), 32'h3, "DECIM 3");
      expect_error(1'b1, carrier_address(c, REG_DECIM), 32'hFFFFFFFF, "DECIM field 3");
      expect_register(carrier_address(c, REG_DECIM), 32'h1, "DECIM after refused writes");
      for (int value = 0; value < 4; value++) begin
        expect_error(1'b1, carrier_address(c, REG_RELEASE_OFFSET), 32'(value), "RELEASE_OFFSET below 4");
      end
      expect_error(1'b1, carrier_address(c, REG_RELEASE_OFFSET), 32'h00008003, "RELEASE_OFFSET field 3");
      expect_register(carrier_address(c, REG_RELEASE_OFFSET), 32'h4, "RELEASE_OFFSET after refused writes");
      expect_error(1'b1, carrier_address(c, REG_SLOT_PERIOD), 32'h0, "SLOT_PERIOD 0");
      expect_error(1'b1, carrier_address(c, REG_SLOT_PERIOD), 32'hF, "SLOT_PERIOD 15");
      expect_error(1'b1, carrier_address(c, REG_SLOT_PERIOD), 32'h10, "SLOT_PERIOD 16");
      expect_error(1'b1, carrier_address(c, REG_SLOT_PERIOD), 32'h3FF, "SLOT_PERIOD 1023");
      expect_error(1'b1, carrier_address(c, REG_SLOT_PERIOD), 32'h000083FF, "SLOT_PERIOD field 1023");
      expect_register(carrier_address(c, REG_SLOT_PERIOD), 32'h7FFF, "SLOT_PERIOD after refused writes");

      // the held offset must lie below the new period, and a refused
      // period leaves the offset held
      write_offset(c, 32'h7FFF);
      write_period(c, 32'h7FFF);
      expect_register(carrier_address(c, REG_RELEASE_OFFSET), 32'h7FFF, "offset held through a refused period");
      expect_register(carrier_address(c, REG_SLOT_PERIOD), 32'h7FFF, "SLOT_PERIOD after a refused pair");
      write_offset(c, 2000);
      write_period(c, 2000);
      write_period(c, 32'h000087D0);
      write_period(c, 2001);
      expect_register(carrier_address(c, REG_SLOT_PERIOD), 2001, "SLOT_PERIOD one above the held offset");
      expect_register(carrier_address(c, REG_RELEASE_OFFSET), 2000, "RELEASE_OFFSET after its pair was made");
      write_offset(c, 32'h4);
      write_period(c, 32'h7FFF);
    end

    // addresses outside the map, and misaligned ones
    bad = '{12'h008, 12'h00C, 12'h014, 12'h018, 12'h020, 12'h0FC, 12'h118, 12'h11C, 12'h138, 12'h17C,
            12'h180, 12'h184, 12'h188, 12'h194, 12'h1A0, 12'h200, 12'h400, 12'h800, 12'hFFC,
            12'h001, 12'h002, 12'h003, 12'h011, 12'h102, 12'h109, 12'h16B, 12'h175};
    foreach (bad[k]) begin
      expect_error(1'b0, bad[k], '0, "read outside the map");
      expect_error(1'b1, bad[k], 32'hFFFFFFFF, "write outside the map");
    end
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      expect_register(carrier_address(c, REG_NCO_FREQ), freq[c], "NCO_FREQ after misaligned writes");
      expect_register(carrier_address(c, REG_CTRL), 32'h0, "CTRL after misaligned writes");
    end
    expect_register(ADDR_LINK_CTRL, 32'h0, "LINK_CTRL after misaligned writes");

    // sticky status: MISSED on carriers 1 and 2, each cleared only by its
    // own bit of its own register
    for (int c = 1; c < 3; c++) begin
      write_register(carrier_address(c, REG_DECIM), 32'h0);
      shadow_decim[c] = 2'd0;
      set_carrier(c, 2'd0, 32'h0, 1000, 2048);
      enable_carrier(c);
    end
    strobe_now();
    dsp_cycles(100);
    strobe_now();
    dsp_cycles(20);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (c == 1 || c == 2) expect_status(c, MISSED, 3'b111, "second strobe before the first release");
      else expect_status(c, 3'b000, 3'b111, "a carrier beside MISSED on carriers 1 and 2");
    end
    write_register(carrier_address(1, REG_STATUS), 32'h3);
    expect_status(1, MISSED, 3'b111, "W1C of the other bits");
    write_register(carrier_address(1, REG_STATUS), 32'h4);
    missed_expected[1] = 1'b0;
    expect_status(1, 3'b000, 3'b111, "W1C of MISSED");
    expect_status(2, MISSED, 3'b111, "carrier 2 after a W1C on carrier 1");
    dsp_cycles(500);
    expect_status(2, MISSED, 3'b111, "carrier 2 held");
    write_register(carrier_address(2, REG_STATUS), 32'h4);
    missed_expected[2] = 1'b0;
    expect_status(2, 3'b000, 3'b111, "W1C of MISSED on carrier 2");
    disable_carrier(1);
    disable_carrier(2);
    expect_register(carrier_address(1, REG_CTRL), 32'h0, "CTRL after disable");
  endtask

  // Resets alone, in mid-traffic and in each cycle of a bridge transfer
  task automatic reset_dsp_for(input int nanoseconds);
    fork
      dsp_reset_begin();
    join_none
    #(nanoseconds * 1ns);
    wait (dsp_quiet);
    fork
      dsp_reset_end();
    join_none
  endtask

  task automatic start_traffic(input int count);
    for (int c = 0; c < count; c++) set_carrier(c, 2'd0, 32'h11111111 * (c + 1), 40 + 300 * c, 1024);
    enable_all(count);
    data_mode = DATA_UNIFORM;
    link_mode = LINK_SPREAD;
    strobe_now();
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] first;
    bit error;
    logic [31:0] known;

    known = 32'h2468ACE1;
    write_register(carrier_address(2, REG_NCO_FREQ), known);
    start_traffic(2);
    strobe_every = 8192;
    strobe_next = cycle + 8192;
    wait_packet_start(0, 2000);

    // clk_dsp reset alone, held long enough to be seen from pclk
    dsp_reset_begin();
    pclk_cycles(4);
    apb_access(1'b0, ADDR_BRIDGE_STATUS, '0);
    check(apb_last_data === 32'h1, "BRIDGE_STATUS does not show the clk_dsp reset");
    apb_access(1'b0, carrier_address(2, REG_NCO_FREQ), '0);
    check(apb_last_error === 1'b1 && apb_last_data === 32'h0, "read of a clk_dsp register in reset: want PSLVERR and 0");
    apb_access(1'b1, carrier_address(2, REG_NCO_FREQ), 32'h5555AAAA);
    check(apb_last_error === 1'b1, "write of a clk_dsp register in reset: want PSLVERR");
    pclk_cycles(2);

    // an access in the first pclk cycle after dsp_rst_n rises
    @(negedge pclk);
    fork
      dsp_reset_end();
    join_none
    apb_access(1'b1, carrier_address(2, REG_NCO_FREQ), 32'h0F1E2D3C, 1'b1);
    error = apb_last_error;
    pclk_cycles(20);
    expect_register(carrier_address(2, REG_NCO_FREQ), error ? 32'h0 : 32'h0F1E2D3C,
                    error ? "write refused just after the clk_dsp reset" : "write taken just after the clk_dsp reset");
    expect_register(ADDR_BRIDGE_STATUS, 32'h0, "after the clk_dsp reset");
    expect_register(ADDR_LINK_CTRL, 32'h0, "after the clk_dsp reset");
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      expect_register(carrier_address(c, REG_CTRL), 32'h0, "after the clk_dsp reset");
      expect_register(carrier_address(c, REG_RELEASE_OFFSET), 32'h10, "after the clk_dsp reset");
      expect_register(carrier_address(c, REG_STATUS), 32'h0, "after the clk_dsp reset");
    end
    check(link_resync === 1'b0, "link_resync high after the clk_dsp reset");
    expect_port_silent(1500, "carriers after the clk_dsp reset");

    // clk_dsp reset at its minimum length in each cycle of a CTRL write
    for (int k = 0; k < 8; k++) begin
      if (k % 2 == 1) expect_register(ADDR_ID, ID_VALUE, "toggle parity");
      @(negedge pclk);
      fork
        apb_access(1'b1, carrier_address(3, REG_CTRL), 32'h1, 1'b1);
        begin
          repeat (k) @(negedge pclk);
          #1;
          reset_dsp_for(RESET_NS);
        end
      join
      pclk_cycles(20);
      expect_register(carrier_address(3, REG_CTRL), 32'h0, $sformatf("CTRL written as clk_dsp reset came in cycle %0d", k));
      expect_port_silent(1200, $sformatf("carrier 3 after a clk_dsp reset in cycle %0d of its enable", k));
      expect_register(carrier_address(3, REG_CTRL), 32'h0, $sformatf("CTRL later, reset in cycle %0d", k));
    end

    // pclk reset alone in mid-traffic
    write_register(carrier_address(2, REG_NCO_FREQ), known);
    start_traffic(2);
    wait_packet_start(0, 2000);
    @(negedge pclk);
    presetn = 1'b0;
    pclk_cycles(2);
    for (int k = 0; k < 2; k++) begin
      @(negedge pclk);
      #4ns;
      check(apb_pready !== 1'b1, "PREADY high while presetn is low");
    end
    @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, ADDR_ID, '0, 1'b1);
    check(apb_last_data === ID_VALUE && apb_last_error === 1'b0,
          $sformatf("first read after presetn: ID %08h error %0b", apb_last_data, apb_last_error));
    check(apb_last_waits >= 2, $sformatf("first access after presetn done after %0d wait states", apb_last_waits));
    expect_register(carrier_address(2, REG_NCO_FREQ), known, "clk_dsp register after presetn");
    pclk_cycles(4);
    expect_register(ADDR_BRIDGE_STATUS, 32'h0, "after presetn");
    expect_register(carrier_address(0, REG_CTRL), 32'h1, "clk_dsp register after presetn");
    wait_packet_start(0, 2000);
    wait_packet_start(1, 2000);

    // pclk reset at its minimum length in each cycle of an NCO_FREQ write
    for (int k = 0; k < 8; k++) begin
      @(negedge pclk);
      fork
        apb_access(1'b1, carrier_address(2, REG_NCO_FREQ), 32'hC0DE0000 + k, 1'b1);
        begin
          repeat (k) @(negedge pclk);
          #1;
          presetn = 1'b0;
          #(RESET_NS * 1ns);
          presetn = 1'b1;
          apb_access(1'b0, carrier_address(2, REG_RELEASE_OFFSET), '0, 1'b1);
          check(apb_last_data === 32'h10 && apb_last_error === 1'b0,
                $sformatf("first read after presetn in cycle %0d: %08h error %0b", k, apb_last_data, apb_last_error));
        end
      join
      read_register(carrier_address(2, REG_NCO_FREQ), first);
      check(first === known || first === 32'hC0DE0000 + k,
            $sformatf("NCO_FREQ %08h after presetn in cycle %0d of its write", first, k));
      pclk_cycles(100);
      expect_register(carrier_address(2, REG_NCO_FREQ), first, $sformatf("NCO_FREQ later, presetn in cycle %0d", k));
      write_register(carrier_address(2, REG_NCO_FREQ), known);
    end
    // accesses that start in each of the first pclk cycles after presetn
    for (int k = 0; k < 4; k++) begin
      @(negedge pclk);
      presetn = 1'b0;
      #(RESET_NS * 1ns);
      presetn = 1'b1;
      repeat (k) @(negedge pclk);
      apb_access(1'b0, carrier_address(2, REG_NCO_FREQ), '0, 1'b1);
      check(apb_last_data === known && apb_last_error === 1'b0,
            $sformatf("read %0d cycles after presetn: %08h error %0b", k, apb_last_data, apb_last_error));
      @(negedge pclk);
      presetn = 1'b0;
      #(RESET_NS * 1ns);
      presetn = 1'b1;
      repeat (k) @(negedge pclk);
      apb_access(1'b1, carrier_address(2, REG_RELEASE_OFFSET), 32'h123, 1'b1);
      check(apb_last_error === 1'b0, $sformatf("write %0d cycles after presetn answered with PSLVERR", k));
      expect_register(carrier_address(2, REG_RELEASE_OFFSET), 32'h123, $sformatf("write %0d cycles after presetn", k));
      write_register(carrier_address(2, REG_RELEASE_OFFSET), 32'h10);
    end
    expect_register(carrier_address(0, REG_CTRL), 32'h1, "carrier 0 through the pclk resets");
    link_mode = LINK_OFF;
    dsp_cycles(1100);
    drain(2000);
    expect_all_sent(0, "through the pclk resets");
    expect_all_sent(1, "through the pclk resets");

    // clk_dsp reset at its minimum length while a slot is on the port
    link_mode = LINK_SPREAD;
    wait_packet_start(1, 2000);
    dsp_cycles(10);
    reset_dsp_for(RESET_NS);
    wait (!dsp_quiet);
    pclk_cycles(4);
    expect_register(carrier_address(0, REG_CTRL), 32'h0, "after a short clk_dsp reset in mid-slot");
    expect_register(carrier_address(1, REG_NCO_FREQ), 32'h0, "after a short clk_dsp reset in mid-slot");
    expect_port_silent(1200, "after a short clk_dsp reset in mid-slot");

    // both resets together at their minimum length, during a write
    @(negedge pclk);
    fork
      apb_access(1'b1, carrier_address(1, REG_NCO_FREQ), 32'h76543210, 1'b1);
      begin
        pclk_cycles(2);
        #1;
        fork
          dsp_reset_begin();
        join_none
        presetn = 1'b0;
        #(RESET_NS * 1ns);
        presetn = 1'b1;
        fork
          dsp_reset_end();
        join_none
        apb_access(1'b0, ADDR_ID, '0, 1'b1);
        check(apb_last_data === ID_VALUE && apb_last_error === 1'b0, "ID in the first access after both resets");
      end
    join
    pclk_cycles(8);
    expect_register(ADDR_BRIDGE_STATUS, 32'h0, "after both resets");
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      expect_register(carrier_address(c, REG_CTRL), 32'h0, "after both resets");
      expect_register(carrier_address(c, REG_NCO_FREQ), 32'h0, "after both resets");
    end

    // presetn falls shortly before dsp_rst_n rises, after a CTRL write
    // that enabled carrier 0, with both toggle parities for each overlap
    data_mode = DATA_UNIFORM;
    link_mode = LINK_SPREAD;
    for (int overlap = 1; overlap <= 15; overlap += 2) begin
      for (int parity = 0; parity < 2; parity++) begin
        string what;
        what = $sformatf("presetn %0d ns before dsp_rst_n rises, parity %0d", overlap, parity);
        if (parity == 1) expect_register(ADDR_LINK_CTRL, 32'h0, "toggle parity");
        write_register(carrier_address(0, REG_CTRL), 32'h1);
        pclk_cycles(2);
        #(overlap * 0.7ns);
        fork
          dsp_reset_begin();
        join_none
        #((RESET_NS - overlap) * 1ns);
        presetn = 1'b0;
        #(overlap * 1ns);
        fork
          dsp_reset_end();
        join_none
        #((RESET_NS - overlap) * 1ns);
        presetn = 1'b1;
        apb_access(1'b0, carrier_address(0, REG_CTRL), '0);
        check(!apb_last_abandoned && apb_last_error === 1'b0 && apb_last_data === 32'h0,
              $sformatf("%s: first access reads CTRL %08h, PSLVERR %0b", what, apb_last_data, apb_last_error));
        expect_register(carrier_address(0, REG_RELEASE_OFFSET), 32'h10, what);
        expect_register(carrier_address(0, REG_NCO_FREQ), 32'h0, what);
        strobe_now();
        expect_port_silent(600, what);
        expect_register(carrier_address(0, REG_CTRL), 32'h0, what);
        expect_status(0, 3'b000, 3'b111, what);
      end
    end
    link_mode = LINK_OFF;

    // and the block works again
    start_traffic(1);
    wait_packet_start(0, 2000);
    dsp_cycles(2000);
    link_mode = LINK_OFF;
    dsp_cycles(1100);
    drain(2000);
    expect_all_sent(0, "after both resets");
    expect_status(0, 3'b000, 3'b111, "after both resets");
  endtask

  // ---------------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------------

  // Time in ps. Verilator drops the fraction of a ns when $realtime is scaled
  // inside the return expression, so it is read into a variable first.
  function automatic longint time_ps();
    realtime now;
    now = $realtime;
    return longint'(now / 1ps);
  endfunction

  // Play a peak pattern on the link so that its last sample is at the pin in
  // last_cycle. The run starts on a multiple of 8 samples of the carrier, so
  // that the peak is formed by the last sample at DECIM 0.
  task automatic play_pattern(input int c, input bit q_part, input int polarity, input int amplitude,
                              input int trim_position, input int trim_amplitude, input longint last_cycle);
    pattern_carrier = c;
    pattern_q = q_part;
    pattern_polarity = polarity;
    pattern_amplitude = amplitude;
    pattern_trim_position = trim_position;
    pattern_trim_amplitude = trim_amplitude;
    pattern_pad = (8 - taken[c] % 8) % 8;
    pattern_index = 0;
    pattern_length = pattern_pad + PATTERN_QUIET + PATTERN_ACTIVE;
    pattern_start = last_cycle - pattern_length + 1;
    check(pattern_start > cycle, $sformatf("bench: pattern due in %0d planned in %0d", pattern_start, cycle));
    reset_peaks(c);
    link_mode = LINK_PATTERN;
  endtask

  task automatic wait_pattern();
    while (pattern_index < pattern_length) dsp_cycles(1);
    link_mode = LINK_OFF;
  endtask

  // Zero samples, taken by every enabled carrier
  task automatic play_zeros(input int count);
    pattern_amplitude = 0;
    pattern_pad = 0;
    pattern_index = 0;
    pattern_length = count;
    pattern_start = cycle + 2;
    link_mode = LINK_PATTERN;
    wait_pattern();
  endtask

  // The pattern at once, then until its last sample has set SATURATED
  task automatic play_peak(input int c, input bit q_part, input int polarity, input int amplitude,
                           input int trim_position, input int trim_amplitude);
    play_pattern(c, q_part, polarity, amplitude, trim_position, trim_amplitude, cycle + 300);
    wait_pattern();
    dsp_cycles(FRONT_END_LATENCY + 4);
  endtask

  // The bench model's rounded peak and clip count for the last pattern
  function automatic void expect_peak(input int c, input bit q_part, input int polarity, input longint value,
                                      input int clips, input string what);
    longint peak;
    peak = polarity > 0 ? peak_high[c][q_part] : peak_low[c][q_part];
    check(peak == value && clip_count[c] == clips,
          $sformatf("bench model, %s: %s peak %0d with %0d clipped samples, the reference model gives %0d and %0d",
                    what, q_part ? "Q" : "I", peak, clip_count[c], value, clips));
  endfunction

  // NCO_FREQ 0x20000000 for the first sample and 0x40000000 after it keeps
  // the phase at 45 degrees modulo 90, where the mixer reaches 23,149 in one
  // part. The NCO of a disabled carrier restarts from 0 at its enable.
  task automatic turn_to_diagonal(input int c);
    check(!shadow_enable[c], "bench: NCO set up on an enabled carrier");
    write_register(carrier_address(c, REG_NCO_FREQ), 32'h20000000);
    shadow_freq[c] = 32'h20000000;
    enable_carrier(c);
    play_zeros(1);
    set_frequency(c, 32'h40000000);
  endtask

  // A pclk falling edge at least lead cycles ahead, whose rising edge lies in
  // the middle half of a clk_dsp cycle. The bridge performs writes started
  // there in a fixed cycle after that rising edge, far from any edge race.
  task automatic plan_write(input int lead, output int edges, output longint setup_cycle);
    longint period;
    longint rise;
    longint phase;
    @(negedge pclk);
    period = longint'(dsp_high_ps + dsp_low_ps);
    edges = 0;
    forever begin
      rise = time_ps() + PCLK_PERIOD_PS / 2 + longint'(edges) * PCLK_PERIOD_PS - first_edge_ps;
      phase = rise % period;
      setup_cycle = rise / period + 1;
      if (setup_cycle >= cycle + lead && phase >= period / 4 && phase <= 3 * period / 4) break;
      edges++;
    end
  endtask

  task automatic timed_write(input int edges, input longint setup_cycle, input logic [11:0] address,
                             input logic [31:0] data);
    repeat (edges) @(negedge pclk);
    fork
      begin
        @(posedge pclk);
        check(cycle == setup_cycle, $sformatf("bench: SETUP edge in cycle %0d, planned for %0d", cycle, setup_cycle));
      end
    join_none
    apb_access(1'b1, address, data, 1'b1);
    check(apb_last_error === 1'b0, $sformatf("timed write of %08h to %03h answered with PSLVERR", data, address));
  endtask

  // The strobe in s takes a pair made in s + 1 or earlier. The new pair's
  // offset of 128 puts its first point beyond the next strobe in s + 96,
  // which then sets MISSED, while the old offset of 64 does not.
  task automatic pair_trial(input int c, input int delay, output bit taken_new);
    int edges;
    longint setup;
    logic [31:0] status;
    write_offset(c, 64);
    write_period(c, 1024);
    write_offset(c, 128);
    plan_write(8, edges, setup);
    strobe_at = setup + delay;
    timed_write(edges, setup, carrier_address(c, REG_SLOT_PERIOD), 32'd1024);
    shadow_offset[c] = 15'd128;
    shadow_period[c] = 15'd1024;
    strobe_at_cycle(setup + delay + 96);
    dsp_cycles(8);
    read_register(carrier_address(c, REG_STATUS), status);
    taken_new = status[2];
    write_register(carrier_address(c, REG_STATUS), 32'hF);
    missed_expected[c] = 1'b0;
  endtask

  // Cycles from the SETUP edge to the cycle in which the bridge performs a
  // write, by a binary search on the strobe
  task automatic measure_write_delay(input int c, output int delay);
    int low;
    int high;
    int middle;
    bit taken_new;
    low = -4;
    high = 48;
    pair_trial(c, low, taken_new);
    check(!taken_new, "bridge timing: a strobe at the SETUP edge took the pair being written");
    pair_trial(c, high, taken_new);
    check(taken_new, $sformatf("bridge timing: a strobe %0d cycles after the SETUP edge took the old pair", high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      pair_trial(c, middle, taken_new);
      if (taken_new) high = middle;
      else low = middle;
    end
    delay = high + 1;
  endtask

  // A slot of a few words released at lag cycles after the cycle in which the
  // bridge performs a CTRL write of 0. The slot is sent when ENABLE first
  // reads 0 at the carrier in the point or later, and dropped when it reads
  // 0 a cycle before.
  task automatic disable_trial(input int c, input int write_delay, input int lag, output bit sent);
    int edges;
    longint setup;
    longint point;
    int packets_before;
    enable_carrier(c);
    plan_write(400, edges, setup);
    point = setup + write_delay + lag;
    strobe_at = point - int'(shadow_offset[c]);
    pattern_amplitude = 0;
    pattern_pad = 0;
    pattern_index = 0;
    pattern_length = 64;
    pattern_start = strobe_at + 8;
    link_mode = LINK_PATTERN;
    packets_before = packets[c];
    fork
      begin
        wait_pattern();
        accepting[c] = 1'b0;
        carrier_changing[c] = 1'b1;
      end
      timed_write(edges, setup, carrier_address(c, REG_CTRL), 32'h0);
    join
    shadow_enable[c] = 1'b0;
    wait_cycle(point + 100);
    sent = packets[c] != packets_before;

    // a dropped point leaves its release queued in the bench
    if (!sent) queue_count[c] = 0;
    oldest_live[c] = generation[c] + 1;
    carrier_changing[c] = 1'b0;
    release_enabled[c] = 1'b0;
    sequence_on[c] = 1'b0;
    kept_point[c] = -1;
  endtask

  // Cycles from the cycle in which the bridge performs a CTRL write of 0 to
  // the first cycle in which ENABLE reads 0 at the carrier
  task automatic measure_disable_lag(input int c, input int write_delay, output int lag);
    int low;
    int high;
    int middle;
    bit sent;
    low = -4;
    high = 16;
    disable_trial(c, write_delay, low, sent);
    check(sent, $sformatf("disable timing: a point %0d cycles after the CTRL write was dropped", low));
    disable_trial(c, write_delay, high, sent);
    check(!sent, $sformatf("disable timing: a point %0d cycles after the CTRL write was still sent", high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      disable_trial(c, write_delay, middle, sent);
      if (sent) low = middle;
      else high = middle;
    end
    lag = low;
  endtask

  // A clipped sample that reaches the slot buffer arrival cycles after the
  // cycle in which the bridge performs a CTRL write of 0
  task automatic timed_disable(input int c, input int write_delay, input int arrival, input bit expected,
                               input string what);
    int edges;
    longint setup;
    longint last;
    plan_write(PATTERN_QUIET + PATTERN_ACTIVE + 48, edges, setup);
    last = setup + write_delay + arrival - FRONT_END_LATENCY;
    play_pattern(c, 1'b0, 1, 2047, -1, 0, last);
    fork
      begin
        wait_pattern();
        accepting[c] = 1'b0;
        carrier_changing[c] = 1'b1;
      end
      timed_write(edges, setup, carrier_address(c, REG_CTRL), 32'h0);
    join
    shadow_enable[c] = 1'b0;
    dsp_cycles(1);
    if (queue_count[c] == 0 && !(packet_open && packet_dest == c)) oldest_live[c] = generation[c] + 1;
    carrier_changing[c] = 1'b0;
    release_enabled[c] = 1'b0;
    sequence_on[c] = 1'b0;
    kept_point[c] = -1;
    wait_cycle(last + FRONT_END_LATENCY + 4);
    expect_peak(c, 1'b0, 1, 37418, 1, what);
    expect_status_bits(c, expected ? SATURATED : 4'b0000, 4'b1111, what);
    saturated_known(c, expected);
  endtask

  // W1C of SATURATED performed skew cycles after the cycle in which the
  // clipped sample sets it, which is one after it reaches the slot buffer
  task automatic timed_clear(input int c, input bit q_part, input int polarity, input int write_delay,
                             input int skew, input bit expected, input string what);
    int edges;
    longint setup;
    longint last;
    plan_write(PATTERN_QUIET + PATTERN_ACTIVE + 48, edges, setup);
    last = setup + write_delay - (FRONT_END_LATENCY + 1) - skew;
    play_pattern(c, q_part, polarity, 2047, -1, 0, last);
    timed_write(edges, setup, carrier_address(c, REG_STATUS), 32'h8);
    wait_pattern();
    wait_cycle(last + FRONT_END_LATENCY + 4);
    expect_peak(c, q_part, polarity, polarity * 37418, 1, what);
    expect_status_bits(c, expected ? SATURATED : 4'b0000, 4'b1111, what);
    saturated_known(c, expected);
  endtask

  // Eight zero samples at DECIM 0 make one output sample, which moves the
  // pattern's clipped last sample to the other place in its pair.
  task automatic align_pair(input int c, input bit second);
    int pad;
    int index;
    pad = (8 - taken[c] % 8) % 8;
    index = produced[c] + (pad + PATTERN_QUIET + PATTERN_ACTIVE) / 8 - 1;
    if (second_of_pair(c, index) != second) play_zeros(8);
  endtask

  function automatic void expect_clip_place(input int c, input bit second, input string what);
    int index;
    index = produced[c] - 1;
    check(stream_clipped[c][index] && second_of_pair(c, index) == second,
          $sformatf("bench, %s: the clipped sample is not the %s of its pair", what, second ? "second" : "first"));
  endfunction

  // A clip on a carrier whose write bank is full, as the first or the second
  // sample of a dropped pair, with a STATUS write performed skew cycles after
  // the cycle in which the clip's events are set. The pattern's earlier pairs
  // are dropped too and set OVERFLOW some cycles before.
  task automatic timed_drop(input int c, input bit second, input bit q_part, input int polarity, input int write_delay,
                            input int skew, input logic [3:0] write_data, input logic [3:0] expected,
                            input string what);
    int edges;
    longint setup;
    longint last;
    align_pair(c, second);
    plan_write(PATTERN_QUIET + PATTERN_ACTIVE + 48, edges, setup);
    last = setup + write_delay - (FRONT_END_LATENCY + 1) - skew;
    play_pattern(c, q_part, polarity, 2047, -1, 0, last);
    timed_write(edges, setup, carrier_address(c, REG_STATUS), 32'(write_data));
    wait_pattern();
    wait_cycle(last + FRONT_END_LATENCY + 4);
    expect_peak(c, q_part, polarity, polarity * 37418, 1, what);
    expect_clip_place(c, second, what);
    expect_status_bits(c, expected, 4'b1111, what);
  endtask

  // The second sample of a pair whose first was clipped
  task automatic complete_pair(input int c, input logic [3:0] expected, input string what);
    play_zeros(8);
    dsp_cycles(FRONT_END_LATENCY + 4);
    expect_status_bits(c, expected, 4'b1111, what);
  endtask

  task automatic expect_others_clear(input int c, input string what);
    for (int other = 0; other < NUM_CARRIERS; other++) begin
      if (other != c) expect_status_bits(other, 4'b0000, 4'b1111, $sformatf("%s, carrier %0d", what, other));
    end
  endtask

  task automatic test_saturation();
    int write_delay;
    int disable_lag;
    int edges;
    longint setup;
    longint last;

    // bridge write timing, measured on carrier 3 with the link quiet
    enable_carrier(3);
    measure_write_delay(3, write_delay);
    $display("ddc_tb: the bridge performs a write %0d cycles after its SETUP edge", write_delay);
    disable_carrier(3);
    clear_status(3);

    // disable timing, from release points of carrier 3
    write_offset(3, 200);
    write_period(3, 1024);
    measure_disable_lag(3, write_delay, disable_lag);
    $display("ddc_tb: ENABLE first reads 0 at the carrier %0d cycles after the bridge performs the write", disable_lag);
    clear_status(3);

    // Carrier 2 clips. The others take the same link at NCO_FREQ 0, where the
    // mixer stays within 16,424 and 1.62 times that is short of 32,767.
    set_carrier(0, 2'd0, 32'h0, 100, 1024);
    set_carrier(1, 2'd1, 32'h0, 300, 2048);
    set_carrier(2, 2'd0, 32'h0, 500, 1024);
    set_carrier(3, 2'd2, 32'h0, 700, 4096);
    enable_carrier(0);
    enable_carrier(1);
    enable_carrier(3);
    turn_to_diagonal(2);
    for (int c = 0; c < NUM_CARRIERS; c++) expect_register(carrier_address(c, REG_CTRL), 32'h1, "CTRL while enabled");

    // a clipped sample before the first strobe is discarded
    play_peak(2, 1'b0, 1, 2047, -1, 0);
    expect_peak(2, 1'b0, 1, 37418, 1, "before the first strobe");
    for (int c = 0; c < NUM_CARRIERS; c++) expect_status_bits(c, 4'b0000, 4'b1111, "clip before the first strobe");
    strobe_now();

    // I alone, then Q alone, each with W1C
    play_peak(2, 1'b0, 1, 2047, -1, 0);
    expect_peak(2, 1'b0, 1, 37418, 1, "I at full scale");
    expect_status_bits(2, SATURATED, 4'b1111, "I clipped");
    expect_others_clear(2, "I clipped on carrier 2");
    write_register(carrier_address(2, REG_STATUS), 32'h7);
    expect_status_bits(2, SATURATED, 4'b1111, "W1C of bits 2:0");
    write_register(carrier_address(1, REG_STATUS), 32'hF);
    expect_status_bits(2, SATURATED, 4'b1111, "W1C on carrier 1");
    write_register(carrier_address(2, REG_STATUS), 32'h8);
    expect_status_bits(2, 4'b0000, 4'b1111, "W1C of SATURATED");
    write_register(carrier_address(2, REG_STATUS), 32'h8);
    expect_status_bits(2, 4'b0000, 4'b1111, "W1C of SATURATED while clear");

    play_peak(2, 1'b1, -1, 2047, -1, 0);
    expect_peak(2, 1'b1, -1, -37418, 1, "Q at full scale");
    expect_status_bits(2, SATURATED, 4'b1111, "Q clipped");
    expect_others_clear(2, "Q clipped on carrier 2");
    clear_status(2);

    // Rounded values of 32,767 and -32,768 are not clipped, one step beyond is.
    // One sample of the run gets its own amplitude to land on the value.
    play_peak(2, 1'b0, 1, 1792, 34, 1983);
    expect_peak(2, 1'b0, 1, 32767, 0, "I at 32,767");
    expect_status_bits(2, 4'b0000, 4'b1111, "I at 32,767");
    play_peak(2, 1'b1, -1, 1792, 31, 1980);
    expect_peak(2, 1'b1, -1, -32768, 0, "Q at -32,768");
    expect_status_bits(2, 4'b0000, 4'b1111, "Q at -32,768");
    play_peak(2, 1'b0, 1, 1792, 31, 1979);
    expect_peak(2, 1'b0, 1, 32768, 1, "I at 32,768");
    expect_status_bits(2, SATURATED, 4'b1111, "I at 32,768");
    clear_status(2);
    play_peak(2, 1'b1, -1, 1792, 33, 1976);
    expect_peak(2, 1'b1, -1, -32769, 1, "Q at -32,769");
    expect_status_bits(2, SATURATED, 4'b1111, "Q at -32,769");
    clear_status(2);

    // W1C a cycle before, in and a cycle after the cycle of the clip
    timed_clear(2, 1'b0, 1, write_delay, -1, 1'b1, "W1C a cycle before the clip");
    clear_status(2);
    timed_clear(2, 1'b0, 1, write_delay, 0, 1'b1, "W1C in the cycle of an I clip");
    clear_status(2);
    timed_clear(2, 1'b1, 1, write_delay, 0, 1'b1, "W1C in the cycle of a Q clip");
    clear_status(2);
    timed_clear(2, 1'b0, -1, write_delay, 1, 1'b0, "W1C a cycle after the clip");
    expect_others_clear(2, "timed W1C on carrier 2");

    // a disable performed while the clipped sample is still 10 cycles from
    // the slot buffer
    plan_write(PATTERN_QUIET + PATTERN_ACTIVE + 48, edges, setup);
    last = setup + write_delay - FRONT_END_LATENCY + 10;
    play_pattern(2, 1'b0, 1, 2047, -1, 0, last);
    fork
      begin
        wait_pattern();
        accepting[2] = 1'b0;
        carrier_changing[2] = 1'b1;
      end
      timed_write(edges, setup, carrier_address(2, REG_CTRL), 32'h0);
    join
    shadow_enable[2] = 1'b0;
    dsp_cycles(1);
    if (queue_count[2] == 0 && !(packet_open && packet_dest == 2)) oldest_live[2] = generation[2] + 1;
    carrier_changing[2] = 1'b0;
    release_enabled[2] = 1'b0;
    sequence_on[2] = 1'b0;
    kept_point[2] = -1;
    expect_peak(2, 1'b0, 1, 37418, 1, "disabled before the clip arrives");
    expect_status_bits(2, 4'b0000, 4'b1111, "disabled before the clip arrives");
    saturated_known(2, 1'b0);

    // a clip that reaches the slot buffer in the last cycle in which ENABLE
    // reads 1 is taken, and one in the first cycle in which it reads 0 is not
    turn_to_diagonal(2);
    strobe_now();
    dsp_cycles(720);
    timed_disable(2, write_delay, disable_lag - 1, 1'b1, "clip in the last enabled cycle");
    clear_status(2);
    turn_to_diagonal(2);
    strobe_now();
    dsp_cycles(720);
    timed_disable(2, write_delay, disable_lag, 1'b0, "clip in the first disabled cycle");

    // W1C in the cycle that a discarded clip would set the bit
    turn_to_diagonal(2);
    strobe_now();
    play_peak(2, 1'b0, 1, 2047, -1, 0);
    expect_status_bits(2, SATURATED, 4'b1111, "I clipped after a new enable");
    disable_carrier(2);
    turn_to_diagonal(2);
    timed_clear(2, 1'b0, 1, write_delay, 0, 1'b0, "W1C in the cycle of a discarded clip");

    // and clips count again from the next strobe
    strobe_now();
    play_peak(2, 1'b1, 1, 2047, -1, 0);
    expect_peak(2, 1'b1, 1, 37418, 1, "Q after the strobe");
    expect_status_bits(2, SATURATED, 4'b1111, "Q clipped after the strobe");

    // Carrier 2 at SLOT_PERIOD 30,000 fills its write bank 4,096 link
    // samples after its first point and then drops every pair until the
    // next point, far beyond the cases below.
    write_offset(2, 500);
    write_period(2, 30000);
    dsp_cycles(1100);
    strobe_now();
    wait_cycle(last_strobe + 600);
    play_zeros(2 * BANK_WORDS * 8 + 64);
    dsp_cycles(FRONT_END_LATENCY + 4);
    expect_status_bits(2, SATURATED | OVERFLOW, 4'b1111, "write bank full");

    // a clipped second sample is dropped with its pair and sets OVERFLOW alone
    write_register(carrier_address(2, REG_STATUS), 32'hF);
    align_pair(2, 1'b1);
    play_peak(2, 1'b0, 1, 2047, -1, 0);
    expect_peak(2, 1'b0, 1, 37418, 1, "clipped second sample of a dropped pair");
    expect_clip_place(2, 1'b1, "clipped second sample of a dropped pair");
    expect_status_bits(2, OVERFLOW, 4'b1111, "clipped second sample of a dropped pair");

    // a clipped first sample sets SATURATED 2 cycles after it arrives, and
    // OVERFLOW follows with the second sample
    timed_drop(2, 1'b0, 1'b0, 1, write_delay, 0, 4'b1001, SATURATED,
               "W1C of bits 3 and 0 in the cycle a clipped first sample sets SATURATED");
    complete_pair(2, SATURATED | OVERFLOW, "second sample after a clipped first");
    timed_drop(2, 1'b0, 1'b1, -1, write_delay, 1, 4'b1000, OVERFLOW, "W1C of bit 3 a cycle after a clipped first sample");
    complete_pair(2, OVERFLOW, "second sample after a clipped first, cleared");
    timed_drop(2, 1'b0, 1'b0, -1, write_delay, -1, 4'b1000, SATURATED | OVERFLOW,
               "W1C of bit 3 a cycle before a clipped first sample");
    complete_pair(2, SATURATED | OVERFLOW, "second sample after a clipped first, set");

    // collisions with a clipped second sample
    timed_drop(2, 1'b1, 1'b0, 1, write_delay, 0, 4'b1000, OVERFLOW,
               "W1C of bit 3 in the cycle a dropped clipped second sample would set it");
    timed_drop(2, 1'b1, 1'b1, 1, write_delay, 0, 4'b0001, OVERFLOW,
               "W1C of bit 0 in the cycle a dropped clipped second sample sets OVERFLOW");
    timed_drop(2, 1'b1, 1'b0, -1, write_delay, 1, 4'b0001, 4'b0000,
               "W1C of bit 0 a cycle after a dropped clipped second sample");
    timed_drop(2, 1'b0, 1'b1, 1, write_delay, 0, 4'b1000, SATURATED | OVERFLOW,
               "W1C of bit 3 in the cycle a clipped first sample sets SATURATED");
    timed_drop(2, 1'b1, 1'b0, 1, write_delay, -1, 4'b1001, OVERFLOW,
               "W1C of bits 3 and 0 a cycle before a dropped clipped second sample");
    expect_others_clear(2, "dropped pairs on carrier 2");

    // The full bank is dropped by the disable, and a new enable leaves the
    // carrier with nothing unsent.
    saturated_known(2, 1'b0);
    disable_carrier(2);
    clear_status(2);
    write_offset(2, 500);
    write_period(2, 1024);
    enable_carrier(2);

    // every slot on the port, clipped samples included
    dsp_cycles(4096 + 800);
    drain(4000);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      expect_all_sent(c, "saturation");
      check_status_seen(c, "saturation");
    end
    check(words_checked[2] > 100, $sformatf("saturation: %0d beats of carrier 2", words_checked[2]));

    // a clk_dsp reset clears the bit
    reset_dsp_for(RESET_NS);
    wait (!dsp_quiet);
    pclk_cycles(4);
    for (int c = 0; c < NUM_CARRIERS; c++) expect_status_bits(c, 4'b0000, 4'b1111, "after a clk_dsp reset");
  endtask

  // ---------------------------------------------------------------------
  // Start, watchdog and verdict
  // ---------------------------------------------------------------------

  initial begin
    int watchdog_us;

    cycle = 0;
    checks = 0;
    errors = 0;
    finished = 1'b0;
    monitor_on = 1'b0;
    dsp_quiet = 1'b0;
    packet_open = 1'b0;
    packet_dest = -1;
    packet_beats = 0;
    stalled = 1'b0;
    stall_idle = 0;
    link_mode = LINK_OFF;
    data_mode = DATA_UNIFORM;
    link_percent = 100;
    link_hold = 0;
    spread_accumulator = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_divider = 1;
    ready_now = 1'b1;
    hold_open = 1'b0;
    hold_dest = -1;
    hold_beats = 0;
    stall_first_dest = -1;
    stall_beat_dest = -1;
    stall_beat_index = -1;
    stall_last_dest = -1;
    strobe_at = -1;
    dsp_resetting = 1'b0;
    strobe_request = 1'b0;
    strobe_every = 0;
    strobe_next = -1;
    last_strobe = -1;
    vector_index = 0;
    vector_count = 0;
    pattern_index = 0;
    pattern_length = 0;
    pattern_start = -1;
    window_start = -1;
    window_end = -1;
    window_samples = 0;
    window_done = 1'b0;
    release_latency_checks = 0;
    arbiter_watch = 1'b0;
    arbiter_slots = 0;
    arbiter_longest_wait = 0;
    arbiter_longest_slot = 0;
    resync_rise = -1;
    resync_seen = 1'b0;
    last_observed_valid = 1'b0;
    last_observed_done = 1'b0;
    last_port_valid = -1;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      produced[c] = 0;
      generation[c] = -1;
      generation_start[c] = 0;
      oldest_live[c] = 0;
      pointer[c] = 0;
      pointer_generation[c] = -1;
      accepting[c] = 1'b0;
      release_enabled[c] = 1'b0;
      carrier_changing[c] = 1'b0;
      sequence_on[c] = 1'b0;
      sequence_first[c] = 1'b0;
      sequence_next[c] = -1;
      sequence_period[c] = 0;
      kept_point[c] = -1;
      missed_expected[c] = 1'b0;
      queue_count[c] = 0;
      gap_allowed[c] = 1'b0;
      gap_seen[c] = 1'b0;
      late_possible[c] = 1'b0;
      packets[c] = 0;
      sync_lost[c] = 1'b0;
      last_activity[c] = -1;
      previous_tlast_cycle[c] = -1;
      words_checked[c] = 0;
      slot_start[c] = -1;
      full_slots[c] = 0;
      full_slot_seen[c] = 1'b0;
      expect_first_at[c] = -1;
      last_tlast_cycle[c] = -1;
      first_beat_cycle[c] = -1;
      previous_point[c] = -1;
      previous_point_exact[c] = 1'b0;
      shadow_enable[c] = 1'b0;
      shadow_decim[c] = 2'd0;
      shadow_freq[c] = '0;
      shadow_offset[c] = 15'h10;
      shadow_period[c] = 15'h1000;
      shadow_held_offset[c] = 15'h10;
      saturated_known(c, 1'b0);
      reset_peaks(c);
      start_generation(c);
    end

    for (int decim = 0; decim < 3; decim++) begin
      latency_low[decim] = 1;
      latency_high[decim] = LATENCY_MAX;
      latency_reported[decim] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    rng_state = 32'h9E3779B9 ^ 32'(seed * 2654435761);
    if (rng_state == 0) rng_state = 1;
    $display("ddc_tb: test %s, seed %0d, clk_dsp period %0.3f ns", test_name, seed, period_ns);

    // both resets together at their minimum length, from whatever state
    dsp_rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS * 1ns);
    dsp_rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    dsp_cycles(12);
    monitor_on = 1'b1;
    pclk_cycles(4);

    case (test_name)
      "vectors": test_vectors();
      "workload": test_workload(1'b0);
      "throttle": test_workload(1'b1);
      "idle": test_idle();
      "partial": test_partial();
      "datapath": test_datapath();
      "release": test_release();
      "slot_limits": test_slot_limits();
      "enable": test_enable();
      "registers": test_registers();
      "resets": test_resets();
      "saturation": test_saturation();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    finished = 1'b1;
    for (int decim = 0; decim < 3; decim++) begin
      if (latency_high[decim] < LATENCY_MAX) begin
        $display("ddc_tb: link-to-bank latency at DECIM %0d is %0d to %0d cycles", decim, latency_low[decim],
                 latency_high[decim]);
      end
    end
    $display("ddc_tb: %0d checks, %0d release latency checks, %0d errors, beats checked %0d %0d %0d %0d",
             checks, release_latency_checks, errors, words_checked[0], words_checked[1], words_checked[2],
             words_checked[3]);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(500us);
    if (!finished) begin
      fail("watchdog: the run did not finish");
      $display("ddc_tb: %0d checks, %0d errors", checks, errors);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
