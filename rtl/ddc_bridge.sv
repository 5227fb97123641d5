// Register bridge between pclk and clk_dsp, using a toggle handshake. The pclk
// side holds address, write data and direction and toggles the request. The
// clk_dsp side performs the access in the one cycle in which the synchronized
// request differs from the acknowledge, and holds the read data and error bit
// for pclk to take. While clk_dsp is in reset the answer is an error with no
// effect, and the request and held words are cleared only when both resets are
// seen together, so a reset of one side never looks like a toggle to the other.
module ddc_bridge (
  // pclk side
  input  logic        pclk,
  input  logic        p_rst,
  input  logic        dsp_rst_on_pclk,
  input  logic        start,
  input  logic [11:0] address,
  input  logic [31:0] write_data,
  input  logic        write,
  output logic        idle,
  output logic [31:0] read_data,
  output logic        error,

  // clk_dsp side
  input  logic        clk_dsp,
  input  logic        dsp_rst,
  input  logic        p_rst_on_dsp,
  input  logic        scan_en,
  output logic        access,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  output logic        access_write,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  logic        request;
  logic        request_synced;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic [11:0] held_address;
  logic [31:0] held_write_data;
  logic        held_write;
  logic [31:0] held_read_data;
  logic        held_error;
  logic        answer_clk;

  // Request and held words
  // Cleared words read address 0, which the register file refuses with no
  // effect. A clear that reaches clk_dsp after its reset has ended is then harmless.
  always_ff @(posedge pclk) begin
    if (p_rst & dsp_rst_on_pclk) begin
      request <= 1'b0;
      held_address <= '0;
      held_write_data <= '0;
      held_write <= 1'b0;
    end else if (start) begin
      request <= ~request;
      held_address <= address;
      held_write_data <= write_data;
      held_write <= write;
    end
  end

  ddc_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign idle = request == acknowledge_synced;
  assign read_data = held_read_data;
  assign error = held_error;

  // Access on clk_dsp
  ddc_sync u_request_sync (
    .clk (clk_dsp),
    .d   (request),
    .q   (request_synced)
  );

  assign access = request_synced ^ acknowledge;
  assign access_address = held_address;
  assign access_write_data = held_write_data;
  assign access_write = held_write;

  // The acknowledge copies the synchronized request in every cycle and has no
  // reset. Clearing it alone would turn an answered request into a new one.
  always_ff @(posedge clk_dsp) begin
    acknowledge <= request_synced;
  end

  // Held answer, clocked only for an access or the reset
  ddc_clock_gate u_answer_gate (
    .clk       (clk_dsp),
    .enable    (access | dsp_rst),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (access) begin
      held_read_data <= dsp_rst ? '0 : access_read_data;
      held_error <= dsp_rst | access_error;
    end else if (dsp_rst & p_rst_on_dsp) begin
      held_read_data <= '0;
      held_error <= 1'b0;
    end
  end

endmodule
