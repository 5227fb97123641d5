# ddc_wide block settings: the base design's, with one fakeram_256x128 for each carrier

source [file join [file dirname [info script]] .. ddc setup.tcl]

# Kit
set sram_master fakeram_256x128
set macro_lefs [list $platform_dir/lef/$sram_master.lef]
set sram_lib $lib_dir/$sram_master.lib

# Views
# The layout keeps the top module ddc, which sign-off reads. The hand-off views are named
# ddc_wide, so that a chip cannot take them for the base design's.
set view_name ddc_wide

# Floorplan
# The outline and every pin are the base design's, read from its pin table.
set pin_table [file join [file dirname [info script]] pins.tsv]
