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
set lef_path $views_dir/$view_name.lef
write_abstract_lef -bloat_occupied_layers $lef_path

# Symmetry
# The block may be placed N or mirrored about the y axis (FN), never FS or S, which is LEF's
# SYMMETRY Y. The abstract writer leaves the statement out, so it is put in after SIZE.
set symmetry Y
set lef_file [open $lef_path]
set lef_text [read $lef_file]
close $lef_file
regsub -all {\n *SYMMETRY [^\n]*} $lef_text {} lef_text
if {[regsub {\n  SIZE [^\n]*;} $lef_text "&\n  SYMMETRY $symmetry ;" lef_text] != 1} {
    error "no SIZE statement in $lef_path"
}

# View name
# A derivative's macro takes the view name in place of the top module's.
if {$view_name ne $design_top} {
    foreach {pattern replacement} [list "\nMACRO $design_top\n" "\nMACRO $view_name\n" \
            "\n  FOREIGN $design_top " "\n  FOREIGN $view_name " "\nEND $design_top\n" "\nEND $view_name\n"] {
        if {[regsub $pattern $lef_text $replacement lef_text] != 1} {
            error "cannot rename [string trim $pattern] in $lef_path"
        }
    }
}
set lef_file [open $lef_path w]
puts -nonewline $lef_file $lef_text
close $lef_file

# Fill, decap and tap cells are physical only and stay out of the netlist.
set netlist_path $views_dir/$view_name.v
write_verilog -remove_cells [list {*}$filler_cells $tap_cell] $netlist_path
if {$view_name ne $design_top} {
    set netlist_file [open $netlist_path]
    set netlist_text [read $netlist_file]
    close $netlist_file
    if {[regsub -all -line "^module $design_top " $netlist_text "module $view_name " netlist_text] != 1} {
        error "cannot rename module $design_top in $netlist_path"
    }
    set netlist_file [open $netlist_path w]
    puts -nonewline $netlist_file $netlist_text
    close $netlist_file
}
