# Global routing stage: routes on gcells, repair on their parasitics, and the gate to detailed routing

source [file join [file dirname [info script]] common.tcl]
load_stage 4_cts
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# Cells that repair adds or moves are legalized and only their nets are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Detailed routing is the longest stage, so it starts only from a route that is near closure.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack < -$route_gate_setup || $hold_slack < -$route_gate_hold} {
    error [format "timing is too far from closure for detailed routing: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}
save_stage 5_groute
