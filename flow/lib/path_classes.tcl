# Failing setup endpoints of one sign-off run, by path class, at one mode and corner
# The run's own libraries, netlist and parasitics are read with the constraints given, so a layout
# can be timed against another grade's clock. The class of a path is the first pattern below that
# its endpoint or startpoint matches.

set run $::env(PATH_CLASS_RUN)
set mode $::env(PATH_CLASS_MODE)
set corner $::env(PATH_CLASS_CORNER)
set sdc $::env(PATH_CLASS_SDC)
set out $::env(PATH_CLASS_OUT)
set sram_master $::env(PATH_CLASS_SRAM)
# Endpoints below this slack (ps) are counted; 0 counts the failing ones
set slack_limit [expr {[info exists ::env(PATH_CLASS_SLACK_MAX)] ? $::env(PATH_CLASS_SLACK_MAX) : 0}]

foreach file [list $run/timing/$mode/$corner/sta.tcl $run/layout/final.v $run/parasitics/$corner.spef $sdc] {
    if {![file isfile $file]} {
        error "path_classes: no file $file"
    }
}
set handle [open $run/timing/$mode/$corner/sta.tcl]
set text [read $handle]
close $handle
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs]} {
    error "path_classes: no library list in $run/timing/$mode/$corner/sta.tcl"
}
suppress_msg 1212
foreach lib $libs {
    read_liberty [string trim $lib \"]
}
read_verilog $run/layout/final.v
link_design ddc
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $sdc

# Timing read as sign-off reads it, with the router's own setting where it has one (run 027)
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source [file join [file dirname $::env(PNR_HOOKS)] timing.tcl]
}
set clk_dsp_period [get_property [get_clocks clk_dsp] period]

# Classes
# Each is a name and a Tcl expression on the endpoint pin (end), its instance's master (master),
# the startpoint pin (start) and the start's master (start_master).
set classes {
    crossing        {$end_clock ne $start_clock}
    port_in         {$start_master eq ""}
    port_out        {$master eq ""}
    sram_in         {$master eq $::sram_master}
    sram_out        {$start_master eq $::sram_master}
    gate_enable     {[string match ICG* $master]}
    link_fanout     {[regexp {u_link_in\.|u_fanout\.} $start] && [regexp {u_mixer\.|u_fanout\.} $end]}
    nco             {[regexp {u_nco\.} $end]}
    cic_integrator  {[regexp {u_cic\.integrator} $end]}
    cic_other       {[regexp {u_cic\.} $end]}
    mixer           {[regexp {u_mixer\.} $end]}
    halfband        {[regexp {u_hb[12]\.} $end]}
    round_sat       {[regexp {u_round_sat\.} $end]}
    slot_arbiter    {[regexp {u_slot_buffer\.|u_axis_out\.} $end]}
    registers       {[regexp {u_regs\.|u_bridge\.|u_apb\.} $end]}
    other           {1}
}

proc pin_master {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc path_class {path} {
    global classes
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    set end [get_full_name $end_pin]
    set start [get_full_name $start_pin]
    set master [pin_master $end_pin]
    set start_master [pin_master $start_pin]
    set end_clock [get_name [get_property $path endpoint_clock]]
    set start_clock [get_name [get_property $path startpoint_clock]]
    foreach {name test} $classes {
        if [expr $test] {
            return $name
        }
    }
}

# Cell and wire delay of a path after its first point, its depth, its cells and the first point's
# arrival. An output pin ends a cell arc and an input pin a wire.
proc path_delays {path} {
    set first ""
    set cell 0.0
    set wire 0.0
    set depth 0
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                set cell [expr {$cell + $arrival - $previous}]
                incr depth
                lappend cells [get_full_name [get_cells -of_objects $pin]]
            } else {
                set wire [expr {$wire + $arrival - $previous}]
            }
        }
        if {$first eq ""} {
            set first $arrival
        }
        set previous $arrival
    }
    return [list $cell $wire $depth $cells $first]
}

proc path_pins {path} {
    set pins {}
    foreach point [get_property $path points] {
        lappend pins [get_full_name [get_property $point pin]]
    }
    return $pins
}

# Options that select a path by its first and last pins. The first point of a path is the
# startpoint's output (or the input port). Named pin by pin the selection comes back empty, so the
# worst path between the two ends stands for it, which after a change of cells can take another way.
proc path_selection {pins} {
    set options {}
    foreach pin [list [lindex $pins 0]] {
        set object [expr {[llength [get_ports -quiet $pin]] ? [get_ports $pin] : [get_pins $pin]}]
        lappend options -through $object
    }
    set to [lindex $pins end]
    lappend options -to [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to]}]
    return $options
}

# The same path again, by its pins, after a change of cells
proc find_path {pins} {
    return [lindex [find_timing_paths -path_delay max {*}[path_selection $pins]] 0]
}

# Launch and capture clock arrivals at the two registers' clock pins, from the path report with its
# clock tree, less the capture edge, and the reconvergence credit
proc path_latencies {pins} {
    global clk_dsp_period
    # The report's body runs in another scope, so it goes in whole
    set command [list report_checks -path_delay max {*}[path_selection $pins] -format full_clock_expanded]
    sta::with_output_to_variable report $command
    set parts [split [string map [list "data arrival time" \x01] $report] \x01]
    set launch -
    set capture -
    set pessimism 0.0
    regexp {([-0-9.]+) [v^] \S+/CLK \(} [lindex $parts 0] -> launch
    if {$launch eq "-" && [regexp {clock network delay \(propagated\)} [lindex $parts 0]]} {
        set launch 0.0
    }
    if {[regexp {clock clk_dsp \(rise edge\)} [lindex $parts 1]]} {
        regexp {([-0-9.]+) [v^] \S+/(CLK|CE|CLK\S*) \(} [lindex $parts 1] -> capture
        if {$capture ne "-"} {
            set capture [expr {$capture - $clk_dsp_period}]
        }
        regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} [lindex $parts 1] -> pessimism
    }
    return [list $launch $capture $pessimism]
}

# Cell delay of a path with every cell on it moved to one Vt flavour, where that master exists
proc path_cell_delay_at {pins cells vt} {
    set swapped {}
    foreach inst $cells {
        set master [get_property [get_cells $inst] ref_name]
        if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" other] || $other eq $master} {
            continue
        }
        if {[llength [get_lib_cells -quiet */$other]]} {
            replace_cell [get_cells $inst] [lindex [get_lib_cells */$other] 0]
            lappend swapped $inst $master
        }
    }
    lassign [path_delays [find_path $pins]] cell
    foreach {inst master} $swapped {
        replace_cell [get_cells $inst] [lindex [get_lib_cells */$master] 0]
    }
    return $cell
}

# Every counted endpoint, once, at its worst path over the path groups
set found {}
foreach path [find_timing_paths -path_delay max -slack_max $slack_limit -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[info exists slack_of($end)] && $slack_of($end) <= $slack} {
        continue
    }
    if {![info exists slack_of($end)]} {
        lappend found $end
    }
    set slack_of($end) $slack
    set class_of($end) [path_class $path]
    set start_of($end) [get_full_name [get_property $path startpoint]]
    set pins_of($end) [path_pins $path]
    lassign [path_delays $path] cell_of($end) wire_of($end) depth_of($end) cells_of($end) first_of($end)
}

set endpoints [open $out.endpoints.tsv w]
puts $endpoints "# endpoint, class, slack (ps), startpoint; $mode $corner, [file tail $sdc], below $slack_limit ps"
foreach end $found {
    set class $class_of($end)
    set slack $slack_of($end)
    puts $endpoints [format "%s\t%s\t%.1f\t%s" $end $class $slack $start_of($end)]
    if {![info exists count($class)]} {
        set count($class) 0
        set tns($class) 0.0
        set wns($class) $slack
        set worst($class) $end
    }
    incr count($class)
    set tns($class) [expr {$tns($class) + min($slack, 0.0)}]
    if {$slack < $wns($class)} {
        set wns($class) $slack
        set worst($class) $end
    }
}
close $endpoints

# Class table, with each class's worst path
set table [open $out.classes.tsv w]
puts $table "# Written by flow/lib/path_classes.tcl (make path-classes) from [file tail $run]: $mode $corner, [file tail $sdc], endpoints below $slack_limit ps"
puts $table "class\tendpoints\twns_ps\ttns_ps\tdepth\tcell_ps\twire_ps\tcell_share\tlaunch_ps\tcapture_ps\tskew_ps\tslvt_cells\tcells\tslvt_to_rvt\tworst_endpoint\tworst_startpoint"
foreach {class test} $classes {
    if {![info exists count($class)]} {
        continue
    }
    set end $worst($class)
    set cells $cells_of($end)
    lassign [path_latencies $pins_of($end)] launch capture pessimism
    set slvt 0
    foreach inst $cells {
        if {[string match *_SL [get_property [get_cells $inst] ref_name]]} {
            incr slvt
        }
    }
    set at_slvt [path_cell_delay_at $pins_of($end) $cells SL]
    set at_rvt [path_cell_delay_at $pins_of($end) $cells R]
    set ratio [expr {$at_rvt > 0 ? $at_slvt / $at_rvt : 0}]
    # The launching register's clock-to-output counts as cell delay
    set cell $cell_of($end)
    if {$launch ne "-"} {
        set cell [expr {$cell + $first_of($end) - $launch}]
    }
    set wire $wire_of($end)
    # Capture less launch, with the reconvergence credit: positive helps setup
    set skew -
    if {$launch ne "-" && $capture ne "-"} {
        set skew [format %.1f [expr {$capture + $pessimism - $launch}]]
        set capture [format %.1f $capture]
        set launch [format %.1f $launch]
    }
    puts $table [format "%s\t%d\t%.1f\t%.1f\t%d\t%.1f\t%.1f\t%.2f\t%s\t%s\t%s\t%d\t%d\t%.2f\t%s\t%s" $class $count($class) \
        $wns($class) $tns($class) $depth_of($end) $cell $wire [expr {$cell / ($cell + $wire)}] $launch $capture $skew \
        $slvt [llength $cells] $ratio $end $start_of($end)]
}

# Named classes that no counted path reached, with their worst slack
set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
set sram_inputs [get_pins -quiet -of_objects $srams -filter "direction == input"]
set data_inputs {}
foreach port [all_inputs] {
    if {![llength [get_clocks -quiet [get_full_name $port]]]} {
        lappend data_inputs $port
    }
}
foreach {class options} [list sram_in [list -to $sram_inputs] sram_out [list -from $srams] \
        port_in [list -from $data_inputs] port_out [list -to [all_outputs]]] {
    if {[info exists count($class)]} {
        continue
    }
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$options] 0]
    if {$path eq ""} {
        error "path_classes: no path for the class $class"
    }
    puts $table [format "%s\t0\t%.1f\t0.0\t-\t-\t-\t-\t-\t-\t-\t-\t-\t-\t%s\t%s" $class [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $table
puts "path_classes: [llength $found] endpoints below $slack_limit ps at $mode $corner"
