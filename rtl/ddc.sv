// Riverview DDC top level. The link samples fan out to the carriers, whose
// released slots share one AXI4-Stream port, and the APB register side on pclk
// reaches the clk_dsp registers through the bridge. Each reset pin passes a
// synchronizer and then registered copies, one for each unit.
module ddc #(
  parameter int NUM_CARRIERS = 4
) (
  input  logic                            clk_dsp,
  input  logic                            dsp_rst_n,
  input  logic [23:0]                     link_data,
  input  logic                            link_valid,
  output logic                            link_resync,
  input  logic                            frame_strobe,
  output logic [63:0]                     m_axis_tdata,
  output logic                            m_axis_tvalid,
  input  logic                            m_axis_tready,
  output logic [$clog2(NUM_CARRIERS)-1:0] m_axis_tdest,
  output logic                            m_axis_tuser,
  output logic                            m_axis_tlast,
  input  logic                            pclk,
  input  logic                            presetn,
  input  logic [11:0]                     apb_paddr,
  input  logic                            apb_psel,
  input  logic                            apb_penable,
  input  logic                            apb_pwrite,
  input  logic [31:0]                     apb_pwdata,
  output logic [31:0]                     apb_prdata,
  output logic                            apb_pready,
  output logic                            apb_pslverr,
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [7:0]                      scan_in,
  output logic [7:0]                      scan_out
);

  // Resets
  logic                    dsp_reset_synced;
  logic                    dsp_reset_root;
  logic                    link_rst;
  logic                    axis_rst;
  logic [NUM_CARRIERS-1:0] carrier_rst;
  logic                    dsp_rst;
  logic                    pclk_reset_synced;
  logic                    p_rst;

  // Link and frame
  logic [23:0]             sample_data;
  logic                    sample_valid;
  logic [NUM_CARRIERS-1:0] strobe_copy;

  // Register outputs
  logic [NUM_CARRIERS-1:0]    cfg_enable;
  logic [2*NUM_CARRIERS-1:0]  cfg_decim;
  logic [32*NUM_CARRIERS-1:0] cfg_nco_freq;
  logic [15*NUM_CARRIERS-1:0] cfg_release_offset;
  logic [15*NUM_CARRIERS-1:0] cfg_slot_period;
  logic                       cfg_resync;
  logic [NUM_CARRIERS-1:0]    evt_overflow;
  logic [NUM_CARRIERS-1:0]    evt_late;
  logic [NUM_CARRIERS-1:0]    evt_missed;
  logic [NUM_CARRIERS-1:0]    evt_saturated;

  // Slot heads
  logic [NUM_CARRIERS-1:0]    head_valid;
  logic [64*NUM_CARRIERS-1:0] head_data;
  logic [NUM_CARRIERS-1:0]    head_first;
  logic [NUM_CARRIERS-1:0]    head_last;
  logic [NUM_CARRIERS-1:0]    head_pop;

  // clk_dsp reset: synchronizer, a root copy, then one copy per unit
  ddc_reset_sync #(
    .STAGES (3)
  ) u_dsp_reset_sync (
    .clk         (clk_dsp),
    .rst_n_async (dsp_rst_n),
    .rst         (dsp_reset_synced)
  );

  always_ff @(posedge clk_dsp) begin
    dsp_reset_root <= dsp_reset_synced;
  end

  always_ff @(posedge clk_dsp) begin
    link_rst <= dsp_reset_root;
    axis_rst <= dsp_reset_root;
    carrier_rst <= {NUM_CARRIERS{dsp_reset_root}};
    dsp_rst <= dsp_reset_root;
  end

  // pclk reset: synchronizer and one copy
  ddc_reset_sync #(
    .STAGES (2)
  ) u_pclk_reset_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst         (pclk_reset_synced)
  );

  always_ff @(posedge pclk) begin
    p_rst <= pclk_reset_synced;
  end

  // Link and frame strobe
  ddc_link_in u_link_in (
    .clk            (clk_dsp),
    .rst            (link_rst),
    .link_data      (link_data),
    .link_valid     (link_valid),
    .resync_request (cfg_resync),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .link_resync    (link_resync)
  );

  ddc_frame #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_frame (
    .clk          (clk_dsp),
    .frame_strobe (frame_strobe),
    .strobe_copy  (strobe_copy)
  );

  // Carriers
  for (genvar k = 0; k < NUM_CARRIERS; k++) begin : g_carrier
    ddc_carrier u_carrier (
      .clk            (clk_dsp),
      .rst            (carrier_rst[k]),
      .scan_en        (scan_en),
      .sample_data    (sample_data),
      .sample_valid   (sample_valid),
      .enable         (cfg_enable[k]),
      .decim          (cfg_decim[2*k +: 2]),
      .nco_freq       (cfg_nco_freq[32*k +: 32]),
      .release_offset (cfg_release_offset[15*k +: 15]),
      .slot_period    (cfg_slot_period[15*k +: 15]),
      .strobe         (strobe_copy[k]),
      .head_pop       (head_pop[k]),
      .head_valid     (head_valid[k]),
      .head_data      (head_data[64*k +: 64]),
      .head_first     (head_first[k]),
      .head_last      (head_last[k]),
      .evt_overflow   (evt_overflow[k]),
      .evt_late       (evt_late[k]),
      .evt_missed     (evt_missed[k]),
      .evt_saturated  (evt_saturated[k])
    );
  end

  // Output port
  ddc_axis_out #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_axis_out (
    .clk           (clk_dsp),
    .rst           (axis_rst),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_first    (head_first),
    .head_last     (head_last),
    .head_pop      (head_pop),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  // Register side
  logic        dsp_rst_on_pclk;
  logic        p_rst_on_dsp;
  logic        bridge_start;
  logic        bridge_idle;
  logic [31:0] bridge_read_data;
  logic        bridge_error;
  logic        reg_access;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_error;

  // Each reset pin also reaches the other domain
  ddc_reset_sync #(
    .STAGES (2)
  ) u_dsp_reset_on_pclk (
    .clk         (pclk),
    .rst_n_async (dsp_rst_n),
    .rst         (dsp_rst_on_pclk)
  );

  ddc_reset_sync #(
    .STAGES (2)
  ) u_pclk_reset_on_dsp (
    .clk         (clk_dsp),
    .rst_n_async (presetn),
    .rst         (p_rst_on_dsp)
  );

  ddc_apb #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_apb (
    .pclk             (pclk),
    .p_rst            (p_rst),
    .dsp_rst_on_pclk  (dsp_rst_on_pclk),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_pwrite       (apb_pwrite),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .bridge_start     (bridge_start),
    .bridge_idle      (bridge_idle),
    .bridge_read_data (bridge_read_data),
    .bridge_error     (bridge_error)
  );

  ddc_bridge u_bridge (
    .pclk              (pclk),
    .p_rst             (p_rst),
    .dsp_rst_on_pclk   (dsp_rst_on_pclk),
    .start             (bridge_start),
    .address           (apb_paddr),
    .write_data        (apb_pwdata),
    .write             (apb_pwrite),
    .idle              (bridge_idle),
    .read_data         (bridge_read_data),
    .error             (bridge_error),
    .clk_dsp           (clk_dsp),
    .dsp_rst           (dsp_rst),
    .p_rst_on_dsp      (p_rst_on_dsp),
    .scan_en           (scan_en),
    .access            (reg_access),
    .access_address    (reg_address),
    .access_write_data (reg_write_data),
    .access_write      (reg_write),
    .access_read_data  (reg_read_data),
    .access_error      (reg_error)
  );

  ddc_regs #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_regs (
    .clk                (clk_dsp),
    .rst                (dsp_rst),
    .scan_en            (scan_en),
    .access             (reg_access),
    .write              (reg_write),
    .address            (reg_address),
    .write_data         (reg_write_data),
    .read_data          (reg_read_data),
    .error              (reg_error),
    .cfg_enable         (cfg_enable),
    .cfg_decim          (cfg_decim),
    .cfg_nco_freq       (cfg_nco_freq),
    .cfg_release_offset (cfg_release_offset),
    .cfg_slot_period    (cfg_slot_period),
    .cfg_resync         (cfg_resync),
    .evt_overflow       (evt_overflow),
    .evt_late           (evt_late),
    .evt_missed         (evt_missed),
    .evt_saturated      (evt_saturated)
  );

  // The chains are stitched into the netlist, so the RTL only ties the pins.
  assign scan_out = '0;

endmodule
