# Port budgets by interface, counted from the mean clock arrival at the registers. The clk_dsp
# budgets are shares of the period that the mode file sets (link 65%, AXI4-Stream 40%, frame
# strobe 45%), rounded up to the next ps, so that each grade keeps the same shares: 612, 377
# and 424 ps at 941 ps; 529, 326 and 367 ps at 813.8 ps.

source /opt/signoff/sdc.tcl
set dsp_edge [at_mean_arrival clk_dsp]
set apb_edge [at_mean_arrival pclk]
set link_budget [expr {ceil(0.65 * $clk_dsp_period)}]
set axis_budget [expr {ceil(0.40 * $clk_dsp_period)}]
set strobe_budget [expr {ceil(0.45 * $clk_dsp_period)}]

# Link, west edge
set_input_delay {*}$dsp_edge -max $link_budget [get_ports {link_data[*] link_valid}]
set_input_delay {*}$dsp_edge -min 0 [get_ports {link_data[*] link_valid}]
set_output_delay {*}$dsp_edge -max $link_budget [get_ports link_resync]
set_output_delay {*}$dsp_edge -min 0 [get_ports link_resync]

# AXI4-Stream master, east edge
set_input_delay {*}$dsp_edge -max $axis_budget [get_ports m_axis_tready]
set_input_delay {*}$dsp_edge -min 0 [get_ports m_axis_tready]
set_output_delay {*}$dsp_edge -max $axis_budget [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tdest[*] m_axis_tuser m_axis_tlast}]
set_output_delay {*}$dsp_edge -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tdest[*] m_axis_tuser m_axis_tlast}]

# Frame strobe, north edge
set_input_delay {*}$dsp_edge -max $strobe_budget [get_ports frame_strobe]
set_input_delay {*}$dsp_edge -min 0 [get_ports frame_strobe]

# APB3 slave, north edge
set_input_delay {*}$apb_edge -max 5000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb_edge -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Resets
# dsp_rst_n and presetn are asynchronous at the pins and enter through reset synchronizers.
# Each is given its own domain's clock only so that the timer has an arrival to bound. The bound
# keeps the wire from the pin to the first stage short, as for the clock crossings, and hold
# has no meaning for an asynchronous input.
set_input_delay -clock clk_dsp 0 [get_ports dsp_rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay $clk_dsp_period -ignore_clock_latency -from [get_ports {dsp_rst_n presetn}]
set_false_path -hold -from [get_ports {dsp_rst_n presetn}]

# Test ports
# Chains 0 to 6 shift on clk_dsp and chain 7 on pclk. The tester gives the scan ports and the
# two enables 40% of the period each way. The enables are launched on clk_dsp alone, so their
# paths to pclk flops are held by the crossing bound.
set dsp_scan_budget [expr {0.4 * $clk_dsp_period}]
set apb_scan_budget [expr {0.4 * $pclk_period}]
set dsp_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set dsp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$dsp_edge -max $dsp_scan_budget $dsp_scan_inputs
set_input_delay {*}$dsp_edge -min 0 $dsp_scan_inputs
set_output_delay {*}$dsp_edge -max $dsp_scan_budget $dsp_scan_outputs
set_output_delay {*}$dsp_edge -min 0 $dsp_scan_outputs
set_input_delay {*}$apb_edge -max $apb_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max $apb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[7]}]
