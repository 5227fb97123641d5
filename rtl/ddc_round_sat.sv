// Output rounding of the HB2 sum: half to even at 2**-19, then saturate to 16 bits.
// out_saturated is high with a sample whose I or Q was clipped (release 1.1).
module ddc_round_sat (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               flush,
  input  logic signed [35:0] in_i,
  input  logic signed [35:0] in_q,
  input  logic               in_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_valid,
  output logic               out_saturated
);

  logic               load;
  logic               output_clk;
  logic signed [15:0] result_i;
  logic signed [15:0] result_q;
  logic               clipped;

  function automatic logic signed [15:0] round_saturate(input logic signed [35:0] value);
    logic               round_up;
    logic signed [17:0] rounded;
    round_up = value[18] & ((|value[17:0]) | value[19]);
    rounded = {value[35], value[35:19]} + 18'(round_up);
    if (rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111) begin
      round_saturate = rounded[15:0];
    end else begin
      round_saturate = {rounded[17], {15{~rounded[17]}}};
    end
  endfunction

  // The rounded value lies outside 16 bits, so round_saturate clips it
  function automatic logic saturates(input logic signed [35:0] value);
    logic               round_up;
    logic signed [17:0] rounded;
    round_up = value[18] & ((|value[17:0]) | value[19]);
    rounded = {value[35], value[35:19]} + 18'(round_up);
    saturates = !(rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111);
  endfunction

  assign result_i = round_saturate(in_i);
  assign result_q = round_saturate(in_q);
  assign clipped = saturates(in_i) | saturates(in_q);

  // The HB2 sum holds for two cycles after in_valid, so the register loads in the second
  always_ff @(posedge clk) begin
    if (flush) begin
      load <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      load <= in_valid;
      out_valid <= load;
    end
  end

  ddc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_i <= result_i;
    out_q <= result_q;
    out_saturated <= clipped;
  end

endmodule
