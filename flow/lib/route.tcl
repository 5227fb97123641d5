# Detailed routing stage, with repair on extracted wires

source [file join [file dirname [info script]] common.tcl]
load_stage 5_groute
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)

route_signals $build_dir/route_drc.rpt

# Timing as first routed
extract_and_read $build_dir/5_route.spef
report_corners

# Repair on extracted wires
# Repaired cells are legalized with the rest held in place, and only the nets that they touch
# are routed again.
set before [layout_cells]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin {*}$pnr_options(routed_hold)
set touched [release_changed_nets $before]
global_route -end_incremental
if {[llength $touched]} {
    route_signals $build_dir/route_drc.rpt
    extract_and_read $build_dir/5_route.spef
}
report_corners
report_design_area

save_stage 5_route
