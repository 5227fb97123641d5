# Spare-cell clusters for metal-only ECOs, and the table of the free ones

proc spare_name_pattern {} {
    return "${::spare_prefix}_*"
}

proc spare_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A spare is free while its signal inputs hang on spare ties and its output is open, or for a
# tie, reaches only other spares. An ECO that wires one in takes it out of the table.
proc spare_is_free {inst} {
    set pattern [spare_name_pattern]
    set tie [string match TIE* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getBTerms]]} {
                return 0
            }
            foreach load [$net getITerms] {
                if {$load ne $iterm && (!$tie || ![string match $pattern [[$load getInst] getName]])} {
                    return 0
                }
            }
        } else {
            set driver [spare_driver $net]
            if {$driver eq "" || ![string match $pattern [[$driver getInst] getName]]
                    || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                return 0
            }
        }
    }
    return 1
}

proc insert_spare_cells {} {
    global spare_prefix spare_pitch spare_mix spare_vt spare_tie_loads sram_master macro_halo_x macro_halo_y
    global dont_use_cells filler_cells tap_cell
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    # Masters
    set cluster_masters {}
    foreach {base count} $spare_mix {
        set name ${base}_ASAP7_75t_$spare_vt
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} {
                error "spares: $name is barred by the dont_use pattern $pattern"
            }
        }
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        lappend cluster_masters $master $count
    }
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_$spare_vt]

    # Free area
    # East of the west SRAM column's halo lie the columns and the channel between them, where no
    # spare goes, and the east band beyond the east column's halo. The grid covers the core west
    # of the columns, and one column of clusters runs down the middle of the east band.
    set sram_west {}
    set sram_east {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend sram_west [[$inst getBBox] xMin]
            lappend sram_east [[$inst getBBox] xMax]
        }
    }
    if {[llength $sram_west] == 0} {
        error "spares: no $sram_master in the layout"
    }
    set west [$core xMin]
    set east [expr {[tcl::mathfunc::min {*}$sram_west] - round($macro_halo_x * $dbu)}]
    set band_west [expr {[tcl::mathfunc::max {*}$sram_east] + round($macro_halo_x * $dbu)}]
    set south [$core yMin]
    set north [$core yMax]
    set columns [expr {int(ceil(($east - $west) / ($spare_pitch * $dbu)))}]
    set rows [expr {int(ceil(($north - $south) / ($spare_pitch * $dbu)))}]
    set step_x [expr {double($east - $west) / $columns}]
    set step_y [expr {double($north - $south) / $rows}]
    set grid {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend grid [list [expr {$west + ($column + 0.5) * $step_x}] [expr {$south + ($row + 0.5) * $step_y}] \
                $west $south $east $north 4]
        }
    }
    for {set row 0} {$row < $rows} {incr row} {
        lappend grid [list [expr {($band_west + [$core xMax]) / 2.0}] [expr {$south + ($row + 0.5) * $step_y}] \
            $band_west $south [$core xMax] $north 6]
    }

    # A block whose SRAMs do not stand in columns gives its own grid: a centre, the area that
    # holds the cluster and its lanes for each point.
    if {[info procs block_spare_grid] ne ""} {
        set grid [block_spare_grid]
    }

    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]

    # Clusters
    # Each tie holds at most spare_tie_loads input pins and sits ahead of the cells it holds.
    # Flop clocks are tied low like the other inputs, so that no spare loads the clock tree.
    set spares {}
    set members {}
    set bounds {}
    set tie_nets {}
    set cluster 0
    foreach point $grid {
        lassign $point centre_x centre_y area_west area_south area_east area_north lanes
        set tag [format "%s_%02d" $spare_prefix $cluster]
        set sequence {}
        set tie_count 0
        set tie_loads $spare_tie_loads
        foreach {master count} $cluster_masters {
            set base [string tolower [regsub {_ASAP7_75t_.*$} [$master getName] ""]]
            for {set k 0} {$k < $count} {incr k} {
                set inst [odb::dbInst_create $block $master ${tag}_${base}_$k]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
                        continue
                    }
                    if {$tie_loads == $spare_tie_loads} {
                        set tie [odb::dbInst_create $block $tie_master ${tag}_tielo_$tie_count]
                        set tie_net [odb::dbNet_create $block ${tag}_tie_$tie_count]
                        [$tie findITerm L] connect $tie_net
                        lappend sequence $tie
                        lappend tie_nets $tie_net
                        incr tie_count
                        set tie_loads 0
                    }
                    $iterm connect $tie_net
                    incr tie_loads
                }
                lappend sequence $inst
            }
        }

        # Four rows of cells centred on the grid point, six in a narrow band
        set total 0
        foreach inst $sequence {
            incr total [[$inst getMaster] getWidth]
        }
        set limit [expr {$total / double($lanes)}]
        set x0 [expr {$west + round(($centre_x - $limit / 2 - $west) / $site_width) * $site_width}]
        set y [expr {$south + round(($centre_y - $lanes / 2 * $row_height - $south) / $row_height) * $row_height}]
        set x $x0
        foreach inst $sequence {
            set width [[$inst getMaster] getWidth]
            if {$x > $x0 && $x + $width > $x0 + $limit} {
                set x $x0
                incr y $row_height
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x $width
        }
        lappend spares {*}$sequence
        dict set members $cluster $sequence
        dict set bounds $cluster [list $area_west $area_south $area_east $area_north]
        incr cluster
    }
    global_connect

    # Legalize, then hold the spares where they landed
    # They are FIRM, so later legalization leaves them in place. Ties and gates are dont_touch
    # against repair, but flops are not: a dont_touch flop stops the tree builder.
    set wanted {}
    foreach inst $spares {
        lappend wanted [$inst getLocation]
    }
    detailed_placement
    set moved 0
    set area_of {}
    dict for {number sequence} $members {
        foreach inst $sequence {
            dict set area_of [$inst getName] [dict get $bounds $number]
        }
    }
    foreach inst $spares location $wanted {
        lassign $location x y
        lassign [$inst getLocation] new_x new_y
        set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
        $inst setPlacementStatus FIRM
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        lassign [dict get $area_of [$inst getName]] area_west area_south area_east area_north
        set box [$inst getBBox]
        if {[$box xMin] < $area_west || [$box xMax] > $area_east || [$box yMin] < $area_south || [$box yMax] > $area_north} {
            error "spares: [$inst getName] was legalized out of its cluster's area"
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }

    # Cluster centres after legalization
    set centres {}
    set area 0.0
    dict for {number sequence} $members {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $sequence {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + [$box xCenter]}]
            set sum_y [expr {$sum_y + [$box yCenter]}]
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        }
        lappend centres [expr {$sum_x / [llength $sequence]}] [expr {$sum_y / [llength $sequence]}]
    }

    # Farthest point of the free area, and of the channel and east band, from a cluster centre
    set halos {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            set box [$inst getBBox]
            lappend halos [list [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
                [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
        }
    }
    set farthest_free 0.0
    set farthest_east 0.0
    for {set px [expr {$west + $dbu / 2}]} {$px < [$core xMax]} {incr px $dbu} {
        for {set py [expr {$south + $dbu / 2}]} {$py < $north} {incr py $dbu} {
            set inside 0
            foreach halo $halos {
                lassign $halo hx0 hy0 hx1 hy1
                if {$px > $hx0 && $px < $hx1 && $py > $hy0 && $py < $hy1} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                continue
            }
            set nearest Inf
            foreach {cx cy} $centres {
                set nearest [expr {min($nearest, hypot($px - $cx, $py - $cy))}]
            }
            if {$px < $east} {
                set farthest_free [expr {max($farthest_free, $nearest)}]
            } else {
                set farthest_east [expr {max($farthest_east, $nearest)}]
            }
        }
    }

    set physical [concat $filler_cells $tap_cell]
    set placed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $physical} {
            incr placed
        }
    }
    if {[info procs block_spare_grid] ne ""} {
        puts "spares: $cluster clusters on the block's grid"
    } else {
        puts [format "spares: %d clusters, a %d x %d grid %.2f x %.2f um apart over x %.2f to %.2f um and %d in the east band" \
            $cluster $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] \
            [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] $rows]
    }
    puts [format "spares: %d cells (%d a cluster, %d ties), %.1f um2, %.2f%% of %d placed cells" \
        [llength $spares] [expr {[llength $spares] / $cluster}] [llength $tie_nets] $area \
        [expr {100.0 * [llength $spares] / $placed}] $placed]
    puts [format "spares: legalization moved a spare by up to %.2f um" [expr {double($moved) / $dbu}]]
    puts [format "spares: farthest point %.1f um from a cluster west of the SRAMs, %.1f um in the channel, the east band and between the SRAMs" \
        [expr {$farthest_free / $dbu}] [expr {$farthest_east / $dbu}]]
    puts [format "spares: farthest core point outside the SRAM halos %.1f um from a cluster" \
        [expr {max($farthest_free, $farthest_east) / $dbu}]]
}

proc write_spare_table {path stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pattern [spare_name_pattern]
    set lines {}
    set used 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        if {![spare_is_free $inst]} {
            incr used
            continue
        }
        lassign [$inst getLocation] x y
        lappend lines [format "%-26s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set out [open $path w]
    puts $out "# Generated by flow/lib/spares.tcl from $stage of $::design_top: free spare cells for metal-only ECOs"
    puts $out "# Lower-left corner in um. Inputs are tied within the cluster and outputs are open."
    puts $out [format "%-26s %-22s %9s %9s" instance master x y]
    puts $out [join $lines "\n"]
    close $out
    puts "spares: [llength $lines] free spare cells in $path, $used wired in"
}

# Free spares of a table, as a dict of instance to master. A missing or unreadable table is
# an error, so that a check given one never passes without it.
proc read_spare_table {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "spare table $path is missing or unreadable"
    }
    set stream [open $path]
    set lines [split [read $stream] "\n"]
    close $stream
    if {![string match "# Generated by flow/lib/spares.tcl *" [lindex $lines 0]]} {
        error "$path:1: not a spare table"
    }
    set spares {}
    set header 0
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
            continue
        }
        if {$words eq {instance master x y}} {
            incr header
            continue
        }
        if {$header != 1 || [llength $words] != 4 || ![string is double -strict [lindex $words 2]]
                || ![string is double -strict [lindex $words 3]]} {
            error "$path:$number: cannot read '$line'"
        }
        dict set spares [lindex $words 0] [lindex $words 1]
    }
    if {$header != 1} {
        error "$path: no column header"
    }
    return $spares
}
