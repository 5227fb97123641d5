# DDC outline, SRAM columns and edge pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Scan netlist area
# The layout swaps every DFFHQN for the SDFH of the same drive after this step, so each flop is
# counted at its twin's area.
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
# Until RTL freeze the core follows the netlist: (scan cell area + SRAM area) / 0.54, as a 1.6:1
# rectangle with the long side north-south, on whole sites and rows. At freeze the figures of
# that run are set here as core_width and core_height (um, on whole sites and rows), and from
# then on the outline stays put while the netlist changes.
# Frozen at RTL freeze from run 006: scan cell area 8,678 um2 and SRAMs 5,618 um2 at 54%
set core_width 128.736
set core_height 206.010
if {[info exists core_width] && [info exists core_height]} {
    if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
            || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
        error "the fixed core of $core_width x $core_height um is not on whole sites and rows"
    }
} else {
    set core_area [expr {($cell_area + $sram_area) / $start_utilization}]
    set core_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
    set core_height [expr {round($core_aspect * $core_width / $row_height) * $row_height}]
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

# SRAM columns
# Carrier k owns the k-th stripe from the north, a quarter of the core height each, and its two
# banks sit level with it: bank 0 in the west column, mirrored so that its pins face east, and
# bank 1 in the east column in R0 with its pins facing west. The channel between them holds the
# pairing registers, read pipelines and FIFOs, and the east band the AXI port registers.
set srams [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $sram_master" *] {get_full_name $cell}]]
set carriers [expr {[llength $srams] / 2}]
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set stripe_height [expr {$core_height / $carriers}]
if {$stripe_height < $sram_height + 2 * $macro_halo_y} {
    error "a stripe of [format %.2f $stripe_height] um cannot hold an SRAM of $sram_height um with its halos"
}

set core_top [expr {$core_margin + $core_height}]
set east_x [expr {$core_margin + $core_width - $east_band - $sram_width}]
set west_x [expr {$east_x - $sram_channel - $sram_width}]
foreach sram $srams {
    if {![regexp {g_carrier\\?\[(\d+)\\?\].*u_bank(\d)} $sram -> carrier bank]} {
        error "cannot tell the carrier and bank of SRAM $sram"
    }
    set centre [expr {$core_top - ($carrier + 0.5) * $stripe_height}]
    set y [expr {$core_margin + round(($centre - $sram_height / 2 - $core_margin) / $row_height) * $row_height}]
    if {$bank == 0} {
        place_macro -macro_name $sram -location [list $west_x $y] -orientation MY
    } else {
        place_macro -macro_name $sram -location [list $east_x $y] -orientation R0
    }
}

# Pins
# clk_dsp enters at mid-height on the west edge with the link port around it. The AXI port
# takes the east edge, and APB, frame strobe, resets and test the north edge.
set middle [expr {$die_height / 2}]
place_pin -pin_name clk_dsp -layer $side_layer -location [list 0 $middle] -force_to_die_boundary

set link_pins {link_valid link_resync}
for {set bit 0} {$bit < 24} {incr bit} {
    lappend link_pins "link_data\[$bit\]"
}
set_io_pin_constraint -pin_names $link_pins -region left:[expr {$middle - 20}]-[expr {$middle + 20}]
set_io_pin_constraint -pin_names $link_pins -group -order

set axi_pins [lmap port [get_ports m_axis_*] {get_full_name $port}]
set_io_pin_constraint -pin_names $axi_pins -region right:*

set north_pins [lmap port [get_ports {apb_* pclk presetn frame_strobe dsp_rst_n scan_* test_mode}] {get_full_name $port}]
set_io_pin_constraint -pin_names $north_pins -region top:*

place_pins -hor_layers $side_layer -ver_layers $north_layer -corner_avoidance 4 -min_distance 0.192
