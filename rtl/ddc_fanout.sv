// Carrier copy of the link sample, loaded only for an accepted sample
module ddc_fanout (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               flush,
  input  logic [23:0]        sample_data,
  input  logic               sample_valid,
  output logic signed [11:0] data_i,
  output logic signed [11:0] data_q,
  output logic               data_valid
);

  logic take;
  logic copy_clk;

  assign take = sample_valid & ~flush;

  // This gate is the operand isolation of the mixer: a disabled carrier's
  // copy never loads, so its multipliers see no toggling.
  ddc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    data_i <= sample_data[23:12];
    data_q <= sample_data[11:0];
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= sample_valid;
    end
  end

endmodule
