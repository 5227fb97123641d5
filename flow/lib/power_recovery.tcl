# Power recovery by slack on a placed or routed layout

# Cells that recovery leaves alone: the clock network, hold buffers and spares. Hold buffers
# are sized for the hold margin, and the worst hold sits on scan hops whose capture clock
# trails, so a few picoseconds on a clock buffer break it.
proc recovery_protected {cell} {
    set name [get_full_name $cell]
    if {[string match hold* $name] || [string match spare_* $name]} {
        return 1
    }
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
        return 1
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            return 1
        }
    }
    return 0
}

# Worst slack of a cell's pins, clock pins aside
proc cell_slack {cell side} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc recovery_slacks {} {
    set slacks {}
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        dict set slacks $corner max [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        dict set slacks $corner min [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
    return $slacks
}

proc recovery_limit_misses {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc recovery_report {title} {
    set slacks [recovery_slacks]
    set words {}
    foreach corner $::corners {
        lappend words [format "%s setup %.1f ps hold %.1f ps" $corner [dict get $slacks $corner max] [dict get $slacks $corner min]]
    }
    puts "$title: [join $words {, }], [recovery_limit_misses] slew and capacitance misses"
}

# Floors for setup and hold at every corner and for the count of slew and capacitance misses.
# A floor is never above what the layout had before recovery, so a layout that starts under a
# margin is held where it was.
proc recovery_floors {setup_margin hold_margin} {
    set slacks [recovery_slacks]
    set floors {}
    foreach corner $::corners {
        dict set floors $corner max [expr {min($setup_margin, [dict get $slacks $corner max])}]
        dict set floors $corner min [expr {min($hold_margin, [dict get $slacks $corner min])}]
    }
    dict set floors limits [recovery_limit_misses]
    return $floors
}

# Timing first, since the limit count takes as long and most failing groups fail on slack
proc recovery_meets {floors} {
    set slacks [recovery_slacks]
    foreach corner $::corners {
        foreach side {max min} {
            if {[dict get $slacks $corner $side] < [dict get $floors $corner $side]} {
                return 0
            }
        }
    }
    expr {[recovery_limit_misses] <= [dict get $floors limits]}
}

# Swaps a list of {cell master} pairs and keeps them if the layout still meets its floors.
# A group that fails is halved and each half tried again, down to single cells.
proc recovery_try {swaps floors} {
    if {![llength $swaps]} {
        return 0
    }
    set undo {}
    foreach swap $swaps {
        lassign $swap cell master
        set old_master [get_property $cell ref_name]
        if {[replace_cell $cell $master]} {
            lappend undo [list $cell $old_master]
        }
    }
    if {[recovery_meets $floors]} {
        return [llength $swaps]
    }
    foreach swap $undo {
        replace_cell {*}$swap
    }
    if {[llength $swaps] == 1} {
        return 0
    }
    set half [expr {[llength $swaps] / 2}]
    set kept [recovery_try [lrange $swaps 0 [expr {$half - 1}]] $floors]
    incr kept [recovery_try [lrange $swaps $half end] $floors]
    return $kept
}

# Tries each candidate {cell master slack} in turn, registers first, since their clock pins draw
# power on every clock edge whatever their data do, then the rest from the most slack down.
# Groups grow while they pass whole and shrink where cells begin to fail.
proc recovery_apply {registers others setup_margin floors start_group} {
    set changed 0
    foreach candidates [list $registers $others] {
        set candidates [lsort -real -decreasing -index 2 $candidates]
        set group $start_group
        set first 0
        while {$first < [llength $candidates]} {
            set swaps {}
            foreach entry [lrange $candidates $first [expr {$first + $group - 1}]] {
                lassign $entry cell master
                if {[cell_slack $cell max] >= $setup_margin} {
                    lappend swaps [list $cell $master]
                }
            }
            incr first $group
            set kept [recovery_try $swaps $floors]
            incr changed $kept
            if {$kept == [llength $swaps]} {
                set group [expr {min(8 * $start_group, 2 * $group)}]
            } else {
                set group [expr {max($start_group / 8, $group / 2)}]
            }
        }
    }
    return $changed
}

# Threshold swap by slack
# Cells of the given threshold flavours go to the target flavour of the same footprint, so no
# cell moves and no wire changes. Every group of swaps is timed at every corner and kept only
# if setup, hold and the slew and capacitance limits hold their floors. The target flavour's
# Liberty must be read at every corner.
#   recover_vt_swap -setup_margin 25 -hold_margin 12
#   recover_vt_swap -setup_margin 25 -hold_margin 12 -from R -to SRAM
proc recover_vt_swap {args} {
    set options [dict merge {-setup_margin 0 -hold_margin 0 -from {SL L} -to R -group 500} $args]
    set from [dict get $options -from]
    set to [dict get $options -to]
    set setup_margin [dict get $options -setup_margin]
    set floors [recovery_floors $setup_margin [dict get $options -hold_margin]]
    recovery_report "threshold swap, before"

    set registers {}
    set others {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![regexp {^(.*_)([A-Z]+)$} $master -> base flavour] || $flavour ni $from} {
            continue
        }
        if {![llength [get_lib_cells -quiet */$base$to]] || [recovery_protected $cell]} {
            continue
        }
        set slack [cell_slack $cell max]
        if {$slack < $setup_margin} {
            continue
        }
        if {[get_property $cell is_sequential]} {
            lappend registers [list $cell $base$to $slack]
        } else {
            lappend others [list $cell $base$to $slack]
        }
    }
    puts "threshold swap: [llength $registers] registers and [llength $others] other cells with slack"

    set swapped [recovery_apply $registers $others $setup_margin $floors [dict get $options -group]]
    puts "threshold swap: $swapped cells changed to flavour $to"
    recovery_report "threshold swap, after"
    return $swapped
}

# Drive strengths of each cell family, smallest first, from the names of the usable cells
# (INVx2_ASAP7_75t_R is size 2 of family INV, flavour R, and NAND2xp5 size 0.5)
proc drive_families {} {
    set families {}
    foreach lib_cell [get_lib_cells */*] {
        set name [get_property $lib_cell name]
        if {[get_property $lib_cell dont_use]
                || ![regexp {^([A-Z0-9]+?)x([0-9]*)p?([0-9]*)f?(_.*)$} $name -> family whole fraction flavour]} {
            continue
        }
        set size [expr {double([scan "0$whole" %d]) + ($fraction eq "" ? 0.0 : double("0.$fraction"))}]
        dict set families $family$flavour $name [list $size [get_property $lib_cell area]]
    }
    dict map {family members} $families {
        lsort -real -index {1 0} -stride 2 $members
    }
}

# Downsizing by slack
# Each cell with slack goes to the next smaller drive of its family that is no larger in area,
# and is kept on the same terms as a threshold swap. Rounds repeat this from the new sizes. The
# new cells' pins stand elsewhere, so on a routed layout the caller must route the nets of the
# changed cells again (release_changed_nets), and should aim a few picoseconds above the setup
# that it needs: the rerouted nets of run 013 lost 1 ps at SS.
#   recover_downsize -setup_margin 28 -hold_margin 12
proc recover_downsize {args} {
    set options [dict merge {-setup_margin 0 -hold_margin 0 -rounds 2 -group 500} $args]
    set setup_margin [dict get $options -setup_margin]
    set floors [recovery_floors $setup_margin [dict get $options -hold_margin]]
    recovery_report "downsizing, before"

    set families [drive_families]
    set family_of {}
    dict for {family members} $families {
        foreach {name size_area} $members {
            dict set family_of $name $family
        }
    }

    set resized 0
    for {set round 1} {$round <= [dict get $options -rounds]} {incr round} {
        set registers {}
        set others {}
        foreach cell [get_cells *] {
            set master [get_property $cell ref_name]
            if {![dict exists $family_of $master] || [recovery_protected $cell]} {
                continue
            }
            set members [dict get $families [dict get $family_of $master]]
            set index [lsearch -exact $members $master]
            if {$index < 2} {
                continue
            }
            lassign [lindex $members [expr {$index + 1}]] size area
            set target ""
            for {set other [expr {$index - 2}]} {$other >= 0} {incr other -2} {
                lassign [lindex $members [expr {$other + 1}]] other_size other_area
                if {$other_size < $size && $other_area <= $area} {
                    set target [lindex $members $other]
                    break
                }
            }
            if {$target eq ""} {
                continue
            }
            set slack [cell_slack $cell max]
            if {$slack < $setup_margin} {
                continue
            }
            if {[get_property $cell is_sequential]} {
                lappend registers [list $cell $target $slack]
            } else {
                lappend others [list $cell $target $slack]
            }
        }
        puts "downsizing round $round: [llength $registers] registers and [llength $others] other cells with slack"
        set changed [recovery_apply $registers $others $setup_margin $floors [dict get $options -group]]
        puts "downsizing round $round: $changed cells made smaller"
        incr resized $changed
        if {$changed == 0} {
            break
        }
    }
    recovery_report "downsizing, after"
    return $resized
}
