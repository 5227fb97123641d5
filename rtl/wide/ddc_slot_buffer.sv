// Slot buffer of one carrier, with both banks in one 256x128 SRAM: words 0 to 127
// are bank 0 and words 128 to 255 bank 1, and each word holds two pairs, the
// earlier in bits 63:0. Pairing, counters, read schedule, FIFO and the release
// decision are those of the two-SRAM buffer, counted in pairs, so the ports see
// the same cycles. A read of a word's first pair reads the SRAM and keeps the
// second pair in a register, from which the next read takes it. A pair's write
// waits while the port reads (two cycles at most), and a read of the word that
// the waiting write holds takes the write data.
module ddc_slot_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        clear,
  input  logic        sample_valid,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic        sample_saturated,
  input  logic [14:0] release_offset,
  input  logic [14:0] slot_period,
  input  logic        strobe,
  input  logic        head_pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_first,
  output logic        head_last,
  output logic        evt_overflow,
  output logic        evt_late,
  output logic        evt_missed,
  output logic        evt_saturated
);

  // The strobe arrives here two cycles after the pin, through the port and
  // copy registers. The counter load and the early decision take two more, so
  // the counter starts at the offset less four and the release falls exactly
  // on strobe plus offset.
  localparam logic [14:0] COUNTED_CYCLES = 15'd4;

  // Release sequence
  logic [14:0] countdown;
  logic        count_zero;
  logic [14:0] period;
  logic        sequence_active;
  logic        first_pending;
  logic        release_deferred;
  logic        strobe_taken;
  logic        point_next;
  logic        release_wanted;
  logic        read_drained;
  logic        release_next;
  logic        period_clk;

  // Write side
  logic        sample_taken;
  logic        bank_full;
  logic        word_complete;
  logic        pair_clk;
  logic [63:0] pair_word;
  logic        pair_full;
  logic [8:0]  write_count;
  logic [7:0]  write_addr;
  logic        write_bank;
  logic        write_bank_next;
  logic        write_clk;

  // Read side
  logic [8:0]  read_remaining;
  logic [7:0]  read_addr;
  logic        read_request;
  logic        more_words;
  logic        fifo_room;
  logic        read_request_next;
  logic        read_clk;

  // SRAM port
  logic         read_odd_next;
  logic         ram_read_next;
  logic         write_due_next;
  logic         ram_write_next;
  logic         ram_read;
  logic         ram_write;
  logic         ram_access;
  logic         write_due;
  logic         write_waiting;
  logic         write_bank_held;
  logic [7:0]   write_word_addr;
  logic [7:0]   read_word_addr;
  logic [7:0]   ram_addr;
  logic [127:0] write_word;
  logic [127:0] ram_rdata;
  logic [63:0]  first_pair;
  logic         first_pair_clk;
  logic         read_hits_write;

  // Output FIFO
  logic [3:0]  entry_load;
  logic        inflight;
  logic        inflight_second;
  logic        inflight_bypass;
  logic        inflight_first;
  logic        second_load;
  logic        second_clk;
  logic        read_second;
  logic        read_bypass;
  logic [63:0] second_pair;
  logic        inflight_last;
  logic [1:0]  fill_ptr;
  logic [1:0]  head_ptr;
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_count_next;
  logic [63:0] read_data;
  logic [63:0] entry_data  [4];
  logic        entry_first [4];
  logic        entry_last  [4];

  // Release decision
  assign strobe_taken = strobe & enable;
  assign point_next = enable & sequence_active & count_zero & ~strobe_taken;
  assign release_wanted = point_next | (enable & release_deferred);
  assign read_drained = (read_remaining == '0) | ((read_remaining == 9'd1) & read_request);
  assign release_next = release_wanted & read_drained;

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      sequence_active <= 1'b0;
      first_pending <= 1'b0;
    end else if (strobe_taken) begin
      sequence_active <= 1'b1;
      first_pending <= 1'b1;
    end else if (point_next) begin
      first_pending <= 1'b0;
    end
  end

  // The zero flag is registered alongside the counter to keep the compare off
  // the release decision path. A reload with the period is never zero.
  always_ff @(posedge clk) begin
    if (strobe_taken) begin
      countdown <= release_offset - COUNTED_CYCLES;
      count_zero <= release_offset == COUNTED_CYCLES;
    end else if (point_next) begin
      countdown <= period - 15'd1;
      count_zero <= 1'b0;
    end else if (sequence_active) begin
      countdown <= countdown - 15'd1;
      count_zero <= countdown == 15'd1;
    end
  end

  ddc_clock_gate u_period_gate (
    .clk       (clk),
    .enable    (rst | strobe_taken),
    .scan_en   (scan_en),
    .gated_clk (period_clk)
  );

  always_ff @(posedge period_clk) begin
    if (strobe_taken) begin
      period <= slot_period;
    end
  end

  // A release point that finds unread words waits until the last read has been
  // issued. Further points merge with it.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_deferred <= 1'b0;
    end else begin
      release_deferred <= release_wanted & ~read_drained;
    end
  end

  // Pairing
  // A full bank still takes a first sample into the pairing register, because
  // a release may come before its pair and carry it to the new bank. A word
  // completed in the decision cycle goes to the new bank, so only a 257th word
  // in the old one is dropped, and a slot period of 512 samples never
  // overflows whatever the pairing phase.
  // After an enable, samples are dropped until the first strobe has started a
  // sequence, so a carrier left waiting neither overflows nor sends old samples.
  assign sample_taken = sample_valid & enable & ~clear & sequence_active;
  assign bank_full = write_count[8] & ~release_next;
  assign word_complete = sample_taken & pair_full & ~bank_full;

  ddc_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (sample_valid),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (pair_full) begin
      pair_word[63:32] <= {sample_q, sample_i};
    end else begin
      pair_word[31:0] <= {sample_q, sample_i};
    end
  end

  // Write side gate, open for a sample, a release, the clear, a disable or the reset
  ddc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (rst | ~enable | clear | release_next | sample_taken),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst || !enable || clear) begin
      pair_full <= 1'b0;
    end else if (sample_taken) begin
      pair_full <= ~pair_full;
    end
  end

  // Write bank
  // A word is written in the cycle after its second sample, so a word completed
  // in the cycle before a release already goes to the new bank.
  assign write_bank_next = write_bank ^ release_next;

  always_ff @(posedge write_clk) begin
    if (rst || !enable || clear) begin
      write_count <= '0;
    end else if (release_next) begin
      write_count <= {8'd0, word_complete};
    end else if (word_complete) begin
      write_count <= write_count + 9'd1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (word_complete) begin
      write_addr <= release_next ? 8'd0 : write_count[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= 1'b0;
    end else begin
      write_bank <= write_bank_next;
    end
  end

  // Read requests
  // The FIFO space check leaves out this cycle's pop, which keeps the arbiter
  // off the request path. Four entries still allow a read every cycle.
  assign more_words = release_next ? (write_count != '0) : (read_remaining > {8'd0, read_request});
  assign fifo_room = ({1'b0, fifo_count} + {3'd0, inflight} + {3'd0, read_request}) < 4'd4;
  assign read_request_next = more_words & fifo_room;

  // Read side gate, open for a release, a read in its two cycles, or the reset
  ddc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (rst | release_next | read_request | inflight),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_remaining <= '0;
    end else if (release_next) begin
      read_remaining <= write_count;
    end else if (read_request) begin
      read_remaining <= read_remaining - 9'd1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (release_next) begin
      read_addr <= 8'd0;
    end else if (read_request) begin
      read_addr <= read_addr + 8'd1;
    end
  end

  // SRAM controls, registered one cycle ahead so that the clock gate is enabled
  // straight from a flop. Only a read of a word's first pair uses the port; the
  // next read in the same cycle is at pair 0 after a release, else one past
  // read_addr if a read is issued now.
  assign read_odd_next = ~release_next & (read_addr[0] ^ read_request);
  assign ram_read_next = read_request_next & ~read_odd_next;

  // A completed pair is due from the cycle after its second sample, as in the
  // two-SRAM buffer, and waits while the port reads.
  assign write_due_next = word_complete | (write_due & ~ram_write);
  assign ram_write_next = write_due_next & ~ram_read_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_request <= 1'b0;
      ram_read <= 1'b0;
      ram_write <= 1'b0;
      ram_access <= 1'b0;
      write_due <= 1'b0;
    end else begin
      read_request <= read_request_next;
      ram_read <= ram_read_next;
      ram_write <= ram_write_next;
      ram_access <= ram_read_next | ram_write_next;
      write_due <= write_due_next;
    end
  end

  assign write_waiting = write_due & ~ram_write;

  always_ff @(posedge write_clk) begin
    if (word_complete) begin
      write_bank_held <= write_bank_next;
    end
  end

  // A word's first pair is written with itself in both halves and kept, so that
  // the second pair's write carries it in bits 63:0. The macro has no write mask.
  ddc_clock_gate u_first_pair_gate (
    .clk       (clk),
    .enable    (ram_write & ~write_addr[0]),
    .scan_en   (scan_en),
    .gated_clk (first_pair_clk)
  );

  always_ff @(posedge first_pair_clk) begin
    first_pair <= pair_word;
  end

  assign write_word = {pair_word, write_addr[0] ? first_pair : pair_word};
  assign write_word_addr = {write_bank_held, write_addr[7:1]};
  assign read_word_addr = {~write_bank, read_addr[7:1]};
  assign ram_addr = ram_write ? write_word_addr : read_word_addr;
  assign read_hits_write = ram_read & write_due & (read_word_addr == write_word_addr);

  ddc_sram u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_access),
    .we      (ram_write),
    .addr    (ram_addr),
    .wdata   (write_word),
    .rdata   (ram_rdata)
  );

  // Read in flight
  always_ff @(posedge read_clk) begin
    if (rst) begin
      entry_load <= '0;
      fill_ptr <= '0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        entry_load[entry] <= read_request & (fill_ptr == entry[1:0]);
      end
      fill_ptr <= fill_ptr + {1'b0, read_request};
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_request) begin
      inflight_second <= read_addr[0];
      inflight_bypass <= read_hits_write;
      inflight_first <= read_addr == 8'd0;
      inflight_last <= read_remaining == 9'd1;
    end
  end

  assign inflight = |entry_load;

  // Second pair of the word read last, kept for the next read
  always_ff @(posedge clk) begin
    if (rst) begin
      second_load <= 1'b0;
    end else begin
      second_load <= ram_read;
    end
  end

  ddc_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_pair <= inflight_bypass ? write_word[127:64] : ram_rdata[127:64];
  end

  // FIFO entries, loaded from the SRAM, the waiting write or the second pair
  assign read_second = inflight & inflight_second;
  assign read_bypass = inflight & inflight_bypass;

  always_comb begin
    if (inflight_second) begin
      read_data = second_pair;
    end else if (inflight_bypass) begin
      read_data = write_word[63:0];
    end else begin
      read_data = ram_rdata[63:0];
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic        first;
    logic        last;

    ddc_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= read_data;
      first <= inflight_first;
      last <= inflight_last;
    end

    assign entry_data[entry] = data;
    assign entry_first[entry] = first;
    assign entry_last[entry] = last;
  end

  // FIFO head
  assign fifo_count_next = fifo_count + {2'd0, inflight} - {2'd0, head_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      head_ptr <= '0;
      head_valid <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      head_ptr <= head_ptr + {1'b0, head_pop};
      head_valid <= fifo_count_next != '0;
    end
  end

  assign head_data = entry_data[head_ptr];
  assign head_first = entry_first[head_ptr];
  assign head_last = entry_last[head_ptr];

  // Status events
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_overflow <= 1'b0;
      evt_late <= 1'b0;
      evt_missed <= 1'b0;
      evt_saturated <= 1'b0;
    end else begin
      evt_overflow <= sample_taken & pair_full & bank_full;
      evt_late <= point_next & ~read_drained;
      evt_missed <= strobe_taken & first_pending;
      // A clipped sample counts only if it is taken, not if it is discarded
      evt_saturated <= sample_taken & sample_saturated;
    end
  end

endmodule
