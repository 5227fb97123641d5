// Fourth-order CIC decimator by 2, 4 or 8, for I and Q.
// The four integrators run on every mixer sample, each a single 28-bit adder
// loop behind the full-rate clock gate. Once per decimated sample the comb
// section shifts the last integrator into a four-deep history and forms all
// four combs at once as w - 4 w1 + 6 w2 - 4 w3 + w4, which modulo 2**28 is
// exactly the cascade and needs one carry network instead of four. The gain of
// R**4 is then taken out by a shift that keeps two fraction bits.
module ddc_cic (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               clear_next,
  input  logic               flush,
  input  logic [1:0]         decim,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               in_valid,
  output logic signed [17:0] out_i,
  output logic signed [17:0] out_q,
  output logic               out_valid
);

  typedef logic signed [27:0] word_t;

  logic       integrator_clk;
  logic [2:0] phase;
  logic       group_last;
  logic       comb_load;
  logic       comb_clk;

  word_t integrator1_i;
  word_t integrator1_q;
  word_t integrator2_i;
  word_t integrator2_q;
  word_t integrator3_i;
  word_t integrator3_q;
  word_t integrator4_i;
  word_t integrator4_q;

  // historyK holds w[m-K]
  word_t history1_i;
  word_t history1_q;
  word_t history2_i;
  word_t history2_q;
  word_t history3_i;
  word_t history3_q;
  word_t history4_i;
  word_t history4_q;
  word_t comb_i;
  word_t comb_q;

  // Integrators
  ddc_clock_gate u_integrator_gate (
    .clk       (clk),
    .enable    (in_valid | clear),
    .scan_en   (scan_en),
    .gated_clk (integrator_clk)
  );

  always_ff @(posedge integrator_clk) begin
    if (clear) begin
      integrator1_i <= '0;
      integrator1_q <= '0;
      integrator2_i <= '0;
      integrator2_q <= '0;
      integrator3_i <= '0;
      integrator3_q <= '0;
      integrator4_i <= '0;
      integrator4_q <= '0;
      phase <= '0;
    end else begin
      integrator1_i <= integrator1_i + word_t'(in_i);
      integrator1_q <= integrator1_q + word_t'(in_q);
      integrator2_i <= integrator2_i + integrator1_i;
      integrator2_q <= integrator2_q + integrator1_q;
      integrator3_i <= integrator3_i + integrator2_i;
      integrator3_q <= integrator3_q + integrator2_q;
      integrator4_i <= integrator4_i + integrator3_i;
      integrator4_q <= integrator4_q + integrator3_q;
      phase <= phase + 3'd1;
    end
  end

  // R = 2, 4 or 8 divides 8, so a free-running 3-bit phase serves all three.
  // DECIM 3 is refused at the register and would act as 2 here.
  assign group_last = phase[0] & (phase[1] | ~(decim[1] | decim[0])) & (phase[2] | ~decim[1]);

  // Comb enable, decoded as the group's last sample is integrated and held
  // open through the clear
  always_ff @(posedge clk) begin
    if (flush) begin
      comb_load <= clear_next;
      out_valid <= 1'b0;
    end else begin
      comb_load <= in_valid & group_last;
      out_valid <= comb_load;
    end
  end

  ddc_clock_gate u_comb_gate (
    .clk       (clk),
    .enable    (comb_load),
    .scan_en   (scan_en),
    .gated_clk (comb_clk)
  );

  // Combs. The last integrator is read in the cycle after the group's last
  // sample, before the next sample can move it.
  always_ff @(posedge comb_clk) begin
    if (clear) begin
      history1_i <= '0;
      history1_q <= '0;
      history2_i <= '0;
      history2_q <= '0;
      history3_i <= '0;
      history3_q <= '0;
      history4_i <= '0;
      history4_q <= '0;
    end else begin
      history1_i <= integrator4_i;
      history1_q <= integrator4_q;
      history2_i <= history1_i;
      history2_q <= history1_q;
      history3_i <= history2_i;
      history3_q <= history2_q;
      history4_i <= history3_i;
      history4_q <= history3_q;
    end
  end

  assign comb_i = integrator4_i - 28'sd4 * history1_i + 28'sd6 * history2_i - 28'sd4 * history3_i + history4_i;
  assign comb_q = integrator4_q - 28'sd4 * history1_q + 28'sd6 * history2_q - 28'sd4 * history3_q + history4_q;

  // Gain shift
  always_ff @(posedge comb_clk) begin
    if (decim[1]) begin
      out_i <= 18'(comb_i >>> 10);
      out_q <= 18'(comb_q >>> 10);
    end else if (decim[0]) begin
      out_i <= 18'(comb_i >>> 6);
      out_q <= 18'(comb_q >>> 6);
    end else begin
      out_i <= 18'(comb_i >>> 2);
      out_q <= 18'(comb_q >>> 2);
    end
  end

endmodule
