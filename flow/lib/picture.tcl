# Layout picture of a saved stage, drawn by OpenROAD without a display

source $::env(FLOW_BLOCK_DIR)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 1200 $::env(PICTURE_PNG)
