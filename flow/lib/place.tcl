# Placement stage: global placement, scan stitching, port buffers, repair and legalization

source [file join [file dirname [info script]] common.tcl]
load_stage 2_pdn

global_placement -timing_driven -routability_driven -density $place_density

# Chains are stitched by location, so they follow the first placement.
source $::env(FLOW_SCAN_STITCH)
insert_spare_cells

buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
save_stage 3_place
