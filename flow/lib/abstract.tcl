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

# Symmetry
# The block may be placed N or mirrored about the y axis (FN), never FS or S, which is LEF's
# SYMMETRY Y. The abstract writer leaves the statement out, so it is put in after SIZE.
set symmetry Y
set lef_file [open $views_dir/$design_top.lef]
set lef_text [read $lef_file]
close $lef_file
regsub -all {\n *SYMMETRY [^\n]*} $lef_text {} lef_text
if {[regsub {\n  SIZE [^\n]*;} $lef_text "&\n  SYMMETRY $symmetry ;" lef_text] != 1} {
    error "no SIZE statement in $views_dir/$design_top.lef"
}
set lef_file [open $views_dir/$design_top.lef w]
puts -nonewline $lef_file $lef_text
close $lef_file

# Fill, decap and tap cells are physical only and stay out of the netlist.
write_verilog -remove_cells [list {*}$filler_cells $tap_cell] $views_dir/$design_top.v
