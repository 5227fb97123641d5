// One carrier: fan-out copy, NCO, mixer, CIC, two halfbands, rounding and the slot buffer.
// A rising ENABLE takes DECIM for the run and starts a 4-cycle clear, in which
// the clock gates of the state registers (NCO, integrators, comb history and
// halfband fill flags) are held open and those registers load zero. Pipeline
// registers are left alone, because nothing reads them before a sample has
// passed. Samples are accepted from the cycle after the clear, and flush holds
// every valid flag low while the carrier is disabled or clearing.
module ddc_carrier (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [23:0] sample_data,
  input  logic        sample_valid,
  input  logic        enable,
  input  logic [1:0]  decim,
  input  logic [31:0] nco_freq,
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

  // HB1 and HB2 coefficients other than the centre, outermost pair first.
  // Every one fits 17 bits signed, which keeps the MAC multipliers at 19 x 17.
  localparam logic [3*17-1:0] HB1_COEFFICIENTS = {
    17'sd39113, -17'sd7618, 17'sd1273
  };
  localparam logic [6*17-1:0] HB2_COEFFICIENTS = {
    17'sd41650, -17'sd12645, 17'sd6370, -17'sd3446, 17'sd1784, -17'sd945
  };

  // Start control
  logic       enable_q;
  logic       start;
  logic       clear;
  logic       clear_next;
  logic [1:0] clear_count;
  logic       flush;
  logic [1:0] decim_run;
  logic       take;

  // Data path
  logic signed [11:0] fanout_i;
  logic signed [11:0] fanout_q;
  logic               fanout_valid;
  logic [9:0]         nco_phase;
  logic [10:0]        sine_magnitude;
  logic [10:0]        cosine_magnitude;
  logic               sine_negative;
  logic               cosine_negative;
  logic signed [15:0] mixer_i;
  logic signed [15:0] mixer_q;
  logic               mixer_valid;
  logic signed [17:0] cic_i;
  logic signed [17:0] cic_q;
  logic               cic_valid;
  logic signed [17:0] hb1_i;
  logic signed [17:0] hb1_q;
  logic               hb1_valid;
  logic signed [35:0] hb2_i;
  logic signed [35:0] hb2_q;
  logic               hb2_valid;
  logic signed [15:0] result_i;
  logic signed [15:0] result_q;
  logic               result_valid;
  logic               result_saturated;

  // Enable edge and clear
  assign start = enable & ~enable_q;
  assign clear_next = ~rst & (start | (clear & (clear_count != 2'd3)));

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      clear <= 1'b0;
      clear_count <= '0;
      flush <= 1'b1;
      decim_run <= '0;
    end else begin
      enable_q <= enable;
      clear <= clear_next;
      flush <= ~enable | clear_next;
      if (start) begin
        clear_count <= '0;
        decim_run <= decim;
      end else if (clear) begin
        clear_count <= clear_count + 2'd1;
      end
    end
  end

  assign take = sample_valid & ~flush;

  // Front end
  ddc_fanout u_fanout (
    .clk          (clk),
    .scan_en      (scan_en),
    .flush        (flush),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .data_i       (fanout_i),
    .data_q       (fanout_q),
    .data_valid   (fanout_valid)
  );

  ddc_nco u_nco (
    .clk       (clk),
    .scan_en   (scan_en),
    .clear     (clear),
    .advance   (take),
    .frequency (nco_freq),
    .phase     (nco_phase)
  );

  ddc_sincos u_sincos (
    .clk              (clk),
    .scan_en          (scan_en),
    .advance          (take),
    .phase            (nco_phase),
    .sine_magnitude   (sine_magnitude),
    .cosine_magnitude (cosine_magnitude),
    .sine_negative    (sine_negative),
    .cosine_negative  (cosine_negative)
  );

  ddc_mixer u_mixer (
    .clk              (clk),
    .scan_en          (scan_en),
    .flush            (flush),
    .in_i             (fanout_i),
    .in_q             (fanout_q),
    .in_valid         (fanout_valid),
    .sine_magnitude   (sine_magnitude),
    .cosine_magnitude (cosine_magnitude),
    .sine_negative    (sine_negative),
    .cosine_negative  (cosine_negative),
    .out_i            (mixer_i),
    .out_q            (mixer_q),
    .out_valid        (mixer_valid)
  );

  // Decimation
  ddc_cic u_cic (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (clear),
    .clear_next (clear_next),
    .flush      (flush),
    .decim      (decim_run),
    .in_i       (mixer_i),
    .in_q       (mixer_q),
    .in_valid   (mixer_valid),
    .out_i      (cic_i),
    .out_q      (cic_q),
    .out_valid  (cic_valid)
  );

  ddc_halfband #(
    .NUM_PAIRS    (3),
    .COEFFICIENTS (HB1_COEFFICIENTS),
    .ROUND_OUTPUT (1'b1)
  ) u_hb1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (clear),
    .clear_next (clear_next),
    .flush      (flush),
    .in_i       (cic_i),
    .in_q       (cic_q),
    .in_valid   (cic_valid),
    .out_i      (hb1_i),
    .out_q      (hb1_q),
    .out_valid  (hb1_valid)
  );

  ddc_halfband #(
    .NUM_PAIRS    (6),
    .COEFFICIENTS (HB2_COEFFICIENTS),
    .ROUND_OUTPUT (1'b0)
  ) u_hb2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (clear),
    .clear_next (clear_next),
    .flush      (flush),
    .in_i       (hb1_i),
    .in_q       (hb1_q),
    .in_valid   (hb1_valid),
    .out_i      (hb2_i),
    .out_q      (hb2_q),
    .out_valid  (hb2_valid)
  );

  ddc_round_sat u_round_sat (
    .clk       (clk),
    .scan_en   (scan_en),
    .flush     (flush),
    .in_i      (hb2_i),
    .in_q      (hb2_q),
    .in_valid  (hb2_valid),
    .out_i     (result_i),
    .out_q     (result_q),
    .out_valid (result_valid),
    .out_saturated (result_saturated)
  );

  // Buffer and release
  ddc_slot_buffer u_slot_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .enable         (enable),
    .clear          (clear),
    .sample_valid   (result_valid),
    .sample_i       (result_i),
    .sample_q       (result_q),
    .sample_saturated (result_saturated),
    .release_offset (release_offset),
    .slot_period    (slot_period),
    .strobe         (strobe),
    .head_pop       (head_pop),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_first     (head_first),
    .head_last      (head_last),
    .evt_overflow   (evt_overflow),
    .evt_late       (evt_late),
    .evt_missed     (evt_missed),
    .evt_saturated  (evt_saturated)
  );

endmodule
