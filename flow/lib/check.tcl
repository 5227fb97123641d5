# Checks that stop the flow after placement: constraints, macros and supplies

source [file join [file dirname [info script]] common.tcl]
read_libraries
read_db $build_dir/$::env(CHECK_STAGE).odb

set faults {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints that match nothing
# Every query that the constraints make is watched, and one that comes back empty is a fault,
# unless it was asked with -quiet.
proc note_empty_query {command code result op} {
    if {$code == 0 && [llength $result] == 0 && "-quiet" ni $command} {
        lappend ::faults "constraint matches nothing: $command"
    }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    trace add execution $query leave note_empty_query
}
read_constraints
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    trace remove execution $query leave note_empty_query
}

# Spare cells
# A spare flop's clock is tied low until an ECO wires it in. The timer takes the tie as a
# constant and lists none of its pins below, but should it list one, only the free spares of
# the table are passed over. Each of them must be in the layout as listed.
set spares {}
set spare_note ""
if {[info exists ::env(CHECK_SPARES)]} {
    set spares [read_spare_table $::env(CHECK_SPARES)]
    set spare_note ", [dict size $spares] spare cells skipped, listed in $::env(CHECK_SPARES)"
    dict for {name master} $spares {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            lappend faults "spare $name of the table is not in the layout as $master"
        }
    }
}

# Unconstrained endpoints
check_setup -unconstrained_endpoints -verbose > $build_dir/unconstrained.rpt
set report [open $build_dir/unconstrained.rpt]
set spare_endpoints 0
foreach line [split [read $report] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        if {[regexp {^(.+)/[^/]+$} $pin -> owner] && [dict exists $spares $owner]} {
            incr spare_endpoints
            continue
        }
        lappend faults "unconstrained endpoint: $pin"
    }
}
close $report
puts "unconstrained endpoints of spare cells: $spare_endpoints"

# Macros
# Each macro is fixed inside the core, on the manufacturing grid, in an orientation that its
# LEF allows, and clear of every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    set symmetry [list R0]
    set master [$inst getMaster]
    if {[$master getSymmetryX]} { lappend symmetry MX }
    if {[$master getSymmetryY]} { lappend symmetry MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend symmetry R180 }
    if {[$master getSymmetryR90]} { lappend symmetry R90 R270 MXR90 MYR90 }
    if {[$inst getOrient] ni $symmetry} {
        lappend faults "macro $name is in [$inst getOrient], which its LEF does not allow"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {[$other getName] > $name && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax]
                && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}
if {[catch {check_placement -verbose -report_file_name $build_dir/placement.rpt} message]} {
    lappend faults "placement is not legal: $message"
}

# Supplies
# Every supply pin is on a supply net, and the grid of each net is joined together.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build_dir/grid_$net.rpt} message]} {
        lappend faults "grid of $net is not joined: $message"
    }
}

foreach fault $faults {
    puts "FAULT $fault"
}
if {[llength $faults]} {
    error "[llength $faults] faults in $::env(CHECK_STAGE)"
}
puts "No faults in $::env(CHECK_STAGE)$spare_note"
