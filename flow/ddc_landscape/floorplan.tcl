# ddc_landscape outline, SRAM rows and edge pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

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

# Outline
# The slot gives the die, and the core keeps the base design's margins on whole sites and rows.
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
        || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "the core of $core_width x $core_height um is not on whole sites and rows"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.3f" \
    $cell_area $sram_area $core_width $core_height $die_width $die_height \
    [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $track_file

# SRAM rows
# A column of four SRAMs does not fit the core's height, so the SRAMs stand in two rows in the
# east part, each carrier's two banks as a face-to-face pair across a channel that holds its
# pairing, read pipeline and FIFO: bank 0 with its pins facing east, bank 1 with its pins facing
# west. Carriers 0 and 1 stand against the core's north edge, carrier 0 in the west pair, and
# carriers 3 and 2 against its south edge, carrier 3 in the west pair. The macro's read data pins
# are at its lower end, so the south row is flipped north-south (R180 and MX) and both rows' read
# data pins face the middle band, which holds the slot arbiter and runs east to the AXI port.
set srams [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $sram_master" *] {get_full_name $cell}]]
if {[llength $srams] != 8} {
    error "found [llength $srams] $sram_master macros, planned two for each of the four carriers"
}
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]

set core_west $core_margin
set core_south $core_margin
set core_east [expr {$core_margin + $core_width}]
set core_north [expr {$core_margin + $core_height}]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set east_pair_x [expr {$core_east - $east_band - $pair_width}]
set west_pair_x [expr {$east_pair_x - 2 * $macro_halo_x - $pair_width}]
set north_y [expr {$core_south + floor(($core_north - $macro_halo_y - $sram_height - $core_south) / $row_height + 1e-6) * $row_height}]
set south_y [expr {$core_south + ceil($macro_halo_y / $row_height - 1e-6) * $row_height}]
array set pair_place [list 0 [list $west_pair_x $north_y MY R0] 1 [list $east_pair_x $north_y MY R0] \
    2 [list $east_pair_x $south_y R180 MX] 3 [list $west_pair_x $south_y R180 MX]]
set stripe_height [expr {$core_height / 4}]

foreach sram $srams {
    if {![regexp {g_carrier\\?\[(\d)\\?\].*u_bank(\d)} $sram -> carrier bank] || ![info exists pair_place($carrier)]
            || [info exists placed($carrier,$bank)]} {
        error "cannot tell the carrier and bank of SRAM $sram"
    }
    set placed($carrier,$bank) $sram
    lassign $pair_place($carrier) x y west_orient east_orient
    if {$bank == 0} {
        place_macro -macro_name $sram -location [list $x $y] -orientation $west_orient
    } else {
        place_macro -macro_name $sram -location [list [expr {$x + $sram_width + $sram_channel}] $y] \
            -orientation $east_orient
    }

    # The macro's pins are snapped to their tracks, which moves it by up to half a track.
    set box [[$block findInst $sram] getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    if {$y - $core_south < $macro_halo_y - 1e-6 || $core_north - $y - $sram_height < $macro_halo_y - 1e-6} {
        error "SRAM $sram at y $y um leaves less than its halo to the core's edge"
    }
    set stripe_top [expr {$core_north - $carrier * $stripe_height}]
    set stripe_bottom [expr {$stripe_top - $stripe_height}]
    set level [expr {max(0.0, min($y + $sram_height, $stripe_top) - max($y, $stripe_bottom))}]
    puts [format "Floorplan: carrier %d bank %d SRAM %s at (%.3f, %.3f) %s, level with %.2f um of its stripe" \
        $carrier $bank $sram $x $y [[$block findInst $sram] getOrient] $level]
}
puts [format "Floorplan: west part %.2f um wide, middle band %.2f um between the rows" \
    [expr {$west_pair_x - $macro_halo_x - $core_west}] [expr {$north_y - $south_y - $sram_height}]]

# Pins
# clk_dsp enters at mid-height on the west edge with the link port around it. The AXI port
# takes the east edge level with the middle band, where the slot arbiter ends, and APB, frame
# strobe, resets and test the north edge above the west part, where the bridge and register
# file sit.
set middle [expr {$die_height / 2}]
place_pin -pin_name clk_dsp -layer $side_layer -location [list 0 $middle] -force_to_die_boundary

set link_pins {link_valid link_resync}
for {set bit 0} {$bit < 24} {incr bit} {
    lappend link_pins "link_data\[$bit\]"
}
set_io_pin_constraint -pin_names $link_pins -region left:[expr {$middle - 20}]-[expr {$middle + 20}]
set_io_pin_constraint -pin_names $link_pins -group -order

set band_south [expr {$south_y + $sram_height + $macro_halo_y}]
set band_north [expr {$north_y - $macro_halo_y}]
set axi_pins [lmap port [get_ports m_axis_*] {get_full_name $port}]
set_io_pin_constraint -pin_names $axi_pins -region right:$band_south-$band_north

set north_pins [lmap port [get_ports {apb_* pclk presetn frame_strobe dsp_rst_n scan_* test_mode}] {get_full_name $port}]
set_io_pin_constraint -pin_names $north_pins -region top:0-[expr {$west_pair_x - $macro_halo_x}]

place_pins -hor_layers $side_layer -ver_layers $north_layer -corner_avoidance 4 -min_distance 0.192
