# ddc_landscape floorplan and scan targets, held against a placed or routed DEF

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]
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

# Outline
# The slot's die, and the core inside the base design's margins, long side east-west
set die_size [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]]
set planned_die [format "%.3f x %.3f" [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
puts [format "FIGURE die %s um, core %.3f x %.3f um, aspect %.3f" $die_size $core_width $core_height \
    [expr {$core_width / $core_height}]]
if {$die_size ne "200.988 x 127.170" || $die_size ne $planned_die} {
    fault "the die is $die_size um, the slot's 200.988 x 127.170 um (settings $planned_die)"
}
if {[um [$core xMin]] != $core_margin || [um [$core yMin]] != $core_margin
        || abs([um [$core dx]] - $core_width) > 1e-6 || abs([um [$core dy]] - $core_height) > 1e-6} {
    fault "the core is not $core_width x $core_height um at $core_margin um from the die's corner"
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
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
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
# The link port and clk_dsp take the west edge on M4, clk_dsp and the link port within 20 um of
# mid-height. The AXI port takes the east edge on M4, level with the middle band between the
# SRAM rows, and APB, frame strobe, resets and test the north edge on M5, above the west part.
# The M9 straps are the supply pins.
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
set pin_boxes {}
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
            if {$edge eq "west" && abs([$box yCenter] - [$die yCenter]) > 20 * $dbu} {
                fault [format "pin %s is %.1f um from mid-height" $name [um [expr {[$box yCenter] - [$die yCenter]}]]]
            }
            lappend pin_boxes [list $name $edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# SRAM rows
# Carriers 0 and 1 stand against the core's north edge and carriers 3 and 2 against its south
# edge, carriers 0 and 3 in the west pairs. In each pair bank 0 is the west macro with its pins
# facing east and bank 1 the east macro with its pins facing west, level with each other, across
# the planned channel. The east pairs leave the east band free, the two pairs of a row stand
# halo to halo, and the south row is flipped north-south (read data pins up), so that both rows'
# read data pins face the middle band.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set planned_row {0 north 1 north 2 south 3 south}
array set planned_pair {0 west 1 east 2 east 3 west}
foreach macro $macros {
    set name [$macro getName]
    if {[[$macro getMaster] getName] ne $sram_master || ![regexp {g_carrier\\?\[(\d)\\?\].*u_bank(\d)} $name -> carrier bank]
            || $carrier > 3 || $bank > 1 || [info exists sram($carrier,$bank)]} {
        fault "macro $name is not one of the banks of a carrier"
        continue
    }
    set sram($carrier,$bank) $macro
    set box [$macro getBBox]
    set master [$macro getMaster]
    set orient [$macro getOrient]
    if {$orient ni {R0 MX MY R180}} {
        fault "SRAM $name is turned to $orient, so its pin edge runs east-west"
        continue
    }

    # Pin side and read data end in the macro's own frame, flipped for the orientation
    set pin_x {}
    set read_y {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    lappend pin_x [$geometry xCenter]
                    if {[string match rd_out* [$mterm getName]]} {
                        lappend read_y [$geometry yCenter]
                    }
                }
            }
        }
    }
    set pins_east [expr {[tcl::mathfunc::max {*}$pin_x] > [$master getWidth] / 2}]
    set read_up [expr {[tcl::mathfunc::min {*}$read_y] > [$master getHeight] / 2}]
    if {$orient in {MY R180}} {
        set pins_east [expr {!$pins_east}]
    }
    if {$orient in {MX R180}} {
        set read_up [expr {!$read_up}]
    }
    set facing [expr {$pins_east ? "east" : "west"}]
    set planned [expr {$bank == 0 ? "east" : "west"}]
    if {$facing ne $planned} {
        fault "SRAM $name ($orient) has its pins facing $facing, planned $planned"
    }
    set row [expr {[$box yCenter] > [$core yCenter] ? "north" : "south"}]
    if {$row ne $planned_row($carrier)} {
        fault "SRAM $name stands in the $row row, planned $planned_row($carrier)"
    }
    set read_end [expr {$read_up ? "north" : "south"}]
    set towards [expr {$row eq "north" ? "south" : "north"}]
    if {$read_end ne $towards} {
        fault "SRAM $name ($orient) has its read data pins at its $read_end end, away from the middle band"
    }
    set edge_gap [expr {$row eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    if {$edge_gap < $halo_y || $edge_gap >= $halo_y + $row_height} {
        fault [format "SRAM %s stands %.2f um from the core's %s edge, planned its halo within a row" $name [um $edge_gap] $row]
    }
}
set band_south ""
set band_north ""
if {[array size sram] == 8} {
    foreach carrier {0 1 2 3} {
        set west [$sram($carrier,0) getBBox]
        set east [$sram($carrier,1) getBBox]
        set channel [um [expr {[$east xMin] - [$west xMax]}]]
        puts [format "FIGURE carrier %d pair at x %.2f to %.2f um, channel %.2f um" $carrier \
            [um [$west xMin]] [um [$east xMax]] $channel]
        if {abs($channel - $sram_channel) > 0.5} {
            fault [format "the channel of carrier %d's pair is %.2f um, planned %.1f" $carrier $channel $sram_channel]
        }
        if {[$west yMin] != [$east yMin]} {
            fault "the banks of carrier $carrier are not level"
        }
        set pair_box($carrier) [list [$west xMin] [$west yMin] [$east xMax] [$east yMax]]
    }
    foreach {west_carrier east_carrier} {0 1 3 2} {
        set gap [um [expr {[lindex $pair_box($east_carrier) 0] - [lindex $pair_box($west_carrier) 2]}]]
        if {$gap < 0} {
            fault "carrier $west_carrier's pair is not west of carrier $east_carrier's"
        } elseif {abs($gap - 2 * $macro_halo_x) > 0.5} {
            fault [format "carriers %d and %d's pairs are %.2f um apart, planned halo to halo" $west_carrier $east_carrier $gap]
        }
    }
    set band [um [expr {[$core xMax] - max([lindex $pair_box(1) 2], [lindex $pair_box(2) 2])}]]
    set west_part [um [expr {min([lindex $pair_box(0) 0], [lindex $pair_box(3) 0]) - $halo_x - [$core xMin]}]]
    set band_south [expr {max([lindex $pair_box(2) 3], [lindex $pair_box(3) 3])}]
    set band_north [expr {min([lindex $pair_box(0) 1], [lindex $pair_box(1) 1])}]
    puts [format "FIGURE west part %.2f um, middle band %.2f um, east band %.2f um" $west_part \
        [um [expr {$band_north - $band_south}]] $band]
    if {abs($band - $east_band) > 0.5} {
        fault [format "the east band is %.2f um, planned %.1f" $band $east_band]
    }
    set sram_west [expr {min([lindex $pair_box(0) 0], [lindex $pair_box(3) 0]) - $halo_x}]
} else {
    fault "found [array size sram] SRAM banks, planned eight"
}

# AXI pins level with the middle band, north pins above the west part
foreach pin $pin_boxes {
    lassign $pin name edge x0 y0 x1 y1
    if {$edge eq "east" && $band_south ne "" && ($y0 < $band_south || $y1 > $band_north)} {
        fault [format "pin %s at y %.2f um is not level with the middle band" $name [um $y0]]
    }
    if {$edge eq "north" && [info exists sram_west] && $x1 > $sram_west} {
        fault [format "pin %s at x %.2f um is above the SRAM rows" $name [um $x0]]
    }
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
# wires them in. The table of spares comes from the flow; the keep-out check above holds them
# out of the halos.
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
    }
}

if {[llength $faults]} {
    error "[llength $faults] faults against the floorplan and scan plan"
}
puts "PASS floorplan and scan plan"
