# Constraints of one mode as they apply to the last layout, with the port budgets resolved

source [file join [file dirname [info script]] common.tcl]
set stage $::env(VIEW_STAGE)
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)

set corners [list ss]
read_libraries
read_db $build_dir/$stage.odb
read_spef $build_dir/$stage.spef
set clock_tree_built 1
read_sdc constraints/${design_top}_$mode.sdc

write_sdc $views_dir/${design_top}_$mode.sdc
