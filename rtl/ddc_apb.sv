// APB3 slave on pclk. ID and BRIDGE_STATUS are answered here with no wait
// state, and every other address is passed to the clk_dsp register file
// through the bridge, which is started only while its request and acknowledge
// agree. The response comes from flops that the pclk reset copy clears, so
// PREADY stays low while that copy is asserted and an access arriving then waits.
module ddc_apb #(
  parameter int NUM_CARRIERS = 4
) (
  input  logic        pclk,
  input  logic        p_rst,
  input  logic        dsp_rst_on_pclk,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        bridge_start,
  input  logic        bridge_idle,
  input  logic [31:0] bridge_read_data,
  input  logic        bridge_error
);

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] BRIDGE_STATUS_ADDRESS = 12'h004;
  // ID: block code, revision (1 in release 1.0, 2 in 1.1 and 1.2, 3 from 1.3) and carriers
  localparam logic [7:0]  REVISION = 8'h03;
  localparam logic [31:0] ID_VALUE = {16'h0DDC, REVISION, 8'(NUM_CARRIERS)};

  logic        busy;
  logic        access_open;
  logic        local_hit;
  logic        local_answer;
  logic        bridge_done;
  logic [31:0] local_read_data;

  // Access not yet taken
  // PENABLE is not needed. An open access is taken in SETUP, or in ACCESS when
  // SETUP came while the reset copy was still asserted.
  assign access_open = apb_psel & ~apb_pready & ~busy & ~p_rst;

  // Local registers
  assign local_hit = (apb_paddr == ID_ADDRESS) | (apb_paddr == BRIDGE_STATUS_ADDRESS);
  assign local_answer = access_open & local_hit;
  assign local_read_data = (apb_paddr == ID_ADDRESS) ? ID_VALUE : {31'b0, dsp_rst_on_pclk};

  // Bridged access
  assign bridge_start = access_open & ~local_hit & bridge_idle;
  assign bridge_done = busy & bridge_idle;

  always_ff @(posedge pclk) begin
    if (p_rst) begin
      busy <= 1'b0;
    end else begin
      busy <= bridge_start | (busy & ~bridge_idle);
    end
  end

  // Response
  always_ff @(posedge pclk) begin
    if (p_rst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= local_answer | bridge_done;
      if (local_answer) begin
        apb_pslverr <= apb_pwrite;
        apb_prdata <= apb_pwrite ? '0 : local_read_data;
      end else if (bridge_done) begin
        apb_pslverr <= bridge_error;
        apb_prdata <= bridge_read_data;
      end
    end
  end

endmodule
