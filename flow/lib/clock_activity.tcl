# Clock edges against value changes, by register group, on the final layout at TT from one run's activity

source [file join [file dirname [info script]] .. .. signoff power_setup.tcl]
load_power_run clock_activity CLOCK_ACTIVITY
set scene [sta::cmd_scene]

# Root clock
# Pins on the root net carry the constraint's clock activity, and the run's activity starts
# below the first buffer, so the port's rate is the rate of clk_dsp edges that every share
# below is taken against.
set root_port [get_ports clk_dsp]
set root_net [get_full_name [get_nets -of_objects $root_port]]
lassign [get_property $root_port activity] root_density root_duty root_origin
if {$root_density <= 0} {
    error "clock_activity: clk_dsp has no activity ($root_origin)"
}

# Cells by kind
set kind {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match spare_* $name]} {
        dict set kind $name spare
        continue
    }
    set lib_cell [get_lib_cells -quiet */$master]
    if {$lib_cell eq ""} {
        continue
    }
    if {[get_property [lindex $lib_cell 0] is_memory] || [get_property [lindex $lib_cell 0] is_macro]} {
        dict set kind $name sram
    } elseif {[get_property [lindex $lib_cell 0] is_clock_gate]} {
        dict set kind $name gate
    } elseif {[get_property [lindex $lib_cell 0] is_sequential]} {
        dict set kind $name register
    } elseif {[regexp {^(BUF|INV|CKINVDC|HB)} $master]} {
        dict set kind $name buffer
    }
}

# Clock path of a net
# A net's clock comes from the root port or from a gate. Buffers and inverters on the way are
# collected, so that the tree's power can be shared among the sinks behind each of them.
proc clock_path {net_name} {
    global path_cache kind root_net
    if {[info exists path_cache($net_name)]} {
        return $path_cache($net_name)
    }
    if {$net_name eq $root_net} {
        set path_cache($net_name) [list root {}]
        return $path_cache($net_name)
    }
    set drivers [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
    set ports [get_ports -quiet -of_objects [get_nets $net_name]]
    if {[llength $drivers] == 0 && [llength $ports] == 1} {
        set path_cache($net_name) [list "port [get_full_name $ports]" {}]
        return $path_cache($net_name)
    }
    if {[llength $drivers] != 1} {
        error "clock_activity: clock net $net_name has [llength $drivers] drivers"
    }
    set cell [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
    set cell_kind [expr {[dict exists $kind $cell] ? [dict get $kind $cell] : "other"}]
    if {$cell_kind eq "gate"} {
        set result [list $cell {}]
    } elseif {$cell_kind eq "buffer"} {
        set input [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
        lassign [clock_path [get_full_name [get_nets -of_objects $input]]] source buffers
        set result [list $source [concat $buffers [list $cell]]]
    } else {
        error "clock_activity: clock net $net_name is driven by $cell ($cell_kind)"
    }
    set path_cache($net_name) $result
    return $result
}

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            return $pin
        }
    }
    return ""
}

proc output_pins {cell} {
    get_pins -of_objects [get_cells $cell] -filter "direction == output"
}

# Register group: the unit and bus, with the carriers' copies summed
proc register_group {name} {
    regsub {^g_carrier\[[0-9]+\]\.u_carrier\.} $name {carrier.} group
    regsub {\$_[A-Z0-9_]+$} $group {} group
    regsub -all {\[[0-9]+\]} $group {[]} group
    return $group
}

# Sinks
set sinks {}
set sink_count {}
foreach {name cell_kind} $kind {
    if {$cell_kind ni {register gate sram}} {
        continue
    }
    set pin [clock_pin $name]
    if {$pin eq ""} {
        error "clock_activity: $name has no clock pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        error "clock_activity: the clock pin of $name is unconnected"
    }
    lassign [clock_path [get_full_name $net]] source buffers
    dict set sinks $name [list $cell_kind $pin $source $buffers]
    foreach buffer $buffers {
        dict incr sink_count $buffer
    }
}

# Activity and power of each register
# Edges are clk_dsp edges that reach the clock pin, changes are cycles in which the output
# toggles, both as shares of clk_dsp cycles.
set records {}
set registers {}
set other_clock {}
foreach {name sink} $sinks {
    lassign $sink cell_kind pin source buffers
    if {$cell_kind ne "register"} {
        continue
    }
    if {[string match "port *" $source]} {
        dict incr other_clock [lindex $source 1]
        continue
    }
    lassign [get_property $pin activity] clock_density clock_duty clock_origin
    if {$clock_origin ni {saif user clock}} {
        error "clock_activity: clock pin of $name is not annotated ($clock_origin)"
    }
    set change_density 0.0
    foreach pin_out [output_pins $name] {
        lassign [get_property $pin_out activity] density duty origin
        if {$origin ni {saif user}} {
            error "clock_activity: output of $name is not annotated ($origin)"
        }
        set change_density [expr {max($change_density, $density)}]
    }
    set tree 0.0
    foreach buffer $buffers {
        set tree [expr {$tree + [lindex [sta::instance_power [get_cells $buffer] $scene] 3] / [dict get $sink_count $buffer]}]
    }
    dict set records $name [list [register_group $name] $source \
        [expr {$clock_density / $root_density}] [expr {2.0 * $change_density / $root_density}] $tree]
    lappend registers [get_cells $name]
}

# Clock pin power, as the power breakdown prices it: every other pin of the register is held
# still at its own duty, so that only the clock pin's internal energy is left
set still_pins {}
foreach register $registers {
    foreach pin [get_pins -of_objects $register] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set duty [format %.3f [lindex [get_property $pin activity] 1]]
        dict lappend still_pins $duty $pin
    }
}
dict for {duty pins} $still_pins {
    set_power_activity -pins $pins -density 0 -duty $duty
}

# Register table
set register_lines [list [join {register group gate edges changes clock_pin_uw tree_uw} \t]]
set group_sum {}
foreach register $registers {
    set name [get_full_name $register]
    lassign [dict get $records $name] group source edges changes tree
    set clock_power [lindex [sta::instance_power $register $scene] 0]
    lappend register_lines [join [list $name $group $source [format %.4f $edges] [format %.4f $changes] \
        [format %.4f [expr {1e6 * $clock_power}]] [format %.4f [expr {1e6 * $tree}]]] \t]

    # Edges that change nothing, in power: a share of the clock pin and leaf tree power
    set idle_share [expr {$edges > 0 ? max(0.0, ($edges - $changes) / $edges) : 0.0}]
    set waste [expr {($clock_power + $tree) * $idle_share}]
    set gated [expr {$source eq "root" ? 0 : 1}]
    if {![dict exists $group_sum $group]} {
        dict set group_sum $group [list 0 0 0.0 0.0 0.0 0.0 0.0 {}]
    }
    lassign [dict get $group_sum $group] count ungated edge_sum change_sum clock_sum tree_sum waste_sum gates
    if {!$gated} {
        incr ungated
    } elseif {$source ni $gates} {
        lappend gates $source
    }
    dict set group_sum $group [list [incr count] $ungated [expr {$edge_sum + $edges}] [expr {$change_sum + $changes}] \
        [expr {$clock_sum + $clock_power}] [expr {$tree_sum + $tree}] [expr {$waste_sum + $waste}] $gates]
}

# Group table, by the power of edges that change nothing
set rows {}
dict for {group sums} $group_sum {
    lassign $sums count ungated edge_sum change_sum clock_sum tree_sum waste_sum gates
    lappend rows [list $group $count $ungated [llength $gates] [expr {$edge_sum / $count}] [expr {$change_sum / $count}] \
        [expr {1e3 * $clock_sum}] [expr {1e3 * $tree_sum}] [expr {1e3 * $waste_sum}]]
}
set rows [lsort -real -decreasing -index 8 $rows]
set group_lines [list [join {group registers never_gated gates edges_pct changes_pct clock_pin_mw tree_mw unchanged_mw} \t]]
set totals [lrepeat 6 0.0]
foreach row $rows {
    lassign $row group count ungated gate_count edges changes clock_mw tree_mw waste_mw
    lappend group_lines [join [list $group $count $ungated $gate_count [format %.1f [expr {100 * $edges}]] \
        [format %.1f [expr {100 * $changes}]] [format %.4f $clock_mw] [format %.4f $tree_mw] [format %.4f $waste_mw]] \t]
    set totals [list [expr {[lindex $totals 0] + $count}] [expr {[lindex $totals 1] + $ungated}] \
        [expr {[lindex $totals 2] + $clock_mw}] [expr {[lindex $totals 3] + $tree_mw}] [expr {[lindex $totals 4] + $waste_mw}]]
}
lassign $totals count ungated clock_mw tree_mw waste_mw
lappend group_lines [join [list total [expr {int($count)}] [expr {int($ungated)}] - - - [format %.4f $clock_mw] \
    [format %.4f $tree_mw] [format %.4f $waste_mw]] \t]

# Gate table: registers behind each gate and the share of clk_dsp edges that it passes
set gate_registers {}
foreach register $registers {
    set source [lindex [dict get $records [get_full_name $register]] 1]
    if {$source ne "root"} {
        dict incr gate_registers $source
    }
}
set gate_lines [list [join {gate registers edges_pct enable_duty} \t]]
foreach {name sink} $sinks {
    if {[lindex $sink 0] ne "gate"} {
        continue
    }
    set output_pin [lindex [output_pins $name] 0]
    set enable_pin [get_pins -of_objects [get_cells $name] -filter "direction == input && name == ENA"]
    lassign [get_property $output_pin activity] gate_density
    lassign [get_property $enable_pin activity] enable_density enable_duty
    set count [expr {[dict exists $gate_registers $name] ? [dict get $gate_registers $name] : 0}]
    lappend gate_lines [join [list $name $count [format %.1f [expr {100.0 * $gate_density / $root_density}]] \
        [format %.3f $enable_duty]] \t]
}

set output $::env(CLOCK_ACTIVITY)
set file [open $output.gates w]
puts $file [join $gate_lines \n]
close $file
set file [open $output.registers w]
puts $file [join $register_lines \n]
close $file
set file [open $output w]
puts $file "# Written by flow/lib/clock_activity.tcl (make clock-activity)"
puts $file "# layout $::env(POWER_DEF), activity $::env(POWER_ACTIVITY), TT"
puts $file "# clk_dsp toggle density [format %.4g $root_density] per s"
dict for {port count} $other_clock {
    puts $file "# $count registers on $port are left out"
}
puts $file [join $group_lines \n]
close $file
puts [join $group_lines \n]
