// Frame strobe port register and one copy for each carrier
module ddc_frame #(
  parameter int NUM_CARRIERS = 4
) (
  input  logic                    clk,
  input  logic                    frame_strobe,
  output logic [NUM_CARRIERS-1:0] strobe_copy
);

  logic strobe_port;

  // Carriers ignore the strobe while in reset or disabled, so neither stage needs a reset.
  always_ff @(posedge clk) begin
    strobe_port <= frame_strobe;
  end

  always_ff @(posedge clk) begin
    strobe_copy <= {NUM_CARRIERS{strobe_port}};
  end

endmodule
