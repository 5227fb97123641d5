# ddc_wide outline, SRAM columns and edge pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

# Pin table
# The base design's final layout gives the die, the core and every pin.
source [file join [file dirname [info script]] pin_table.tcl]
set table [read_pin_table $pin_table]
lassign [dict get $table core] core_west core_south core_east core_north

# Scan netlist area
# Every DFFHQN is counted at the area of the SDFH that replaces it after this step.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master getName] eq $sram_master} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width [expr {$core_east - $core_west}]
set core_height [expr {$core_north - $core_south}]
puts [format "Floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.3f" \
    $cell_area $sram_area $core_width $core_height [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area [dict get $table die] -core_area [dict get $table core]
source $track_file

# SRAM columns
# The four macros stand as two columns of two in the base design's column places, face to face
# across the channel: the west column mirrored so that its pins face east, the east column in R0
# with its pins facing west. Carriers 0 and 1 take the top pair, against the core's north edge,
# and carriers 3 and 2 the bottom pair, against its south edge, so that carriers 0 and 3 lie
# level with their own stripes. An 84 um macro cannot reach the middle stripes, so carriers 1
# and 2 sit as near to theirs as the core allows.
set srams [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $sram_master" *] {get_full_name $cell}]]
if {[llength $srams] != 4} {
    error "found [llength $srams] $sram_master macros, planned one for each of the four carriers"
}
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set stripe_height [expr {$core_height / 4}]

set east_x [expr {$core_east - $east_band - $sram_width}]
set west_x [expr {$east_x - $sram_channel - $sram_width}]
set top_y [expr {$core_south + floor(($core_north - $macro_halo_y - $sram_height - $core_south) / $row_height + 1e-6) * $row_height}]
set bottom_y [expr {$core_south + ceil($macro_halo_y / $row_height - 1e-6) * $row_height}]
array set slot [list 0 [list $west_x $top_y MY] 1 [list $east_x $top_y R0] \
    2 [list $east_x $bottom_y R0] 3 [list $west_x $bottom_y MY]]

foreach sram $srams {
    if {![regexp {g_carrier\\?\[(\d)\\?\]} $sram -> carrier] || ![info exists slot($carrier)] || [info exists placed($carrier)]} {
        error "cannot tell the carrier of SRAM $sram"
    }
    set placed($carrier) $sram
    lassign $slot($carrier) x y orient
    place_macro -macro_name $sram -location [list $x $y] -orientation $orient

    # The macro's pins are snapped to their tracks, which moves it by up to half a track.
    set box [[$block findInst $sram] getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    if {$y - $core_south < $macro_halo_y - 1e-6 || $core_north - $y - $sram_height < $macro_halo_y - 1e-6} {
        error "SRAM $sram at y $y um leaves less than its halo to the core's edge"
    }
    set stripe_top [expr {$core_north - $carrier * $stripe_height}]
    set stripe_bottom [expr {$stripe_top - $stripe_height}]
    set offset [expr {$y + $sram_height / 2 - ($stripe_top + $stripe_bottom) / 2}]
    set level [expr {min($y + $sram_height, $stripe_top) - max($y, $stripe_bottom)}]
    puts [format "Floorplan: carrier %d SRAM %s at (%.3f, %.3f) %s, centre %+.2f um from its stripe's, level with %.2f um of it" \
        $carrier $sram $x $y $orient $offset $level]
}

# Pins
# Each signal pin is placed exactly as in the table. The supply pins come from the power grid.
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set signal_pins {}
foreach pin [dict get $table pins] {
    lassign $pin name direction use layer x y orient status x_min y_min x_max y_max
    if {$use in {POWER GROUND}} {
        continue
    }
    if {$name in $signal_pins} {
        error "$pin_table gives pin $name more than one shape"
    }
    lappend signal_pins $name
    place_pin -pin_name $name -layer $layer -location [list [expr {$x + ($x_min + $x_max) / 2}] [expr {$y + ($y_min + $y_max) / 2}]] \
        -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
}
if {[lsort $signal_pins] ne $ports} {
    error "the ports of the netlist and the signal pins of $pin_table differ"
}

# Every pin must stand exactly where the table has it, because the views of both designs must
# match pin for pin.
set moved 0
foreach pin [dict get $table pins] {
    lassign $pin name direction use layer x y orient status x_min y_min x_max y_max
    if {$use in {POWER GROUND}} {
        continue
    }
    set bterm [$block findBTerm $name]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set planned [list [list $layer [expr {round(($x + $x_min) * $dbu)}] [expr {round(($y + $y_min) * $dbu)}] \
        [expr {round(($x + $x_max) * $dbu)}] [expr {round(($y + $y_max) * $dbu)}]]]
    if {$boxes ne $planned} {
        puts "Floorplan: pin $name is at $boxes, the table has $planned"
        incr moved
    }
}
if {$moved} {
    error "$moved pins are not where the pin table has them"
}
puts "Floorplan: [llength $signal_pins] signal pins placed from $pin_table"
