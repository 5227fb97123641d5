// Complex mixer by exp(-j phi), rounded half up to 16 bits.
// Stage 1 registers the four products of the samples with the table
// magnitudes, and stage 2 applies the quadrant signs and forms the two sums
// with the rounding constant. Keeping the signs out of stage 1 shortens the
// table and multiplier paths, which are the long ones. A product is at most
// 2048 x 2047 in magnitude, so 23 bits hold it.
module ddc_mixer (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               flush,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic               in_valid,
  input  logic [10:0]        sine_magnitude,
  input  logic [10:0]        cosine_magnitude,
  input  logic               sine_negative,
  input  logic               cosine_negative,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_valid
);

  localparam logic signed [23:0] ROUND_HALF = 24'sd128;

  typedef logic signed [22:0] product_t;
  typedef logic signed [23:0] sum_t;

  logic signed [11:0] sine_factor;
  logic signed [11:0] cosine_factor;
  product_t           i_cos;
  product_t           q_sin;
  product_t           q_cos;
  product_t           i_sin;
  logic               sine_flip;
  logic               cosine_flip;
  logic               product_valid;
  sum_t               i_cos_term;
  sum_t               q_sin_term;
  sum_t               q_cos_term;
  sum_t               i_sin_term;
  sum_t               sum_i;
  sum_t               sum_q;
  logic               product_clk;
  logic               sum_clk;

  // Products
  assign sine_factor = {1'b0, sine_magnitude};
  assign cosine_factor = {1'b0, cosine_magnitude};

  ddc_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    i_cos <= product_t'(in_i * cosine_factor);
    q_sin <= product_t'(in_q * sine_factor);
    q_cos <= product_t'(in_q * cosine_factor);
    i_sin <= product_t'(in_i * sine_factor);
    sine_flip <= sine_negative;
    cosine_flip <= cosine_negative;
  end

  // Signs, sums and rounding
  assign i_cos_term = cosine_flip ? -sum_t'(i_cos) : sum_t'(i_cos);
  assign q_cos_term = cosine_flip ? -sum_t'(q_cos) : sum_t'(q_cos);
  assign q_sin_term = sine_flip ? -sum_t'(q_sin) : sum_t'(q_sin);
  assign i_sin_term = sine_flip ? -sum_t'(i_sin) : sum_t'(i_sin);

  assign sum_i = i_cos_term + q_sin_term + ROUND_HALF;
  assign sum_q = q_cos_term - i_sin_term + ROUND_HALF;

  ddc_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    out_i <= 16'(sum_i >>> 8);
    out_q <= 16'(sum_q >>> 8);
  end

  // Valid flags
  always_ff @(posedge clk) begin
    if (flush) begin
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid <= product_valid;
    end
  end

endmodule
