# Placed DDC with carrier 0's mirrored SRAM in R0, its pins facing west, away from the channel

source $::env(FLOW_BLOCK_DIR)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_BUILD_DIR)/$::env(CASE_STAGE).def

set mirrored {}
foreach sram [get_cells -filter "ref_name == $sram_master" {g_carrier\[0\]*}] {
    set inst [[ord::get_db_block] findInst [get_full_name $sram]]
    if {[$inst getOrient] eq "MY"} {
        lappend mirrored $inst
    }
}
if {[llength $mirrored] != 1} {
    error "carrier 0 has [llength $mirrored] mirrored SRAMs, not one"
}
set inst [lindex $mirrored 0]
set x_min [[$inst getBBox] xMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $x_min - [[$inst getBBox] xMin]}] $y
$inst setPlacementStatus FIRM
write_def $::env(CASE_DEF)
