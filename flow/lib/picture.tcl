# Layout picture of a saved stage, drawn by OpenROAD without a display

source $::env(FLOW_BLOCK_DIR)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, SRAMs and clock wires only, so that the columns and the carriers' logic stand out
save_image -width 600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(PICTURE_PNG)
