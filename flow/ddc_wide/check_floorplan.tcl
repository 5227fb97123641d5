# ddc_wide floorplan and scan targets, held against a placed or routed DEF

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]
source [file join [file dirname [info script]] pin_table.tcl]
set table [read_pin_table $pin_table]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAULT $text"
}
proc um {value} {
    expr {double($value) / $::dbu}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline
# Die and core are the base design's, as its pin table gives them.
set aspect [expr {$core_height / $core_width}]
puts [format "FIGURE core %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]
foreach {name box} [list die $die core $core] {
    set layout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [um $value]}]
    if {$layout ne [lmap value [dict get $table $name] {format %.3f $value}]} {
        fault "the $name is $layout, the base design's [dict get $table $name]"
    }
}

# Utilization
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "FIGURE utilization %.3f (cells %.0f um2, SRAMs %.0f um2)" $utilization $cell_area $macro_area]
if {$utilization < $start_utilization - 0.02 || $utilization > $start_utilization + 0.08} {
    fault [format "utilization %.3f, planned %.2f at the start" $utilization $start_utilization]
}

# Keep-outs
# No row and no standard cell comes within the halo of an SRAM.
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set keepouts {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list [$macro getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
proc intrudes {x0 y0 x1 y1} {
    foreach keepout $::keepouts {
        lassign $keepout name kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
            return $name
        }
    }
    return ""
}
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set macro [intrudes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$macro ne "" && [incr intruders] <= 10} {
        fault "row [$row getName] runs into the halo of $macro"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set macro [intrudes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$macro ne "" && [incr intruders] <= 10} {
        fault "cell [$inst getName] lies within the halo of $macro"
    }
}

# Pins
# The link port and clk_dsp take the west edge on M4, the AXI port the east edge on M4, and
# APB, frame strobe, resets and test the north edge on M5. The M9 straps are the supply pins.
proc planned_edge {name} {
    foreach {edge patterns} {west {clk_dsp link_*} east {m_axis_*}
            north {apb_* pclk presetn frame_strobe dsp_rst_n scan_* test_mode}} {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $edge
            }
        }
    }
    return ""
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "M9"} {
                    fault "supply pin $name is on $layer"
                }
                continue
            }
            if {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
            } else {
                set edge south
            }
            set planned [planned_edge $name]
            set planned_layer [expr {$planned eq "north" ? $north_layer : $side_layer}]
            if {$edge ne $planned || $layer ne $planned_layer} {
                fault "pin $name is on the $edge edge on $layer, planned $planned on $planned_layer"
            }
            if {$name eq "clk_dsp" && abs([$box yCenter] - [$die yCenter]) > 0.02 * [$die dy]} {
                fault [format "clk_dsp is %.1f um from mid-height" [um [expr {[$box yCenter] - [$die yCenter]}]]]
            }
        }
    }
}

# Pins as the base design's
# Every pin, supplies included, has exactly the layer and shapes of the base design's pin of the
# same name, and the layout has no other pin.
foreach pin [dict get $table pins] {
    lassign $pin name direction use layer x y orient status x_min y_min x_max y_max
    dict lappend planned_pins $name [list $direction $layer [expr {round(($x + $x_min) * $dbu)}] \
        [expr {round(($y + $y_min) * $dbu)}] [expr {round(($x + $x_max) * $dbu)}] [expr {round(($y + $y_max) * $dbu)}]]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$bterm getIoType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![dict exists $planned_pins $name]} {
        fault "pin $name is not in the base design"
    } elseif {[lsort $shapes] ne [lsort [dict get $planned_pins $name]]} {
        fault "pin $name is [lsort $shapes], the base design's [lsort [dict get $planned_pins $name]]"
    }
    dict unset planned_pins $name
}
foreach name [dict keys $planned_pins] {
    fault "the base design's pin $name is missing"
}

# SRAM columns
# Carriers 0 and 3 stand in the west column with their pins facing east, carriers 1 and 2 in
# the east column with their pins facing west. Carriers 0 and 1 are the top pair, against the
# core's north edge, and carriers 3 and 2 the bottom pair, against its south edge, each within
# one row of its halo's edge. The columns face each other across the channel, and the east
# column leaves the east band free.
set stripe_height [expr {$core_height / 4}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach macro $macros {
    set name [$macro getName]
    if {[[$macro getMaster] getName] ne $sram_master || ![regexp {g_carrier\\?\[(\d)\\?\]} $name -> carrier]
            || $carrier > 3 || [info exists sram($carrier)]} {
        fault "macro $name is not the one $sram_master of a carrier"
        continue
    }
    set sram($carrier) $macro
    set box [$macro getBBox]
    set master [$macro getMaster]
    set orient [$macro getOrient]
    if {$orient ni {R0 MX MY R180}} {
        fault "SRAM $name is turned to $orient, so its pin edge runs east-west"
        continue
    }
    set pin_x {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    lappend pin_x [$geometry xCenter]
                }
            }
        }
    }
    # Pin side in the macro's own frame, flipped for MY and R180
    set pins_east [expr {[tcl::mathfunc::max {*}$pin_x] > [$master getWidth] / 2}]
    if {$orient in {MY R180}} {
        set pins_east [expr {!$pins_east}]
    }
    set facing [expr {$pins_east ? "east" : "west"}]
    set column [expr {$carrier in {0 3} ? "west" : "east"}]
    set planned [expr {$column eq "west" ? "east" : "west"}]
    if {$facing ne $planned} {
        fault "SRAM $name ($orient) has its pins facing $facing, planned $planned"
    }
    lappend columns($column) $carrier

    if {$carrier in {0 1}} {
        set gap [expr {[$core yMax] - [$box yMax]}]
        set edge north
    } else {
        set gap [expr {[$box yMin] - [$core yMin]}]
        set edge south
    }
    if {$gap < $halo_y || $gap >= $halo_y + $row_height} {
        fault [format "SRAM %s is %.3f um from the core's %s edge, planned its halo and less than a row" $name [um $gap] $edge]
    }
    set stripe_top [expr {[um [$core yMax]] - $carrier * $stripe_height}]
    puts [format "FIGURE carrier %d SRAM %s %s at %.3f %.3f, %+.2f um from its stripe's centre" $carrier $name $orient \
        [um [$box xMin]] [um [$box yMin]] [expr {[um [$box yCenter]] - ($stripe_top - $stripe_height / 2)}]]
}
if {[array size sram] == 4 && [llength $macros] == 4} {
    foreach {upper lower} {0 3 1 2} {
        if {[[$sram($upper) getBBox] xMin] != [[$sram($lower) getBBox] xMin]} {
            fault "the SRAMs of carriers $upper and $lower do not stand in one column"
        }
    }
    foreach {left right} {0 1 3 2} {
        if {[[$sram($left) getBBox] yMin] != [[$sram($right) getBBox] yMin]} {
            fault "the SRAMs of carriers $left and $right are not level"
        }
    }
    set west_edge [[$sram(0) getBBox] xMax]
    set east_edge [[$sram(1) getBBox] xMin]
    set channel [um [expr {$east_edge - $west_edge}]]
    set band [um [expr {[$core xMax] - [[$sram(1) getBBox] xMax]}]]
    puts [format "FIGURE channel %.2f um, east band %.2f um" $channel $band]
    if {abs($channel - $sram_channel) > 0.5} {
        fault [format "the channel between the SRAM columns is %.2f um, planned %.1f" $channel $sram_channel]
    }
    if {abs($band - $east_band) > 0.5} {
        fault [format "the east band is %.2f um, planned %.1f" $band $east_band]
    }
    set sram_west [expr {[[$sram(0) getBBox] xMin] - $halo_x}]
    set sram_east [expr {[[$sram(1) getBBox] xMax] + $halo_x}]
} else {
    fault "found [llength $macros] macros, planned one $sram_master for each of the four carriers"
}

# Routing layers
# Signals stay on M1 to M7, and M8 and M9 carry only the supplies, whose straps reach M9.
lassign [split $signal_layers -] lowest highest
set top_signal [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
if {[[[ord::get_db_tech] findLayer $highest] getRoutingLevel] > $top_signal} {
    fault "the flow routes signals up to $highest"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach layer {M8 M9} {
            set found($layer) 0
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set found([[$box getTechLayer] getName]) 1
            }
        }
        if {!$found(M8) || !$found(M9)} {
            fault "supply [$net getName] has no straps on M8 and M9"
        }
    } elseif {[$net getWire] ne "NULL"} {
        foreach shape [[$net getWire] getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
                fault "signal [$net getName] is routed on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}

# Scan chains
# Eight chains run from scan_in[k] to scan_out[k] through SI and QN, across any buffers that
# placement and repair put in. Chains 0 to 6 are on clk_dsp and balanced, chain 7 is on pclk,
# and a synchronizer's first stage feeds only its second, so no chain ends on it.
proc through_buffers {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend ends {*}[through_buffers [$output getNet]]
                }
            }
        } else {
            lappend ends [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ends [list port $bterm]
        }
    }
    return $ends
}
proc clock_root {net} {
    set name [$net getName]
    if {![info exists ::clock_of_net($name)]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            set ::clock_of_net($name) [[lindex [$net getBTerms] 0] getName]
        } else {
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            set ::clock_of_net($name) [clock_root [[$driver findITerm $input] getNet]]
        }
    }
    return $::clock_of_net($name)
}
proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list port [lindex [$net getBTerms] 0]]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# A synchronizer's first stage samples an asynchronous pin or a flop of the other clock.
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [driver_through_buffers [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port" && [$source getName] in $async_inputs
            || $kind eq "pin" && [string match SDFH* [[[$source getInst] getMaster] getName]]
            && [clock_root [[[$source getInst] findITerm CLK] getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]} {
        lappend first_stages $inst
    }
}
puts "FIGURE synchronizer first stages [llength $first_stages]"

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set flops {}
    set last ""
    while {$net ne "NULL"} {
        set loads {}
        foreach end [through_buffers $net] {
            lassign $end kind object
            if {$kind eq "port" && [$object getName] eq "scan_out\[$chain\]"
                    || $kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
                lappend loads $end
            }
        }
        if {[llength $loads] != 1} {
            fault "chain $chain splits or stops after [llength $flops] flops ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            break
        }
        set last [$load getInst]
        lappend flops $last
        if {[llength $flops] > 100000} {
            fault "chain $chain loops"
            break
        }
        set net [[$last findITerm QN] getNet]
    }
    if {$last eq ""} {
        fault "chain $chain has no flops"
        continue
    }
    set clocks [lsort -unique [lmap flop $flops {clock_root [[$flop findITerm CLK] getNet]}]]
    set planned [expr {$chain == 7 ? "pclk" : "clk_dsp"}]
    if {$clocks ne $planned} {
        fault "chain $chain is clocked by $clocks, planned $planned"
    }
    if {$last in $first_stages} {
        fault "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "FIGURE chain $chain $planned [llength $flops] flops"
    if {$chain < 7} {
        lappend lengths [llength $flops]
    }
    foreach flop $flops {
        set on_chain([$flop getName]) $chain
    }
}
if {[llength $lengths] == 7 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 4} {
    fault "clk_dsp chains are unbalanced: $lengths flops"
}
foreach inst $first_stages {
    set loads [lsort -unique [lmap end [through_buffers [[$inst findITerm QN] getNet]] {
        lassign $end kind object
        expr {$kind eq "port" ? [$object getName] : [[$object getInst] getName]}
    }]]
    if {[llength $loads] != 1} {
        fault "synchronizer stage [$inst getName] feeds [llength $loads] cells"
    }
}

# Scan flops off the chains
# Every scan flop is on a chain but the free spare flops, whose clocks are tied until an ECO
# wires them in. The table of spares comes from the flow, and each of them lies west of the
# SRAM columns or in the east band, out of the halos and the channel.
set spares {}
if {[info exists ::env(CHECK_SPARES)]} {
    set spares [read_spare_table $::env(CHECK_SPARES)]
    puts "FIGURE [dict size $spares] spare cells skipped, listed in $::env(CHECK_SPARES)"
}
set off_chain 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists on_chain($name)]
            && ![dict exists $spares $name] && [incr off_chain] <= 10} {
        fault "scan flop $name is on no chain"
    }
}
if {$off_chain > 10} {
    fault "$off_chain scan flops are on no chain"
}
dict for {name master} $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        fault "spare $name of the table is not in the layout as $master"
    } elseif {[info exists sram_west] && [[$inst getBBox] xMax] > $sram_west && [[$inst getBBox] xMin] < $sram_east} {
        fault "spare $name lies in an SRAM column, its halo or the channel"
    }
}

if {[llength $faults]} {
    error "[llength $faults] faults against the floorplan and scan plan"
}
puts "PASS floorplan and scan plan"
