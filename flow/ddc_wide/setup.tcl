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

# Repair
# The derivative is built against its own 941 ps, where the base design is built against the
# faster grade's clock. At the base design's 10 ps the repair left the carriers' data path at
# +21 to +26 ps in sign-off (run 041), under the derivative's +25 ps goal. Repair after the
# tree, global and detailed routing aims at 30 ps, power recovery stops there, and the ECO mends
# what is left under 25 ps.
set setup_margin 30
set routed_setup_margin 30
set recovery_setup_margin 30
set eco_setup_margin 25
