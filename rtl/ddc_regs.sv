// Register file in the clk_dsp domain, with LINK_CTRL and the CTRL, DECIM,
// NCO_FREQ, RELEASE_OFFSET, SLOT_PERIOD and STATUS registers of each carrier.
// The bridge presents one access as a single-cycle strobe, and the file answers
// in that cycle with read data and an error bit. A refused access changes
// nothing. STATUS bits are set by events and cleared by writing 1. Bit 3,
// SATURATED, is from release 1.1. The carriers' configuration registers and
// their STATUS registers sit behind two clock gates that open only for a
// write, an event or the reset.
module ddc_regs #(
  parameter int NUM_CARRIERS = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       access,
  input  logic                       write,
  input  logic [11:0]                address,
  input  logic [31:0]                write_data,
  output logic [31:0]                read_data,
  output logic                       error,

  output logic [NUM_CARRIERS-1:0]    cfg_enable,
  output logic [2*NUM_CARRIERS-1:0]  cfg_decim,
  output logic [32*NUM_CARRIERS-1:0] cfg_nco_freq,
  output logic [15*NUM_CARRIERS-1:0] cfg_release_offset,
  output logic [15*NUM_CARRIERS-1:0] cfg_slot_period,
  output logic                       cfg_resync,

  input  logic [NUM_CARRIERS-1:0]    evt_overflow,
  input  logic [NUM_CARRIERS-1:0]    evt_late,
  input  logic [NUM_CARRIERS-1:0]    evt_missed,
  input  logic [NUM_CARRIERS-1:0]    evt_saturated
);

  localparam logic [11:0] LINK_CTRL_ADDRESS = 12'h010;
  localparam logic [3:0]  CARRIER_PAGE = 4'h1;

  localparam logic [2:0] CTRL = 3'd0;
  localparam logic [2:0] DECIM = 3'd1;
  localparam logic [2:0] NCO_FREQ = 3'd2;
  localparam logic [2:0] RELEASE_OFFSET = 3'd3;
  localparam logic [2:0] SLOT_PERIOD = 3'd4;
  localparam logic [2:0] STATUS = 3'd5;

  localparam logic [14:0] RELEASE_OFFSET_RESET = 15'h0010;
  localparam logic [14:0] SLOT_PERIOD_RESET = 15'h1000;
  localparam logic [14:0] RELEASE_OFFSET_MIN = 15'd4;
  localparam logic [14:0] SLOT_PERIOD_MIN = 15'd1024;

  logic [2:0]  carrier;
  logic [2:0]  index;
  logic        link_hit;
  logic        carrier_hit;
  logic        offset_below_period;
  logic        bad_value;
  logic        write_enable;
  logic [31:0] read_value;

  logic                    resync;
  logic [NUM_CARRIERS-1:0] enable;
  logic [1:0]              decim [NUM_CARRIERS];
  logic [31:0]             nco_freq [NUM_CARRIERS];
  logic [14:0]             held_offset [NUM_CARRIERS];
  logic [14:0]             release_offset [NUM_CARRIERS];
  logic [14:0]             slot_period [NUM_CARRIERS];
  logic [3:0]              status [NUM_CARRIERS];
  logic                    config_clk;
  logic [NUM_CARRIERS-1:0] status_change;
  logic                    status_clk;

  // Address decode
  assign carrier = address[7:5];
  assign index = address[4:2];
  assign link_hit = address == LINK_CTRL_ADDRESS;
  assign carrier_hit = (address[11:8] == CARRIER_PAGE) & (32'(carrier) < NUM_CARRIERS) & (index <= STATUS) & (address[1:0] == 2'b00);

  // Write checks
  // Each carrier compares its own held offset and only the result is selected,
  // to keep the 15-bit compare in parallel with the address decode.
  always_comb begin
    offset_below_period = 1'b0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (32'(carrier) == c) begin
        offset_below_period = held_offset[c] < write_data[14:0];
      end
    end
  end

  always_comb begin
    case (index)
      DECIM:          bad_value = write_data[1:0] == 2'd3;
      RELEASE_OFFSET: bad_value = write_data[14:0] < RELEASE_OFFSET_MIN;
      SLOT_PERIOD:    bad_value = (write_data[14:0] < SLOT_PERIOD_MIN) | ~offset_below_period;
      default:        bad_value = 1'b0;
    endcase
  end

  assign error = ~(link_hit | carrier_hit) | (write & carrier_hit & bad_value);
  assign write_enable = access & write & ~error;

  // LINK_CTRL
  always_ff @(posedge clk) begin
    if (rst) begin
      resync <= 1'b0;
    end else if (write_enable & link_hit) begin
      resync <= write_data[0];
    end
  end

  assign cfg_resync = resync;

  // Carrier registers
  // One gate serves every carrier's configuration, since writes are rare
  ddc_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (rst | (write_enable & carrier_hit)),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_carrier
    logic selected;
    logic [3:0] events;
    logic [3:0] clear;

    assign selected = write_enable & carrier_hit & (32'(carrier) == c);

    // A RELEASE_OFFSET write is only held. An accepted SLOT_PERIOD write makes
    // the held offset and the new period the active pair in one cycle, so a
    // strobe never takes an offset of one pair with the period of another.
    always_ff @(posedge config_clk) begin
      if (rst) begin
        enable[c] <= 1'b0;
        decim[c] <= 2'd0;
        nco_freq[c] <= 32'd0;
        held_offset[c] <= RELEASE_OFFSET_RESET;
        release_offset[c] <= RELEASE_OFFSET_RESET;
        slot_period[c] <= SLOT_PERIOD_RESET;
      end else if (selected) begin
        case (index)
          CTRL:           enable[c] <= write_data[0];
          DECIM:          decim[c] <= write_data[1:0];
          NCO_FREQ:       nco_freq[c] <= write_data;
          RELEASE_OFFSET: held_offset[c] <= write_data[14:0];
          SLOT_PERIOD: begin
            release_offset[c] <= held_offset[c];
            slot_period[c] <= write_data[14:0];
          end
          default:        ;
        endcase
      end
    end

    // STATUS, an event wins over a clear in the same cycle. A clip on the second sample of a
    // pair that overflows drops with the pair, so OVERFLOW masks SATURATED of the same cycle.
    assign events = {evt_saturated[c] & ~evt_overflow[c], evt_missed[c], evt_late[c], evt_overflow[c]};
    assign clear = (selected & (index == STATUS)) ? write_data[3:0] : 4'b0000;
    assign status_change[c] = (|events) | (|clear);

    always_ff @(posedge status_clk) begin
      if (rst) begin
        status[c] <= 4'b0000;
      end else begin
        status[c] <= (status[c] & ~clear) | events;
      end
    end

    assign cfg_enable[c] = enable[c];
    assign cfg_decim[2*c +: 2] = decim[c];
    assign cfg_nco_freq[32*c +: 32] = nco_freq[c];
    assign cfg_release_offset[15*c +: 15] = release_offset[c];
    assign cfg_slot_period[15*c +: 15] = slot_period[c];
  end

  // STATUS changes only on an event or a write of 1
  ddc_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (rst | (|status_change)),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  // Read data, 0 for a write or an error
  always_comb begin
    read_value = '0;
    if (link_hit) begin
      read_value = {31'b0, resync};
    end
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (carrier_hit & (32'(carrier) == c)) begin
        case (index)
          CTRL:           read_value = {31'b0, enable[c]};
          DECIM:          read_value = {30'b0, decim[c]};
          NCO_FREQ:       read_value = nco_freq[c];
          RELEASE_OFFSET: read_value = {17'b0, held_offset[c]};
          SLOT_PERIOD:    read_value = {17'b0, slot_period[c]};
          STATUS:         read_value = {28'b0, status[c]};
          default:        read_value = '0;
        endcase
      end
    end
  end

  assign read_data = (write | error) ? '0 : read_value;

endmodule
