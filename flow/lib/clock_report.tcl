# Clock arrivals at scan hops, SRAM inputs and the worst setup paths, at one corner and mode

source [file join [file dirname [info script]] common.tcl]
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# One corner a session, so that arrivals are that corner's alone
set corners [list $corner]
read_libraries
read_db $build_dir/$stage.odb
set clock_tree_built 1
read_sdc constraints/${design_top}_$mode.sdc
source $rc_file
foreach {layer resistance} $strap_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
read_spef $build_dir/$stage.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Leaf buffer and clock gate above a clock pin
proc clock_branch {iterm} {
    set net [$iterm getNet]
    set leaf ""
    set gate root
    while {$net ne "NULL"} {
        set drive [driver_of $net]
        if {$drive eq ""} {
            break
        }
        set inst [$drive getInst]
        set master [[$inst getMaster] getName]
        if {$leaf eq ""} {
            set leaf [$inst getName]
        }
        if {[string match ICG* $master]} {
            set gate [$inst getName]
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return [list $leaf $gate]
}

proc pin_of {iterm} {
    get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Properties come in the user's time unit, ps.
proc arrival {iterm side} {
    get_property [pin_of $iterm] arrival_${side}_rise
}

# Scan hops
# Each SI pin is traced back through buffers to the flop or port that drives it. A hop is
# classed by whether its two flops share a clock leaf, only a clock gate, or neither.
set hops {}
array set count {}
array set buffers {}
array set skew_sum {}
array set trailing {}
foreach class {leaf gate apart port} {
    set count($class) 0
    set buffers($class) 0
    set skew_sum($class) 0.0
    set trailing($class) 0
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set scan_in [$inst findITerm SI]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        continue
    }

    # Spare flops hold SI on a tie and are on no chain.
    set drive [driver_of $net]
    if {$drive ne "" && [string match TIE* [[[$drive getInst] getMaster] getName]]} {
        continue
    }
    set hold_buffers 0
    set source ""
    while {1} {
        set drive [driver_of $net]
        if {$drive eq ""} {
            set source port
            break
        }
        set driver [$drive getInst]
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            set source $driver
            break
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            set source other
            break
        }
        if {[string match hold* [$driver getName]]} {
            incr hold_buffers
        }
        set net [[$driver findITerm A] getNet]
    }
    set capture_clock [$inst findITerm CLK]
    lassign [clock_branch $capture_clock] capture_leaf capture_gate
    set capture_late [arrival $capture_clock max]
    set slack [get_property [pin_of $scan_in] slack_min]
    if {$source eq "port" || $source eq "other"} {
        set class port
        lappend hops [list $class $hold_buffers 0.0 $slack port {} {} [$inst getName] $capture_leaf $capture_gate 0.0 $capture_late]
    } else {
        set launch_clock [$source findITerm CLK]
        lassign [clock_branch $launch_clock] launch_leaf launch_gate
        set launch_late [arrival $launch_clock max]
        if {$launch_leaf eq $capture_leaf} {
            set class leaf
        } elseif {$launch_gate eq $capture_gate} {
            set class gate
        } else {
            set class apart
        }
        set skew [expr {$capture_late - $launch_late}]
        if {$skew > 0} {
            incr trailing($class)
            set skew_sum($class) [expr {$skew_sum($class) + $skew}]
        }
        lappend hops [list $class $hold_buffers $skew $slack [$source getName] $launch_leaf $launch_gate \
            [$inst getName] $capture_leaf $capture_gate $launch_late $capture_late]
    }
    incr count($class)
    incr buffers($class) $hold_buffers
}

set out [open $report_dir/scan_hops_${mode}_$corner.txt w]
puts $out "Scan hops of $stage in $mode mode at $corner"
puts $out [format "%-32s %6s %13s %15s %12s" class hops "hold buffers" "capture trails" "by mean ps"]
foreach {class label} {leaf "same clock leaf" gate "same clock gate, other leaf" apart "different clock gates" port "from a scan_in port"} {
    set mean [expr {$trailing($class) ? $skew_sum($class) / $trailing($class) : 0.0}]
    puts $out [format "%-32s %6d %13d %15d %12.1f" $label $count($class) $buffers($class) $trailing($class) $mean]
}
puts $out ""
puts $out "Hops with the most hold buffers (skew is the capture clock's late arrival less the launch clock's)"
puts $out [format "%7s %7s %7s %7s %7s  %s" buffers launch capture skew slack "launch (leaf, gate) -> capture (leaf, gate)"]
foreach hop [lrange [lsort -integer -decreasing -index 1 $hops] 0 24] {
    lassign $hop class hold_buffers skew slack launch launch_leaf launch_gate capture capture_leaf capture_gate \
        launch_late capture_late
    puts $out [format "%7d %7.1f %7.1f %7.1f %7.1f  %s (%s, %s) -> %s (%s, %s)" $hold_buffers $launch_late $capture_late \
        $skew $slack $launch $launch_leaf $launch_gate $capture $capture_leaf $capture_gate]
}
close $out

# SRAM inputs
# The SRAM clock is compared with the clocks of the registers that launch into its inputs.
set out [open $report_dir/sram_inputs_${mode}_$corner.txt w]
puts $out "SRAM inputs of $stage in $mode mode at $corner"
puts $out [format "%-40s %9s %9s %9s %9s %7s %7s %7s" SRAM "clock" "launch" "earliest" "latest" "hold" "inputs" "setup"]
puts $out [format "%-40s %9s %9s %9s %9s %7s %7s %7s" "" "ps" "mean ps" "launch ps" "launch ps" "WNS ps" "<10 ps" "WNS ps"]
foreach sram [get_cells -filter "ref_name == $sram_master" *] {
    set name [get_full_name $sram]
    set clock_late [get_property [get_pins $name/clk] arrival_max_rise]
    set launch {}
    set inputs [get_pins -of_objects $sram -filter "direction == input"]
    foreach register [get_fanin -to $inputs -startpoints_only -only_cells] {
        foreach pin [get_pins -quiet [get_full_name $register]/CLK] {
            lappend launch [get_property $pin arrival_max_rise]
        }
    }
    set worst 1e9
    set worst_setup 1e9
    set tight 0
    foreach pin $inputs {
        if {[get_full_name $pin] eq "$name/clk"} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup < 1e6} {
            set worst_setup [expr {min($worst_setup, $setup)}]
        }
        set slack [get_property $pin slack_min]
        if {$slack < 1e6} {
            set worst [expr {min($worst, $slack)}]
            if {$slack < 10} {
                incr tight
            }
        }
    }
    set sum 0.0
    foreach value $launch {
        set sum [expr {$sum + $value}]
    }
    puts $out [format "%-40s %9.1f %9.1f %9.1f %9.1f %7.1f %7d %7.1f" $name $clock_late \
        [expr {$sum / max(1, [llength $launch])}] [tcl::mathfunc::min {*}$launch] [tcl::mathfunc::max {*}$launch] $worst $tight $worst_setup]
}
puts $out ""
puts $out "Worst hold path into an SRAM"
close $out
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == input"]
report_checks -path_delay min -to $sram_pins -format full_clock_expanded -digits 1 >> $report_dir/sram_inputs_${mode}_$corner.txt

# Worst setup paths
# Launch and capture latency are the clock arrivals at the two registers' clock pins.
set out [open $report_dir/setup_paths_${mode}_$corner.txt w]
puts $out "Worst setup paths of $stage in $mode mode at $corner"
puts $out [format "%7s %8s %8s %7s  %s" slack launch capture skew "start (gate) -> end (gate)"]
foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_cell [get_cells -quiet -of_objects $start]
    set end_cell [get_cells -quiet -of_objects $end]
    set launch_latency 0.0
    set capture_latency 0.0
    set launch_gate port
    set capture_gate port
    if {[llength $start_cell] && [llength [get_pins -quiet [get_full_name $start_cell]/CLK]]} {
        set clock_pin [get_pins [get_full_name $start_cell]/CLK]
        set launch_latency [get_property $clock_pin arrival_max_rise]
        set launch_gate [lindex [clock_branch [[$block findInst [get_full_name $start_cell]] findITerm CLK]] 1]
    }
    if {[llength $end_cell]} {
        foreach clock_name {CLK clk} {
            set clock_pin [get_pins -quiet [get_full_name $end_cell]/$clock_name]
            if {[llength $clock_pin]} {
                set capture_latency [get_property $clock_pin arrival_max_rise]
                set inst [$block findInst [get_full_name $end_cell]]
                set capture_gate [lindex [clock_branch [$inst findITerm $clock_name]] 1]
            }
        }
    }
    puts $out [format "%7.1f %8.1f %8.1f %7.1f  %s (%s) -> %s (%s)" [get_property $path slack] \
        $launch_latency $capture_latency [expr {$capture_latency - $launch_latency}] \
        [get_full_name $start] $launch_gate [get_full_name $end] $capture_gate]
}
close $out
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report_dir/setup_paths_${mode}_$corner.txt
puts "clock report: $report_dir"
