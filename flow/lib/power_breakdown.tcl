# Standard-cell power of the final layout at TT by group and by unit, from one run's activity

source [file join [file dirname [info script]] .. .. signoff power_setup.tcl]
load_power_run power_breakdown POWER_BREAKDOWN
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation

# Totals as report_power gives them
sta::redirect_string_begin
report_power -digits 6
set report_text [sta::redirect_string_end]
puts $report_text
set report_groups {}
set number {[-+]?[0-9.]+(?:e[-+]?[0-9]+)?}
foreach line [split $report_text \n] {
    if {[regexp "^(Sequential|Combinational|Clock|Macro|Pad|Total)\\s+($number)\\s+($number)\\s+($number)\\s+($number)" \
            [string trim $line] -> group internal switching leakage total]} {
        dict set report_groups $group total $total
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $report_groups $group]} {
        error "power_breakdown: report_power gave no $group row"
    }
}
set scene [sta::cmd_scene]
set report_cells [expr {[dict get $report_groups Total total] - [dict get $report_groups Macro total]
    - [dict get $report_groups Pad total]}]

# Library cells by kind
set physical_masters [concat $filler_cells $tap_cell]
set cell_kind {}
foreach lib_cell [get_lib_cells */*] {
    set cell_name [get_property $lib_cell name]
    if {$cell_name eq $sram_master || [get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]} {
        set kind sram
    } elseif {[get_property $lib_cell is_clock_gate]} {
        set kind clock_gate
    } elseif {[get_property $lib_cell is_sequential]} {
        set kind register
    } else {
        set kind logic
    }
    dict set cell_kind $cell_name $kind
}

# Groups
# A cell is placed in the first group whose rule it meets. Clock buffers and gates are found by
# the clocks on their outputs, the other added cells by the names that the repair steps give.
proc output_clocked {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            return 1
        }
    }
    return 0
}

proc cell_group {cell name master} {
    global cell_kind physical_masters
    if {$master in $physical_masters} {
        return physical
    }
    if {![dict exists $cell_kind $master]} {
        return ""
    }
    set kind [dict get $cell_kind $master]
    if {$kind eq "sram"} {
        return sram
    }
    if {[string match spare_* $name]} {
        return spare
    }
    if {[output_clocked $cell]} {
        if {$kind eq "clock_gate"} {
            return clock_gate
        }
        if {$kind eq "logic"} {
            return clock_buffer
        }
    }
    if {[string match hold* $name]} {
        return hold
    }
    foreach prefix {rebuffer split wire input output} {
        if {[regexp "^${prefix}\[0-9\]+$" $name]} {
            return repair
        }
    }
    if {$kind eq "register"} {
        return register
    }
    if {$kind eq "logic"} {
        return logic
    }
    return ""
}

set groups {clock_buffer clock_gate register_clock register_data logic hold repair spare physical}
set group_title {
    clock_buffer    "clock buffers and inverters"
    clock_gate      "clock gates"
    register_clock  "registers, clock pin internal"
    register_data   "registers, data and output"
    logic           "combinational logic"
    hold            "hold buffers"
    repair          "repair and port buffers"
    spare           "spare cells"
    physical        "fill, decap and taps"
}
foreach group [concat $groups sram] {
    dict set group_power $group [lrepeat 4 0.0]
    dict set group_count $group 0
}

set cell_power {}
set cell_group {}
set registers {}
set unplaced {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set group [cell_group $cell $name $master]
    if {$group eq ""} {
        lappend unplaced "$name ($master)"
        continue
    }
    set power [sta::instance_power $cell $scene]
    dict set cell_power $name $power
    dict set cell_group $name $group
    if {$group eq "register"} {
        lappend registers $cell
        continue
    }
    dict set group_power $group [lmap sum [dict get $group_power $group] value $power {expr {$sum + $value}}]
    dict incr group_count $group
}
if {[llength $unplaced]} {
    puts "power_breakdown: [llength $unplaced] cells fall in no group:"
    puts [join [lrange $unplaced 0 19] \n]
    error "power_breakdown: [llength $unplaced] cells fall in no group"
}

# Register clock pins
# The clock pin's internal power is what a register draws with its data and output held still.
# Every other pin of the registers is set to no toggling at its own duty, because the clock pin's
# energy tables depend on the data and output states, and the registers are priced again. This
# comes last, since it overrides the run's activity.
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
foreach register $registers {
    set name [get_full_name $register]
    lassign [dict get $cell_power $name] internal switching leakage total
    lassign [sta::instance_power $register $scene] clock_internal
    set clock_power [list $clock_internal 0.0 0.0 $clock_internal]
    set data_power [list [expr {$internal - $clock_internal}] $switching $leakage [expr {$total - $clock_internal}]]
    foreach group {register_clock register_data} power [list $clock_power $data_power] {
        dict set group_power $group [lmap sum [dict get $group_power $group] value $power {expr {$sum + $value}}]
        dict incr group_count $group
    }
}

# Units
# Registers, clock gates and the few other cells that keep their RTL names give their unit
# directly, with the carriers' copies of a unit summed. Cells that synthesis and the repair
# steps named share the units of the pins that they drive, in proportion, so logic that feeds
# two units is split between them. Cells that drive no such pin take the units of their drivers.
set carrier_unit {^g_carrier\[[0-9]+\]\.u_carrier\.(u_[A-Za-z0-9_]+)\.}
set carrier_level {^g_carrier\[[0-9]+\]\.u_carrier\.}
set top_unit {^(u_[A-Za-z0-9_]+)\.}

proc named_unit {name} {
    global carrier_unit carrier_level top_unit
    if {[regexp $carrier_unit $name -> unit]} {
        return $unit
    }
    if {[regexp $carrier_level $name]} {
        return "carrier control"
    }
    if {[regexp $top_unit $name -> unit]} {
        return $unit
    }
    if {[regexp {\$_[A-Z]+} $name]} {
        return "top level"
    }
    return ""
}

# Loads and drivers of each cell, by name, from the database. The database keeps the escapes
# of bus-like names, which the timer's names do not have.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

set loads {}
set drivers {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {![dict exists $cell_group $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    dict lappend loads $name [plain_name [$other getInst]]
                }
            }
        } elseif {[$iterm isInputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    dict lappend drivers $name [plain_name [$other getInst]]
                }
            }
        }
    }
}

set unit_share {}
dict for {name group} $cell_group {
    if {$group eq "physical"} {
        continue
    }
    if {$group eq "clock_buffer"} {
        dict set unit_share $name [dict create "clock tree" 1.0]
        continue
    }
    if {$group eq "spare"} {
        dict set unit_share $name [dict create "spare cells" 1.0]
        continue
    }
    set unit [named_unit $name]
    if {$unit ne ""} {
        dict set unit_share $name [dict create $unit 1.0]
    }
}

proc mean_share {names} {
    global unit_share
    set share {}
    set count 0
    foreach name $names {
        if {![dict exists $unit_share $name]} {
            continue
        }
        incr count
        dict for {unit weight} [dict get $unit_share $name] {
            set sum [expr {[dict exists $share $unit] ? [dict get $share $unit] : 0.0}]
            dict set share $unit [expr {$sum + $weight}]
        }
    }
    if {$count == 0} {
        return {}
    }
    dict map {unit weight} $share {expr {$weight / $count}}
}

# Cells are taken in passes, each pass settling those whose loads are all settled, so a cell's
# share rests on every load that has one. Should a pass settle none, the rest are settled on
# the loads that they have.
set open {}
dict for {name group} $cell_group {
    if {$group ne "physical" && ![dict exists $unit_share $name]} {
        lappend open $name
    }
}
proc settle {name} {
    global loads unit_share settled
    dict set settled $name 1
    set share [mean_share [expr {[dict exists $loads $name] ? [dict get $loads $name] : {}}]]
    if {[dict size $share]} {
        dict set unit_share $name $share
    }
}

set settled {}
while {[llength $open]} {
    set waiting {}
    foreach name $open {
        set pending 0
        foreach load [expr {[dict exists $loads $name] ? [dict get $loads $name] : {}}] {
            if {![dict exists $unit_share $load] && ![dict exists $settled $load]
                    && [dict exists $cell_group $load] && [dict get $cell_group $load] ne "physical"} {
                set pending 1
                break
            }
        }
        if {$pending} {
            lappend waiting $name
        } else {
            settle $name
        }
    }
    if {[llength $waiting] == [llength $open]} {
        foreach name $waiting {
            settle $name
        }
        set waiting {}
    }
    set open $waiting
}

# Cells that reach no named pin take their drivers' units, else count as others
set unnamed {}
dict for {name group} $cell_group {
    if {$group ne "physical" && ![dict exists $unit_share $name]} {
        lappend unnamed $name
    }
}
set progress 1
while {$progress} {
    set progress 0
    set rest {}
    foreach name $unnamed {
        set share [mean_share [expr {[dict exists $drivers $name] ? [dict get $drivers $name] : {}}]]
        if {[dict size $share]} {
            dict set unit_share $name $share
            set progress 1
        } else {
            lappend rest $name
        }
    }
    set unnamed $rest
}
foreach name $unnamed {
    dict set unit_share $name [dict create others 1.0]
}

set unit_power {}
set unit_cells {}
set unit_registers {}
set sram_units {}
dict for {name share} $unit_share {
    set group [dict get $cell_group $name]
    set total [lindex [dict get $cell_power $name] 3]
    if {$group eq "sram"} {
        dict for {unit weight} $share {
            dict incr sram_units $unit
        }
        continue
    }
    dict for {unit weight} $share {
        foreach {table value} [list unit_power [expr {$weight * $total}] unit_cells $weight] {
            if {![dict exists [set $table] $unit]} {
                dict set $table $unit 0.0
            }
            dict set $table $unit [expr {[dict get [set $table] $unit] + $value}]
        }
        if {$group eq "register"} {
            dict incr unit_registers $unit
        }
    }
}

# Sums against report_power
set cells_total 0.0
foreach group $groups {
    set cells_total [expr {$cells_total + [lindex [dict get $group_power $group] 3]}]
}
set units_total 0.0
dict for {unit power} $unit_power {
    set units_total [expr {$units_total + $power}]
}
set tolerance [expr {1e-6 * abs($report_cells) + 1e-12}]
set mismatches {}
foreach {what value} [list groups $cells_total units $units_total] {
    if {abs($value - $report_cells) > $tolerance} {
        lappend mismatches [format "%s add up to %.6f mW against %.6f mW" $what [expr {1e3 * $value}] [expr {1e3 * $report_cells}]]
    }
}
set sram_total [lindex [dict get $group_power sram] 3]
if {abs($sram_total - [dict get $report_groups Macro total]) > $tolerance} {
    lappend mismatches [format "SRAMs add up to %.6f mW against %.6f mW" [expr {1e3 * $sram_total}] [expr {1e3 * [dict get $report_groups Macro total]}]]
}

# Report
proc mw {watts} {
    format %.3f [expr {1e3 * $watts}]
}

set lines {}
lappend lines "layout $::env(POWER_DEF)"
lappend lines "parasitics $::env(POWER_SPEF)"
lappend lines "activity $::env(POWER_ACTIVITY)"
lappend lines "corner TT"
foreach line [split [string trim $annotation] \n] {
    if {[regexp {^(saif|unannotated)\s+\d+$} [string trim $line]]} {
        lappend lines "pins [string trim $line]"
    }
}
lappend lines ""
lappend lines [format "%-32s %7s %10s %10s %10s %10s %7s" group cells internal_mw switching_mw leakage_mw total_mw share_pct]
foreach group $groups {
    lassign [dict get $group_power $group] internal switching leakage total
    lappend lines [format "%-32s %7d %10s %10s %10s %10s %7.2f" [dict get $group_title $group] \
        [dict get $group_count $group] [mw $internal] [mw $switching] [mw $leakage] [mw $total] \
        [expr {100.0 * $total / $cells_total}]]
}
lappend lines [format "%-32s %7s %10s %10s %10s %10s %7.2f" "standard cells" "" "" "" "" [mw $cells_total] 100.0]
lassign [dict get $group_power sram] internal switching leakage total
lappend lines [format "%-32s %7d %10s %10s %10s %10s" "SRAMs, apart" [dict get $group_count sram] \
    [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
set clock_nets [expr {[lindex [dict get $group_power clock_buffer] 1] + [lindex [dict get $group_power clock_gate] 1]}]
lappend lines ""
lappend lines "clock nets [mw $clock_nets] mW, the switching power of the nets that clock buffers and gates drive"
lappend lines "report_power standard cells [mw $report_cells] mW, clock group [mw [dict get $report_groups Clock total]] mW,\
    sequential group [mw [dict get $report_groups Sequential total]] mW"
lappend lines ""
lappend lines [format "%-32s %9s %9s %10s %7s" unit cells registers total_mw share_pct]
foreach {unit power} [lsort -stride 2 -index 1 -real -decreasing $unit_power] {
    set registers_of_unit [expr {[dict exists $unit_registers $unit] ? [dict get $unit_registers $unit] : 0}]
    lappend lines [format "%-32s %9.0f %9d %10s %7.2f" $unit [dict get $unit_cells $unit] $registers_of_unit \
        [mw $power] [expr {100.0 * $power / $units_total}]]
}
lappend lines [format "%-32s %9s %9s %10s %7.2f" "standard cells" "" "" [mw $units_total] 100.0]
dict for {unit count} $sram_units {
    lappend lines "SRAMs in $unit: $count, [mw $sram_total] mW in all, apart"
}

puts [join $lines \n]
if {[llength $mismatches]} {
    error "power_breakdown: [join $mismatches {; }]"
}
set report [open $::env(POWER_BREAKDOWN) w]
puts $report [join $lines \n]
close $report
