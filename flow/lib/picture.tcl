# Layout picture of a saved stage, drawn by OpenROAD without a display

source $::env(FLOW_BLOCK_DIR)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells named by PICTURE_CELLS are highlighted, the spares in the release picture.
if {[info exists ::env(PICTURE_CELLS)]} {
    set highlighted 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $::env(PICTURE_CELLS) {
            if {[string match $pattern [$inst getName]]} {
                gui::highlight_inst [$inst getName] 0
                incr highlighted
                break
            }
        }
    }
    if {$highlighted == 0} {
        error "no cell matches $::env(PICTURE_CELLS)"
    }
    puts "picture: $highlighted cells highlighted"
}

# Cells, SRAMs and clock wires only, so that the columns and the carriers' logic stand out. The
# GUI writes no image of the whole view, so the die is given as the area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(PICTURE_PNG)
