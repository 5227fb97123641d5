// Output arbiter and AXI4-Stream port. A carrier is granted a whole slot at a
// time, round robin from the carrier after the last one served, and keeps the
// grant until its TLAST word has moved on. The port registers are the main
// stage of a skid buffer, so TREADY reaches only the buffer control and the
// arbiter sees a registered ready. The arbiter and skid stage are clocked only
// for a push, and the port registers only while a word is pushed, held or shown.
module ddc_axis_out #(
  parameter int NUM_CARRIERS = 4,
  localparam int DEST_WIDTH = (NUM_CARRIERS > 1) ? $clog2(NUM_CARRIERS) : 1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [NUM_CARRIERS-1:0]    head_valid,
  input  logic [64*NUM_CARRIERS-1:0] head_data,
  input  logic [NUM_CARRIERS-1:0]    head_first,
  input  logic [NUM_CARRIERS-1:0]    head_last,
  output logic [NUM_CARRIERS-1:0]    head_pop,
  output logic [63:0]                m_axis_tdata,
  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,
  output logic [DEST_WIDTH-1:0]      m_axis_tdest,
  output logic                       m_axis_tuser,
  output logic                       m_axis_tlast
);

  // Arbiter
  logic                    granted;
  logic [NUM_CARRIERS-1:0] owner;
  logic [NUM_CARRIERS-1:0] after_owner;
  logic [NUM_CARRIERS-1:0] next_select;
  logic [NUM_CARRIERS-1:0] select;
  logic                    push;

  // Word taken from the selected head
  logic [63:0]             push_data;
  logic [DEST_WIDTH-1:0]   push_dest;
  logic                    push_first;
  logic                    push_last;

  // Skid stage
  logic                    main_free;
  logic                    skid_valid;
  logic [63:0]             skid_data;
  logic [DEST_WIDTH-1:0]   skid_dest;
  logic                    skid_first;
  logic                    skid_last;

  // Clock gates
  logic                    push_clk;
  logic                    port_clk;

  // Round-robin pick
  // The owner is kept one-hot, so the pick is the lowest requester above it,
  // or failing that the lowest requester of all.
  always_comb begin
    logic owner_below;

    owner_below = 1'b0;
    for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
      after_owner[carrier] = owner_below;
      owner_below = owner_below | owner[carrier];
    end
  end

  always_comb begin
    next_select = '0;
    for (int carrier = NUM_CARRIERS - 1; carrier >= 0; carrier--) begin
      if (head_valid[carrier]) begin
        next_select = '0;
        next_select[carrier] = 1'b1;
      end
    end
    for (int carrier = NUM_CARRIERS - 1; carrier >= 0; carrier--) begin
      if (head_valid[carrier] && after_owner[carrier]) begin
        next_select = '0;
        next_select[carrier] = 1'b1;
      end
    end
  end

  assign select = granted ? owner : next_select;
  assign push = ~skid_valid & |(select & head_valid);
  assign head_pop = push ? select : '0;

  // Head multiplexer
  always_comb begin
    push_data = '0;
    push_dest = '0;
    push_first = 1'b0;
    push_last = 1'b0;
    for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
      if (select[carrier]) begin
        push_data = push_data | head_data[64*carrier +: 64];
        push_dest = push_dest | DEST_WIDTH'(carrier);
        push_first = push_first | head_first[carrier];
        push_last = push_last | head_last[carrier];
      end
    end
  end

  ddc_clock_gate u_push_gate (
    .clk       (clk),
    .enable    (rst | push),
    .scan_en   (scan_en),
    .gated_clk (push_clk)
  );

  // Every port register and the skid flag hold still while nothing is pushed,
  // held in the skid stage or shown at the port.
  ddc_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (rst | push | skid_valid | m_axis_tvalid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge push_clk) begin
    // The last carrier counts as the last one served, so carrier 0 goes first.
    if (rst) begin
      granted <= 1'b0;
      owner <= {1'b1, {(NUM_CARRIERS-1){1'b0}}};
    end else if (push) begin
      granted <= ~push_last;
      owner <= select;
    end
  end

  // Skid buffer
  // The skid stage loads every pushed word whether or not it is needed, so
  // only its valid flag and the port register enable depend on TREADY.
  assign main_free = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge port_clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~main_free;
    end else begin
      skid_valid <= push & ~main_free;
    end
  end

  always_ff @(posedge push_clk) begin
    if (push) begin
      skid_data <= push_data;
      skid_dest <= push_dest;
      skid_first <= push_first;
      skid_last <= push_last;
    end
  end

  // Port registers
  always_ff @(posedge port_clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (main_free) begin
      m_axis_tvalid <= skid_valid | push;
    end
  end

  always_ff @(posedge port_clk) begin
    if (main_free && (skid_valid || push)) begin
      m_axis_tdata <= skid_valid ? skid_data : push_data;
    end
  end

  always_ff @(posedge port_clk) begin
    if (rst) begin
      m_axis_tdest <= '0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (main_free && (skid_valid || push)) begin
      m_axis_tdest <= skid_valid ? skid_dest : push_dest;
      m_axis_tuser <= skid_valid ? skid_first : push_first;
      m_axis_tlast <= skid_valid ? skid_last : push_last;
    end
  end

endmodule
