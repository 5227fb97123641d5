// Link port registers and the resync output register
module ddc_link_in (
  input  logic        clk,
  input  logic        rst,
  input  logic [23:0] link_data,
  input  logic        link_valid,
  input  logic        resync_request,
  output logic [23:0] sample_data,
  output logic        sample_valid,
  output logic        link_resync
);

  // Port registers take the pins directly, so they have no reset.
  always_ff @(posedge clk) begin
    sample_data <= link_data;
    sample_valid <= link_valid;
  end

  always_ff @(posedge clk) begin
    link_resync <= rst | resync_request;
  end

endmodule
