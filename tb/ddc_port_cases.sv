// Directed cases for the port comparison of the wide-memory derivative against the base design
`timescale 1ns/1ps

module ddc_port_cases;

  localparam int NUM_CARRIERS = 4;

  // Link pin to slot buffer, and link samples for one output sample at DECIM 0
  localparam int FRONT_END_LATENCY = 25;
  localparam int DECIMATION = 8;

  // First beat of a slot after its release point, with TREADY high and the port free
  localparam int RELEASE_TO_BEAT = 3;

  localparam int MIN_OFFSET = 4;
  localparam int RESET_NS = 40;
  localparam int APB_TIMEOUT = 64;

  localparam logic [11:0] ADDR_BRIDGE_STATUS = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h00;
  localparam logic [11:0] REG_DECIM = 12'h04;
  localparam logic [11:0] REG_NCO_FREQ = 12'h08;
  localparam logic [11:0] REG_RELEASE_OFFSET = 12'h0C;
  localparam logic [11:0] REG_SLOT_PERIOD = 12'h10;
  localparam logic [11:0] REG_STATUS = 12'h14;

  // Ports
  logic        clk_dsp = 1'b0;
  logic        dsp_rst_n = 1'b0;
  logic [23:0] link_data = '0;
  logic        link_valid = 1'b0;
  logic        link_resync;
  logic        frame_strobe = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [1:0]  m_axis_tdest;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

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

  int errors;

  function automatic void fail(input string message);
    errors++;
    $error("ddc_port_cases: %s", message);
  endfunction

  // Bench random numbers, independent of the simulator's own generator
  int unsigned rng_state;

  function automatic int unsigned rng_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // Clocks
  real period_ns;
  int  dsp_high_ps;
  int  dsp_low_ps;

  initial begin
    int period_ps;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    dsp_high_ps = period_ps / 2;
    dsp_low_ps = period_ps - dsp_high_ps;
    #0.2;
    forever begin
      #(dsp_low_ps * 1ps) clk_dsp = 1'b1;
      #(dsp_high_ps * 1ps) clk_dsp = 1'b0;
    end
  end

  initial begin
    #2.7;
    forever begin
      #5ns pclk = ~pclk;
    end
  end

  // ---------------------------------------------------------------------
  // Inputs of each clk_dsp cycle
  // ---------------------------------------------------------------------

  // Cycle n starts at the n-th rising edge of clk_dsp. Its link, strobe and
  // TREADY values come from the plans below, are driven 50 ps after that edge
  // and are sampled by the block at the next one.
  localparam realtime SKEW = 50ps;

  longint cycle;
  bit     link_plan [longint];
  bit     strobe_plan [longint];
  bit     ready_low [longint];
  int     ready_percent = 100;

  always @(posedge clk_dsp) begin : drive
    bit valid;
    bit ready;
    cycle++;
    valid = link_plan.exists(cycle);
    link_valid <= #(SKEW) valid;
    if (valid) link_data <= #(SKEW) 24'(rng_next());
    frame_strobe <= #(SKEW) strobe_plan.exists(cycle);
    if (ready_low.exists(cycle)) ready = 1'b0;
    else if (ready_percent >= 100) ready = 1'b1;
    else ready = int'(rng_next() % 100) < ready_percent;
    m_axis_tready <= #(SKEW) ready;
  end

  // Last cycle that a plan still drives
  function automatic longint last_planned();
    longint last_link;
    longint last_strobe;
    last_link = 0;
    last_strobe = 0;
    void'(link_plan.last(last_link));
    void'(strobe_plan.last(last_strobe));
    return last_link > last_strobe ? last_link : last_strobe;
  endfunction

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(negedge clk_dsp);
  endtask

  task automatic dsp_cycles(input int count);
    repeat (count) @(negedge clk_dsp);
  endtask

  // ---------------------------------------------------------------------
  // Output sample plan
  // ---------------------------------------------------------------------

  // At DECIM 0 an output sample reaches the slot buffer 25 cycles after the
  // eighth of its link samples is at the pin, so each planned sample is a run
  // of eight valid cycles ending 25 cycles before its arrival.
  longint sequence_start;
  longint last_arrival;

  function automatic void plan_sample(input longint arrival);
    longint last_link;
    last_link = arrival - FRONT_END_LATENCY;
    if (last_link - DECIMATION < cycle) begin
      fail($sformatf("sample for cycle %0d planned in cycle %0d, too late", arrival, cycle));
      return;
    end
    if (arrival < last_arrival + DECIMATION || arrival <= sequence_start + 2) begin
      fail($sformatf("sample for cycle %0d is too close to the last one (%0d) or the strobe (%0d)", arrival,
                     last_arrival, sequence_start));
      return;
    end
    for (int k = 0; k < DECIMATION; k++) link_plan[last_link - k] = 1'b1;
    last_arrival = arrival;
  endfunction

  // Pairs at eight-cycle spacing, the last sample arriving in the given cycle
  function automatic void plan_pairs_ending(input longint last, input int pairs);
    for (int k = 2 * pairs - 1; k >= 0; k--) plan_sample(last - DECIMATION * k);
  endfunction

  // A full-rate link over a span of cycles, whatever the decimation
  function automatic void plan_link_span(input longint first, input longint last);
    for (longint n = first; n <= last; n++) link_plan[n] = 1'b1;
  endfunction

  function automatic void plan_ready_low(input longint first, input longint last);
    for (longint n = first; n <= last; n++) ready_low[n] = 1'b1;
  endfunction

  // ---------------------------------------------------------------------
  // Port monitor
  // ---------------------------------------------------------------------

  longint beats;
  longint slot_first [$];

  always @(negedge clk_dsp) begin : monitor
    if (dsp_rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats++;
      if (m_axis_tuser === 1'b1) slot_first.push_back(cycle);
    end
  end

  // First beat of the first slot that starts in or after a cycle
  function automatic longint first_slot_from(input longint from);
    foreach (slot_first[k]) begin
      if (slot_first[k] >= from) return slot_first[k];
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------

  // The master drives on the falling edge of pclk and samples PREADY 1 ns ahead
  // of each rising edge. It drops an access that presetn catches. With
  // start_now it must be called on a falling edge, and SETUP begins there.
  logic [31:0] apb_data;
  bit          apb_error;
  bit          apb_abandoned;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit start_now = 1'b0);
    int waits;
    if (!start_now) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_abandoned = 1'b0;
    waits = 0;
    forever begin
      #4ns;
      if (presetn !== 1'b1) begin
        apb_abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("no PREADY for the access to %03h", address));
        break;
      end
      @(negedge pclk);
    end
    apb_data = apb_prdata;
    apb_error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic logic [11:0] carrier_address(input int c, input logic [11:0] register);
    return 12'h100 + 12'(32 * c) + register;
  endfunction

  task automatic write_carrier(input int c, input logic [11:0] register, input logic [31:0] data);
    apb_access(1'b1, carrier_address(c, register), data);
    if (apb_error !== 1'b0 || apb_abandoned) begin
      fail($sformatf("write of %08h to carrier %0d register %02h was refused", data, c, register));
    end
  endtask

  // STATUS is read into PRDATA, so the comparison sees it, and then cleared
  task automatic read_status(input int c);
    apb_access(1'b0, carrier_address(c, REG_STATUS), '0);
    $display("ddc_port_cases: carrier %0d STATUS %04b", c, apb_data[3:0]);
    apb_access(1'b1, carrier_address(c, REG_STATUS), 32'hF);
  endtask

  // ---------------------------------------------------------------------
  // Carrier set-up
  // ---------------------------------------------------------------------

  bit enabled [NUM_CARRIERS];

  // Disable every carrier, let the plans run out and the port drain
  task automatic stop_carriers();
    int quiet;
    wait_cycle(last_planned() + 1);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (enabled[c]) begin
        read_status(c);
        write_carrier(c, REG_CTRL, 32'h0);
        enabled[c] = 1'b0;
      end
    end
    ready_percent = 100;
    ready_low.delete();
    quiet = 0;
    while (quiet < 64) begin
      dsp_cycles(1);
      quiet = m_axis_tvalid === 1'b1 ? 0 : quiet + 1;
    end
    link_plan.delete();
    strobe_plan.delete();
  endtask

  task automatic start_carrier(input int c, input logic [1:0] decim, input int offset, input int period);
    write_carrier(c, REG_DECIM, 32'(decim));
    write_carrier(c, REG_NCO_FREQ, 32'h0DDC_1357 + 32'(c) * 32'h0246_8ACE);
    write_carrier(c, REG_RELEASE_OFFSET, 32'(offset));
    write_carrier(c, REG_SLOT_PERIOD, 32'(period));
    write_carrier(c, REG_CTRL, 32'h1);
    enabled[c] = 1'b1;
  endtask

  // A new offset and period pair, taken at the next strobe
  task automatic set_pair(input int c, input int offset, input int period);
    write_carrier(c, REG_RELEASE_OFFSET, 32'(offset));
    write_carrier(c, REG_SLOT_PERIOD, 32'(period));
  endtask

  // Strobe in a cycle a little ahead; the first release point follows at the offset
  function automatic longint plan_strobe(input int lead);
    longint s;
    s = cycle + lead;
    strobe_plan[s] = 1'b1;
    sequence_start = s;
    last_arrival = s;
    return s;
  endfunction

  // ---------------------------------------------------------------------
  // Case bookkeeping
  // ---------------------------------------------------------------------

  string  case_name;
  longint case_beats;
  int     cases_done;

  task automatic case_begin(input string name);
    case_name = name;
    case_beats = beats;
  endtask

  task automatic case_end();
    stop_carriers();
    if (beats == case_beats) fail($sformatf("case %s: the port sent nothing", case_name));
    $display("ddc_port_cases: case %s done, %0d beats", case_name, beats - case_beats);
    cases_done++;
  endtask

  // ---------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------

  localparam int PERIOD = 1024;
  localparam int OFFSET = 400;

  // Slots of one and two pairs whose last pair is written in r - 1, the
  // cycle before the slot's first read of that same word
  task automatic case_short_slots();
    longint s;
    longint point;
    case_begin("short_slots");
    start_carrier(0, 2'd0, OFFSET, PERIOD);
    dsp_cycles(20);
    s = plan_strobe(60);
    point = s + OFFSET;
    plan_pairs_ending(point - 2, 1);
    point += PERIOD;
    plan_pairs_ending(point - 2, 2);
    point += PERIOD;
    plan_pairs_ending(point - 600, 1);
    plan_pairs_ending(point - 2, 1);
    point += PERIOD;
    plan_pairs_ending(point - 2, 3);
    wait_cycle(point + 100);
    case_end();
  endtask

  // A pair completing in r - 1 goes to the new bank, written in r alongside
  // the first read of the slot just released.
  task automatic case_first_read_meets_write();
    longint s;
    longint point;
    case_begin("first_read_meets_write");
    start_carrier(0, 2'd0, OFFSET, PERIOD);
    dsp_cycles(20);
    s = plan_strobe(60);
    point = s + OFFSET;
    plan_pairs_ending(point - 200, 3);
    for (int k = 0; k < 4; k++) begin
      plan_pairs_ending(point - 1, 1);
      point += PERIOD;
      if (k > 0) plan_pairs_ending(point - 300, k);
    end
    wait_cycle(point + 100);
    case_end();
  endtask

  // The sample in r + delta is the first or the second of its pair, for delta
  // from -3 to 1, one release point each.
  task automatic case_release_phases();
    longint s;
    longint point;
    longint early;
    int     taken;
    case_begin("release_phases");
    start_carrier(0, 2'd0, OFFSET, PERIOD);
    dsp_cycles(20);
    s = plan_strobe(60);
    point = s + OFFSET;
    early = s + 10;
    taken = 0;
    for (int delta = -3; delta <= 1; delta++) begin
      for (int second = 0; second < 2; second++) begin
        plan_sample(early);
        plan_sample(early + DECIMATION);
        plan_sample(early + 2 * DECIMATION);
        taken += 3;
        if ((taken % 2 == 1) != (second == 1)) begin
          plan_sample(early + 3 * DECIMATION);
          taken++;
        end
        plan_sample(point + delta);
        taken++;
        point += PERIOD;
        early = point - PERIOD + 40;
      end
    end
    plan_sample(early);
    wait_cycle(point + 100);
    case_end();
  endtask

  // Slots of nine pairs with TREADY high, each followed by a pair completing
  // in r - 1 to r + 10, so writes fall in every cycle of the slot's reads.
  task automatic case_nine_pairs();
    longint s;
    longint point;
    case_begin("nine_pairs");
    start_carrier(0, 2'd0, OFFSET, PERIOD);
    dsp_cycles(20);
    s = plan_strobe(60);
    point = s + OFFSET;
    plan_pairs_ending(point - 100, 9);
    for (int delta = -1; delta <= 10; delta++) begin
      plan_pairs_ending(point + delta, 1);
      point += PERIOD;
      plan_pairs_ending(point - 100, 8);
    end
    wait_cycle(point + 100);
    case_end();
  endtask

  // TREADY low from before a release until well after it, so the reads stop
  // on a full FIFO while pairs are written
  task automatic case_ready_low_release();
    longint s;
    longint point;
    case_begin("ready_low_release");
    start_carrier(0, 2'd0, OFFSET, PERIOD);
    dsp_cycles(20);
    s = plan_strobe(60);
    point = s + OFFSET;
    plan_pairs_ending(point - 100, 6);
    plan_ready_low(point - 5, point + 40);
    plan_pairs_ending(point + 3, 1);
    plan_pairs_ending(point + 35, 2);
    point += PERIOD;
    plan_ready_low(point - 2, point + 200);
    plan_pairs_ending(point - 100, 6);
    plan_pairs_ending(point - 1, 1);
    point += PERIOD;
    plan_ready_low(point - 1, point + 10);
    wait_cycle(point + 11);
    ready_percent = 50;
    wait_cycle(point + 200);
    case_end();
  endtask

  // TREADY held low across the next release point, which is deferred (LATE).
  // Later TREADY is held low across two points, and the second merges with
  // the first.
  task automatic case_late_release();
    longint s;
    longint point;
    case_begin("late_release");
    start_carrier(0, 2'd0, OFFSET, PERIOD);
    dsp_cycles(20);
    s = plan_strobe(60);
    point = s + OFFSET;
    plan_pairs_ending(point - 200, 11);
    plan_ready_low(point - 3, point + PERIOD + 30);
    plan_pairs_ending(point + 200, 3);
    plan_link_span(point + PERIOD - 60, point + PERIOD + 123);
    point += PERIOD;
    plan_pairs_ending(point + 500, 9);
    point += PERIOD;
    plan_ready_low(point - 3, point + 2 * PERIOD + 30);
    plan_pairs_ending(point + 100, 2);
    plan_pairs_ending(point + PERIOD - 1, 1);
    plan_pairs_ending(point + 2 * PERIOD - 2, 1);
    point += 2 * PERIOD;
    wait_cycle(point + 400);
    case_end();
  endtask

  // A slot of a given number of pairs released in r; a strobe in r - 2 with an
  // offset of 4 brings the next point to r + 2, which waits for the slot's
  // last read. The calibration run finds that deferred release r' from the
  // first beat of a marker slot, and the later runs place the last pair of the
  // next slot in r' - 2 (with probe -2), so that it completes while the old
  // slot's last read and the new slot's first read take the SRAM.
  localparam int FIRST_OFFSET = 600;

  task automatic deferred_run(input int pairs, input bit calibrate, input int probe, input int second_pair_gap,
                              input int deferral, output int measured);
    longint s;
    longint point;
    longint first;
    start_carrier(0, 2'd0, FIRST_OFFSET, PERIOD);
    dsp_cycles(20);
    s = plan_strobe(60);
    point = s + FIRST_OFFSET;
    plan_pairs_ending(point - 60, pairs);
    if (calibrate) begin
      plan_pairs_ending(point - 1, 1);
    end else begin
      if (second_pair_gap > 0) plan_pairs_ending(point + deferral + probe - second_pair_gap, 1);
      plan_pairs_ending(point + deferral + probe, 1);
    end
    wait_cycle(s + 3);
    set_pair(0, MIN_OFFSET, PERIOD);
    if (cycle > point - 10) fail($sformatf("the offset write ended in cycle %0d, after the strobe due in %0d",
                                           cycle, point - 2));
    strobe_plan[point - 2] = 1'b1;
    wait_cycle(point + 300);
    first = first_slot_from(point + RELEASE_TO_BEAT + 1);
    measured = first < 0 ? -1 : int'(first - RELEASE_TO_BEAT - point);
    stop_carriers();
  endtask

  task automatic case_deferred(input string name, input int pairs, input int probes [$], input int second_pair_gap);
    int deferral;
    int measured;
    case_begin(name);
    deferred_run(pairs, 1'b1, 0, 0, 0, deferral);
    $display("ddc_port_cases: %s: a slot of %0d pairs defers the release at r + 2 to r + %0d", name, pairs,
             deferral);
    if (deferral < 2) begin
      fail($sformatf("%s: no deferred release found", name));
    end else begin
      foreach (probes[k]) begin
        deferred_run(pairs, 1'b0, probes[k], second_pair_gap, deferral, measured);
        if (probes[k] <= -2 && measured != deferral) begin
          fail($sformatf("%s: the release moved from r + %0d to r + %0d", name, deferral, measured));
        end
      end
    end
    case_end();
  endtask

  // A disable and an enable clear while a long slot is sent slowly and the
  // next one is written, then a write of ENABLE over ENABLE
  task automatic case_disable_clear();
    longint s;
    longint point;
    case_begin("disable_clear");
    start_carrier(0, 2'd0, OFFSET, PERIOD);
    start_carrier(1, 2'd0, OFFSET + 100, PERIOD);
    dsp_cycles(20);
    s = plan_strobe(60);
    point = s + OFFSET;
    plan_link_span(s + 3, point + 4 * PERIOD);
    wait_cycle(point + PERIOD - 50);
    ready_percent = 25;
    wait_cycle(point + PERIOD + 30);
    write_carrier(0, REG_CTRL, 32'h0);
    write_carrier(0, REG_CTRL, 32'h1);
    strobe_plan[cycle + 200] = 1'b1;
    wait_cycle(point + 3 * PERIOD + 150);
    write_carrier(1, REG_CTRL, 32'h1);
    wait_cycle(point + 4 * PERIOD + 200);
    case_end();
  endtask

  // ENABLE cleared and set again just after a release, while TREADY holds the
  // slot's first words on the port. The new samples go to the other bank and
  // pass the stalled read's address. Two rounds one release apart clear the
  // carrier with either bank being written.
  localparam int STALL = 450;
  localparam int RESTART_LEAD = 200;

  task automatic case_reenable_during_slot();
    longint s;
    longint point;
    case_begin("reenable_during_slot");
    start_carrier(0, 2'd0, OFFSET, PERIOD);
    dsp_cycles(20);
    s = plan_strobe(60);
    point = s + OFFSET + PERIOD;
    plan_link_span(s + 3, point + 3 * PERIOD);
    for (int round = 0; round < 2; round++) begin
      plan_ready_low(point - 5, point + STALL);
      wait_cycle(point + 1);
      write_carrier(0, REG_CTRL, 32'h0);
      write_carrier(0, REG_CTRL, 32'h1);
      if (cycle > point + RESTART_LEAD - 10) fail($sformatf("the enable ended in cycle %0d, late for the strobe in %0d",
                                                             cycle, point + RESTART_LEAD));
      strobe_plan[point + RESTART_LEAD] = 1'b1;
      point += RESTART_LEAD + OFFSET;
    end
    wait_cycle(point + PERIOD + 300);
    case_end();
  endtask

  // Slots longer than a bank: pairs past the 256th are dropped (OVERFLOW), and
  // both banks are filled in turn while the other is read.
  localparam int LONG_PERIOD = 4200;

  task automatic case_overflow();
    longint s;
    longint point;
    case_begin("overflow");
    start_carrier(0, 2'd0, OFFSET, LONG_PERIOD);
    dsp_cycles(20);
    s = plan_strobe(60);
    point = s + OFFSET;
    plan_link_span(s + 3, point + 2 * LONG_PERIOD + 300);
    wait_cycle(point + 2 * LONG_PERIOD - 20);
    ready_percent = 50;
    wait_cycle(point + 3 * LONG_PERIOD);
    case_end();
  endtask

  // dsp_rst_n alone while a slot is sent and the next written, with an APB
  // access in flight, and an access from the first pclk cycle after the reset
  task automatic case_dsp_reset();
    longint s;
    longint point;
    case_begin("dsp_reset");
    start_carrier(0, 2'd0, OFFSET, PERIOD);
    start_carrier(2, 2'd1, OFFSET + 50, PERIOD);
    dsp_cycles(20);
    s = plan_strobe(60);
    point = s + OFFSET;
    plan_link_span(s + 3, point + 2 * PERIOD);
    wait_cycle(point + PERIOD - 10);
    ready_percent = 50;
    wait_cycle(point + PERIOD + 40);
    fork
      apb_access(1'b0, carrier_address(0, REG_STATUS), '0);
      begin
        #20ns;
        dsp_rst_n = 1'b0;
        #(RESET_NS * 1ns);
      end
    join
    @(negedge pclk);
    dsp_rst_n = 1'b1;
    apb_access(1'b0, carrier_address(0, REG_STATUS), '0, 1'b1);
    apb_access(1'b0, ADDR_BRIDGE_STATUS, '0);
    apb_access(1'b0, carrier_address(0, REG_CTRL), '0);
    for (int c = 0; c < NUM_CARRIERS; c++) enabled[c] = 1'b0;
    wait_cycle(last_planned() + 1);
    link_plan.delete();
    strobe_plan.delete();
    ready_percent = 100;
    start_carrier(0, 2'd0, OFFSET, PERIOD);
    dsp_cycles(20);
    s = plan_strobe(60);
    point = s + OFFSET;
    plan_pairs_ending(point - 2, 5);
    wait_cycle(point + 100);
    case_end();
  endtask

  // presetn alone while a slot is sent, during a STATUS read; the clk_dsp side
  // goes on, and an access starts in the first pclk cycle after the reset.
  task automatic case_apb_reset();
    longint s;
    longint point;
    case_begin("apb_reset");
    start_carrier(0, 2'd0, OFFSET, PERIOD);
    start_carrier(3, 2'd2, OFFSET + 30, PERIOD);
    dsp_cycles(20);
    s = plan_strobe(60);
    point = s + OFFSET;
    plan_link_span(s + 3, point + 2 * PERIOD);
    wait_cycle(point + PERIOD - 10);
    ready_percent = 50;
    wait_cycle(point + PERIOD + 20);
    fork
      apb_access(1'b0, carrier_address(3, REG_STATUS), '0);
      begin
        #15ns;
        presetn = 1'b0;
        #(RESET_NS * 1ns);
      end
    join
    @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, carrier_address(0, REG_STATUS), '0, 1'b1);
    apb_access(1'b0, carrier_address(3, REG_CTRL), '0);
    wait_cycle(point + 2 * PERIOD + 200);
    case_end();
  endtask

  // Four carriers at every decimation with a random TREADY, then TREADY high
  task automatic case_four_carriers();
    longint s;
    longint point;
    case_begin("four_carriers");
    start_carrier(0, 2'd0, OFFSET, PERIOD);
    start_carrier(1, 2'd0, OFFSET + 7, PERIOD);
    start_carrier(2, 2'd1, OFFSET + 300, PERIOD);
    start_carrier(3, 2'd2, OFFSET + 301, PERIOD);
    dsp_cycles(20);
    s = plan_strobe(60);
    point = s + OFFSET;
    plan_link_span(s + 3, point + 6 * PERIOD);
    ready_percent = 70;
    wait_cycle(point + 3 * PERIOD);
    ready_percent = 100;
    wait_cycle(point + 6 * PERIOD + 300);
    case_end();
  endtask

  // ---------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------

  initial begin : run
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 32'h2545F491 ^ 32'(seed * 747796405);
    if (rng_state == 0) rng_state = 1;
    $display("ddc_port_cases: seed %0d, clk_dsp period %0.3f ns", seed, period_ns);

    // both resets together
    #(RESET_NS * 1ns);
    dsp_rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    dsp_cycles(20);

    case_short_slots();
    case_first_read_meets_write();
    case_release_phases();
    case_nine_pairs();
    case_ready_low_release();
    case_late_release();
    case_deferred("point_after_four_pairs", 4, '{-3, -2, -1}, 0);
    case_deferred("odd_slot_three_pairs", 3, '{-2}, 0);
    case_deferred("odd_slot_five_pairs", 5, '{-2, -1}, 0);
    case_deferred("odd_slot_nine_pairs", 9, '{-2}, 0);
    case_deferred("odd_slot_two_pairs_after", 21, '{-2}, 16);
    case_disable_clear();
    case_reenable_during_slot();
    case_overflow();
    case_dsp_reset();
    case_apb_reset();
    case_four_carriers();

    $display("ddc_port_cases: %0d cases, %0d beats, %0d errors", cases_done, beats, errors);
    if (beats == 0) fail("the port never sent a beat");
    if (errors == 0) begin
      $display("CASES PASS");
    end else begin
      $display("CASES FAIL");
    end
    $finish;
  end

  initial begin
    #(2ms);
    fail("watchdog: the cases did not finish");
    $display("CASES FAIL");
    $finish;
  end

endmodule
