// Halfband decimator by 2 for I and Q, one output for each odd input index.
// Odd-indexed inputs shift into the odd line, and even-indexed ones wait in a
// pending register until the next odd input moves them into the even line, so
// both lines hold still for the whole output computation. For each output a
// serial MAC adds the symmetric pairs, multiplies by one coefficient a cycle,
// and accumulates onto the centre tap, which is a plain shift. The 19 x 17
// multiplier is too slow for one cycle, so we register its two halves (by
// the low 9 and high 8 coefficient bits) and add them in the accumulator.
module ddc_halfband #(
  parameter int                      NUM_PAIRS    = 3,
  parameter logic [17*NUM_PAIRS-1:0] COEFFICIENTS = '0,
  parameter bit                      ROUND_OUTPUT = 1'b1,
  parameter int                      OUT_WIDTH    = ROUND_OUTPUT ? 18 : 36
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        clear,
  input  logic                        clear_next,
  input  logic                        flush,
  input  logic signed [17:0]          in_i,
  input  logic signed [17:0]          in_q,
  input  logic                        in_valid,
  output logic signed [OUT_WIDTH-1:0] out_i,
  output logic signed [OUT_WIDTH-1:0] out_q,
  output logic                        out_valid
);

  localparam int ODD_TAPS = 2 * NUM_PAIRS;
  localparam int LAST_STEP = NUM_PAIRS + 3;
  localparam int ACC_WIDTH = 36;
  localparam logic signed [ACC_WIDTH-1:0] ROUND_HALF = ROUND_OUTPUT ? 36'sd65536 : 36'sd0;

  typedef logic signed [17:0] sample_t;
  typedef logic signed [18:0] presum_t;
  typedef logic signed [16:0] coefficient_t;
  typedef logic signed [27:0] low_t;
  typedef logic signed [26:0] high_t;
  typedef logic signed [ACC_WIDTH-1:0] acc_t;

  // Input phase
  logic parity;
  logic shift_odd;
  logic shift_even;
  logic odd_clk;
  logic even_clk;

  // After the odd input x[n] shifts in, odd_*[j] holds x[n-2j] and
  // even_*[j] holds x[n-1-2j]. Both are real samples exactly when filled[j]
  // is set, and read as zero otherwise, which stands for x[j] = 0 at j < 0.
  sample_t             odd_i [ODD_TAPS];
  sample_t             odd_q [ODD_TAPS];
  sample_t             pending_i;
  sample_t             pending_q;
  sample_t             even_i [NUM_PAIRS];
  sample_t             even_q [NUM_PAIRS];
  logic [ODD_TAPS-1:0] filled;

  // MAC sequence: step s of an output is high s cycles after its odd input shifts in
  logic [LAST_STEP:1] step;
  logic               presum_load;
  logic               product_load;
  logic               acc_load;
  logic               presum_clk;
  logic               product_clk;
  logic               acc_clk;

  sample_t           pair_near_i;
  sample_t           pair_near_q;
  sample_t           pair_far_i;
  sample_t           pair_far_q;
  coefficient_t      coefficient_next;
  sample_t           centre_i;
  sample_t           centre_q;
  presum_t           presum_i;
  presum_t           presum_q;
  coefficient_t      coefficient;
  logic signed [9:0] coefficient_low;
  logic signed [7:0] coefficient_high;
  low_t              low_i;
  low_t              low_q;
  high_t             high_i;
  high_t             high_q;
  acc_t              product_i;
  acc_t              product_q;
  acc_t              base_i;
  acc_t              base_q;
  acc_t              acc_i;
  acc_t              acc_q;

  // Input phase
  always_ff @(posedge clk) begin
    if (flush) begin
      parity <= 1'b0;
    end else if (in_valid) begin
      parity <= ~parity;
    end
  end

  // The odd gate also opens through the clear, to empty the filled flags
  always_ff @(posedge clk) begin
    if (flush) begin
      shift_odd <= clear_next;
      shift_even <= 1'b0;
    end else begin
      shift_odd <= in_valid & parity;
      shift_even <= in_valid & ~parity;
    end
  end

  // Delay lines. The producer holds its output for at least two cycles, so
  // the lines load in the cycle after in_valid.
  ddc_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (shift_odd),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  ddc_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (shift_even),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_i[0] <= in_i;
    odd_q[0] <= in_q;
    for (int j = 1; j < ODD_TAPS; j++) begin
      odd_i[j] <= odd_i[j-1];
      odd_q[j] <= odd_q[j-1];
    end
    even_i[0] <= pending_i;
    even_q[0] <= pending_q;
    for (int j = 1; j < NUM_PAIRS; j++) begin
      even_i[j] <= even_i[j-1];
      even_q[j] <= even_q[j-1];
    end
  end

  always_ff @(posedge odd_clk) begin
    if (clear) begin
      filled <= '0;
    end else begin
      filled <= {filled[ODD_TAPS-2:0], 1'b1};
    end
  end

  always_ff @(posedge even_clk) begin
    pending_i <= in_i;
    pending_q <= in_q;
  end

  // Sequence steps and the gate enables decoded from them a cycle ahead
  always_ff @(posedge clk) begin
    if (flush) begin
      step <= '0;
      presum_load <= 1'b0;
      product_load <= 1'b0;
      acc_load <= 1'b0;
    end else begin
      step <= {step[LAST_STEP-1:1], shift_odd};
      presum_load <= shift_odd | (|step[NUM_PAIRS-1:1]);
      product_load <= |step[NUM_PAIRS:1];
      acc_load <= |step[NUM_PAIRS+1:2];
    end
  end

  assign out_valid = step[LAST_STEP];

  // Pair and coefficient select, one-hot on the step
  always_comb begin
    pair_near_i = '0;
    pair_near_q = '0;
    pair_far_i = '0;
    pair_far_q = '0;
    coefficient_next = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      pair_near_i |= (step[pair+1] & filled[pair]) ? odd_i[pair] : '0;
      pair_near_q |= (step[pair+1] & filled[pair]) ? odd_q[pair] : '0;
      pair_far_i |= (step[pair+1] & filled[ODD_TAPS-1-pair]) ? odd_i[ODD_TAPS-1-pair] : '0;
      pair_far_q |= (step[pair+1] & filled[ODD_TAPS-1-pair]) ? odd_q[ODD_TAPS-1-pair] : '0;
      coefficient_next |= step[pair+1] ? COEFFICIENTS[17*pair +: 17] : '0;
    end
  end

  // Pre-add
  ddc_clock_gate u_presum_gate (
    .clk       (clk),
    .enable    (presum_load),
    .scan_en   (scan_en),
    .gated_clk (presum_clk)
  );

  always_ff @(posedge presum_clk) begin
    presum_i <= presum_t'(pair_near_i) + presum_t'(pair_far_i);
    presum_q <= presum_t'(pair_near_q) + presum_t'(pair_far_q);
    coefficient <= coefficient_next;
  end

  // Multiply
  ddc_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_load),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  assign coefficient_low = {1'b0, coefficient[8:0]};
  assign coefficient_high = coefficient[16:9];

  always_ff @(posedge product_clk) begin
    low_i <= low_t'(presum_i * coefficient_low);
    low_q <= low_t'(presum_q * coefficient_low);
    high_i <= high_t'(presum_i * coefficient_high);
    high_q <= high_t'(presum_q * coefficient_high);
  end

  assign product_i = (acc_t'(high_i) <<< 9) + acc_t'(low_i);
  assign product_q = (acc_t'(high_q) <<< 9) + acc_t'(low_q);

  // Accumulate onto the centre tap, which weighs 0.5 and is a shift by 16
  assign centre_i = filled[NUM_PAIRS-1] ? even_i[NUM_PAIRS-1] : '0;
  assign centre_q = filled[NUM_PAIRS-1] ? even_q[NUM_PAIRS-1] : '0;
  assign base_i = (acc_t'(centre_i) <<< 16) + ROUND_HALF;
  assign base_q = (acc_t'(centre_q) <<< 16) + ROUND_HALF;

  ddc_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (acc_load),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (step[3]) begin
      acc_i <= base_i + product_i;
      acc_q <= base_q + product_q;
    end else begin
      acc_i <= acc_i + product_i;
      acc_q <= acc_q + product_q;
    end
  end

  // The sum stays in the accumulator for at least two cycles after out_valid,
  // which is as long as the next stage needs it.
  if (ROUND_OUTPUT) begin : g_round
    // The half was added with the centre tap, so the shift rounds half up.
    // No clip to 18 bits is built: the CIC output stays within +-92,668 and
    // the taps' absolute sum is 1.2325, so the result stays within +-114,212.
    assign out_i = OUT_WIDTH'(acc_i >>> 17);
    assign out_q = OUT_WIDTH'(acc_q >>> 17);
  end else begin : g_full
    assign out_i = acc_i;
    assign out_q = acc_q;
  end

endmodule
