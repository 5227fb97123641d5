# Clock tree stage: the block's trees, then timing repair against the propagated clocks

source [file join [file dirname [info script]] common.tcl]
load_stage 3_place

source $::env(FLOW_BLOCK_DIR)/clock.tcl

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage 4_cts
