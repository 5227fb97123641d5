# ddc_landscape block settings: the base design's, in a landscape slot

source [file join [file dirname [info script]] .. ddc setup.tcl]

# Views
# The layout keeps the top module ddc, which sign-off reads. The hand-off views are named
# ddc_landscape, so that a chip cannot take them for another design's.
set view_name ddc_landscape

# Floorplan
# The slot fixes the die at 200.988 x 127.17 um. With the base design's margins the core is
# 3,642 sites by 455 rows, long side east-west, and the scan netlist fills about 60% of it.
set core_width 196.668
set core_height 122.85
set core_aspect [expr {$core_height / $core_width}]
set start_utilization 0.60

# Repair
# Built against 941 ps, as ddc_wide is. At the base design's 10 ps the repair leaves the
# carriers' data path short of the +25 ps goal in sign-off (ddc_wide's run 041), so repair after
# the tree, global and detailed routing aims at 30 ps, power recovery stops there, and the ECO
# mends what is left under 25 ps.
set setup_margin 30
set routed_setup_margin 30
set recovery_setup_margin 30
set eco_setup_margin 25

# Spare cells
# Clusters cover the west part, the middle band between the SRAM rows, the channel of each
# pair and the east band, each area on a grid of its own about spare_pitch apart.
proc block_spare_grid {} {
    global sram_master macro_halo_x macro_halo_y spare_pitch
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo_x [expr {round($macro_halo_x * $dbu)}]
    set halo_y [expr {round($macro_halo_y * $dbu)}]

    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $boxes] != 8} {
        error "spares: found [llength $boxes] $sram_master, planned eight in two rows"
    }
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set north {}
    set south {}
    foreach box $boxes {
        if {[lindex $box 1] > $middle_y} {
            lappend north $box
        } else {
            lappend south $box
        }
    }
    set north [lsort -integer -index 0 $north]
    set south [lsort -integer -index 0 $south]
    if {[llength $north] != 4 || [llength $south] != 4} {
        error "spares: the SRAM rows hold [llength $north] and [llength $south] macros, planned four each"
    }

    # Areas: west part, middle band, east band, and the channel of each pair
    set rows_west [expr {min([lindex $north 0 0], [lindex $south 0 0]) - $halo_x}]
    set rows_east [expr {max([lindex $north end 2], [lindex $south end 2]) + $halo_x}]
    set band_south [expr {[tcl::mathfunc::max {*}[lmap box $south {lindex $box 3}]] + $halo_y}]
    set band_north [expr {[tcl::mathfunc::min {*}[lmap box $north {lindex $box 1}]] - $halo_y}]
    set areas [list \
        [list [$core xMin] [$core yMin] $rows_west [$core yMax] 4] \
        [list $rows_west $band_south $rows_east $band_north 4] \
        [list $rows_east [$core yMin] [$core xMax] [$core yMax] 6]]
    foreach row [list $north $south] {
        foreach {west east} $row {
            lappend areas [list [expr {[lindex $west 2] + $halo_x}] [expr {[lindex $west 1] - $halo_y}] \
                [expr {[lindex $east 0] - $halo_x}] [expr {[lindex $west 3] + $halo_y}] 6]
        }
    }

    # Grid points
    set grid {}
    foreach area $areas {
        lassign $area x0 y0 x1 y1 lanes
        set y0 [expr {max($y0, [$core yMin])}]
        set y1 [expr {min($y1, [$core yMax])}]
        set columns [expr {max(1, int(ceil(($x1 - $x0) / ($spare_pitch * $dbu))))}]
        set rows [expr {max(1, int(ceil(($y1 - $y0) / ($spare_pitch * $dbu))))}]
        set step_x [expr {double($x1 - $x0) / $columns}]
        set step_y [expr {double($y1 - $y0) / $rows}]
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                lappend grid [list [expr {$x0 + ($column + 0.5) * $step_x}] [expr {$y0 + ($row + 0.5) * $step_y}] \
                    $x0 $y0 $x1 $y1 $lanes]
            }
        }
    }
    return $grid
}
