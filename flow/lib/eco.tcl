# ECO stage: the block's edits on the final layout, legalized and rerouted in place

source [file join [file dirname [info script]] common.tcl]
load_stage 6_final
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_extracted $build_dir/6_final.spef
report_corners

remove_fillers
set before [layout_cells]
global_route -start_incremental
source $::env(FLOW_BLOCK_DIR)/eco.tcl
set touched [release_changed_nets $before]
global_route -end_incremental
if {[llength $touched]} {
    route_signals $build_dir/eco_drc.rpt
}

filler_placement $filler_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
write_verilog $build_dir/7_eco.v
save_stage 7_eco
merge_gds 7_eco

extract_and_read $build_dir/7_eco.spef
report_corners
report_design_area
report_cells
