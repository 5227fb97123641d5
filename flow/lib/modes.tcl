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

set sdc_path $views_dir/${view_name}_$mode.sdc
write_sdc $sdc_path

# A derivative's constraints name the view's module as the current design.
if {$view_name ne $design_top} {
    set sdc_file [open $sdc_path]
    set sdc_text [read $sdc_file]
    close $sdc_file
    if {[regsub -line "^current_design $design_top\$" $sdc_text "current_design $view_name" sdc_text] != 1} {
        error "no current_design $design_top in $sdc_path"
    }
    set sdc_file [open $sdc_path w]
    puts -nonewline $sdc_file $sdc_text
    close $sdc_file
}
