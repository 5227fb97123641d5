// Port trace of the DDC, bound into every instance of ddc, for the port comparison
`timescale 1ns/1ps

module ddc_port_trace (
  input logic        clk_dsp,
  input logic        pclk,
  input logic        link_resync,
  input logic [63:0] m_axis_tdata,
  input logic        m_axis_tvalid,
  input logic [1:0]  m_axis_tdest,
  input logic        m_axis_tuser,
  input logic        m_axis_tlast,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic [7:0]  scan_out
);

  int     file;
  string  path;
  longint dsp_cycles;
  longint apb_cycles;

  initial begin
    if (!$value$plusargs("port_trace=%s", path)) begin
      $fatal(1, "ddc_port_trace: no +port_trace=FILE given");
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "ddc_port_trace: cannot write %s", path);
    end
    $fwrite(file, "clock cycle time_ps link_resync m_axis_tvalid m_axis_tdata m_axis_tdest m_axis_tuser");
    $fwrite(file, " m_axis_tlast apb_prdata apb_pready apb_pslverr scan_out\n");
  end

  function automatic string outputs();
    return $sformatf("%b %b %h %b %b %b %h %b %b %h", link_resync, m_axis_tvalid, m_axis_tdata, m_axis_tdest,
                     m_axis_tuser, m_axis_tlast, apb_prdata, apb_pready, apb_pslverr, scan_out);
  endfunction

  function automatic longint time_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Every output is taken at the falling edge of each clock, half a period after
  // the registers behind it have changed.
  always @(negedge clk_dsp) begin
    $fwrite(file, "clk_dsp %0d %0d %s\n", dsp_cycles, time_ps(), outputs());
    dsp_cycles++;
  end

  always @(negedge pclk) begin
    $fwrite(file, "pclk %0d %0d %s\n", apb_cycles, time_ps(), outputs());
    apb_cycles++;
  end

  // The closing line tells a whole trace from one cut short by a crash or a time-out.
  final begin
    $fwrite(file, "end %0d %0d\n", dsp_cycles, apb_cycles);
    $fclose(file);
  end

endmodule

bind ddc ddc_port_trace u_port_trace (.*);
