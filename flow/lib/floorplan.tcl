# Floorplan stage: outline, macros, pins, taps and the scan flop swap

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_constraints

source $::env(FLOW_BLOCK_DIR)/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source $::env(FLOW_SCAN_REPLACE)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

report_design_area
save_stage 1_floorplan
