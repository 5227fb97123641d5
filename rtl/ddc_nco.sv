// NCO phase accumulator, one step per accepted sample
module ddc_nco (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        advance,
  input  logic [31:0] frequency,
  output logic [9:0]  phase
);

  logic [31:0] accumulator;
  logic        accumulator_clk;

  ddc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (advance | clear),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  // Single adder loop behind the gate
  always_ff @(posedge accumulator_clk) begin
    if (clear) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator + frequency;
    end
  end

  // The table reads the phase before this sample's step, as phi[0] = 0 requires
  assign phase = accumulator[31:22];

endmodule
