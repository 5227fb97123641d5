# Timing model of the last layout at one corner

source [file join [file dirname [info script]] common.tcl]
set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
# The speed grade's name part: empty for 1.0625 GHz, _fast for 1.2288 GHz, whose constraints
# VIEW_SDC gives
set grade $::env(VIEW_GRADE)

# With both corners loaded the fast model gets the slow clock-to-output, which hides hold at the
# top, so each corner has a session of its own.
set corners [list $corner]
read_libraries
read_db $build_dir/$stage.odb
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $build_dir/$stage.spef

write_timing_model -library_name ${view_name}${grade}_$corner -cell_name $view_name \
    $views_dir/${view_name}${grade}_$corner.lib
