# Detailed routing stage, with repair on extracted wires

source [file join [file dirname [info script]] common.tcl]
load_stage 5_groute
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)

route_signals $build_dir/route_drc.rpt

# Timing as first routed
extract_and_read $build_dir/5_route.spef
report_corners

# Repair and downsizing on extracted wires
# Timing is closed first. Cells with setup slack beyond the recovery margin are then made
# smaller, and hold is repaired last, since smaller cells move hold a little either way.
# Changed cells are legalized with the rest held in place, and only the nets that they touch
# are routed again.
source $flow_lib_dir/power_recovery.tcl
set before [layout_cells]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
recover_downsize -setup_margin $recovery_setup_margin -hold_margin $routed_hold_margin
repair_timing -hold -hold_margin $routed_hold_margin {*}$pnr_options(routed_hold)
set touched [release_changed_nets $before]
global_route -end_incremental
if {[llength $touched]} {
    route_signals $build_dir/route_drc.rpt
    extract_and_read $build_dir/5_route.spef
}
report_corners

# Threshold swap by slack
# LVT and SLVT cells go to RVT of the same footprint where every corner keeps its margins, so
# no cell moves and no wire changes. The clock network, hold buffers and spares stay as they are.
recover_vt_swap -setup_margin $recovery_setup_margin -hold_margin $routed_hold_margin
report_corners
report_design_area

save_stage 5_route
