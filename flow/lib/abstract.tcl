# Abstract and netlist of the last layout

source [file join [file dirname [info script]] common.tcl]
set stage $::env(VIEW_STAGE)
set views_dir $::env(VIEWS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $build_dir/$stage.odb

# Every layer that the block uses is blocked over the die, apart from the pins.
write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef

# Fill, decap and tap cells are physical only and stay out of the netlist.
write_verilog -remove_cells [list {*}$filler_cells $tap_cell] $views_dir/$design_top.v
