# Scan chains read into the final layout and written out again

source $::env(FLOW_BLOCK_DIR)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FINAL_DEF)
read_def -incremental $::env(SCAN_VIEW_DEF)
write_def $::env(SCAN_READBACK_DEF)
