# Hold at FF through the RVT XOR2 and XNOR2 cells, as sign-off's timer reads it, from one sign-off run's
# FF libraries, netlist and parasitics. The router drops one timing group of these cells at FF.

set run $::env(XOR_HOLD_RUN)
set mode $::env(XOR_HOLD_MODE)
set report $::env(XOR_HOLD_REPORT)

foreach file [list $run/timing/$mode/FF/sta.tcl $run/layout/final.v $run/parasitics/FF.spef] {
    if {![file isfile $file]} {
        error "xor_hold: no file $file"
    }
}
set handle [open $run/timing/$mode/FF/sta.tcl]
set text [read $handle]
close $handle
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs]} {
    error "xor_hold: no library list in $run/timing/$mode/FF/sta.tcl"
}
suppress_msg 1212
foreach lib $libs {
    read_liberty [string trim $lib \"]
}
read_verilog $run/layout/final.v
link_design ddc
read_spef $run/parasitics/FF.spef
set ::clock_tree_built 1
read_sdc constraints/ddc_$mode.sdc

set xor_cells [get_cells -quiet -filter "ref_name =~ XOR2x*_ASAP7_75t_R || ref_name =~ XNOR2x*_ASAP7_75t_R" *]
if {![llength $xor_cells]} {
    error "xor_hold: no RVT XOR2 or XNOR2 cell in the netlist"
}
set outputs [get_pins -of_objects $xor_cells -filter "direction == output"]

# Worst path into each endpoint that such a cell reaches
set file [open $report w]
puts $file "# $mode FF, [llength $xor_cells] cells, worst hold of all ends [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
set count 0
set worst ""
foreach path [find_timing_paths -path_delay min -through $outputs -group_path_count 100000 -endpoint_path_count 1] {
    set cell ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            set inst [get_cells -of_objects $pin]
            if {[string match X*OR2x*_R [get_property $inst ref_name]]} {
                set cell "[get_full_name $inst] [get_property $inst ref_name]"
            }
        }
    }
    set slack [get_property $path slack]
    puts $file [format "%s %.3f %s" [get_full_name [get_property $path endpoint]] $slack $cell]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    incr count
}
close $file
puts [format "xor_hold: %s FF, %d endpoints through %d cells, worst hold %.3f ps" $mode $count [llength $xor_cells] $worst]
