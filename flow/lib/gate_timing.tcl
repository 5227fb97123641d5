# Setup slack at every clock gate's enable pin, and the worst paths, at one corner and mode

source [file join [file dirname [info script]] common.tcl]
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set report $::env(REPORT_FILE)

set corners [list $corner]
read_libraries
read_db $build_dir/$stage.odb
set clock_tree_built 1
read_sdc constraints/${design_top}_$mode.sdc
source $rc_file
foreach {layer resistance} $strap_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
if {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
} else {
    estimate_parasitics -global_routing
}

# Enable pins
set rows {}
foreach pin [get_pins -hierarchical */ENA] {
    set cell [get_cells -of_objects $pin]
    if {![get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        error "gate_timing: no setup check at [get_full_name $pin]"
    }
    lappend rows [list [get_full_name $cell] $slack]
}
set file [open $report w]
puts $file [join {gate slack_ps} \t]
foreach row [lsort -real -index 1 $rows] {
    puts $file [join [list [lindex $row 0] [format %.1f [lindex $row 1]]] \t]
}
close $file
puts "gate_timing: [llength $rows] gates at $corner $mode"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -through [get_pins -hierarchical */ENA] -format full_clock_expanded
