# Finishing stage: fill, the final database, DEF, netlist and GDS, and timing on extracted wires

source [file join [file dirname [info script]] common.tcl]
load_stage 5_route
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)

filler_placement $filler_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
write_verilog $build_dir/6_final.v
save_stage 6_final
merge_gds 6_final

extract_and_read $build_dir/6_final.spef
report_corners
report_clock_skew
report_design_area
report_cells
