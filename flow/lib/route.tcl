# Detailed routing stage, with repair on extracted wires

source [file join [file dirname [info script]] common.tcl]
load_stage 5_groute
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Timing as first routed
extract_parasitics -ext_model_file $rcx_rules -exact
write_spef $build_dir/5_route_first.spef
read_extracted $build_dir/5_route_first.spef
report_corners

# Post-route repair
# Each round repairs on the extracted wires, reroutes only what it touched and extracts again.
# Rounds that make timing worse are taken back.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $rcx_rules -exact] \
    -route_args [list -output_drc $build_dir/route_drc.rpt]
report_corners
report_design_area

save_stage 5_route
