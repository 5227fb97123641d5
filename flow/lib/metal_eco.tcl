# Metal-only ECO on a routed layout: spare cells wired in, the nets whose connections change
# routed again, and nothing else

source [file join [file dirname [info script]] common.tcl]
read_libraries
read_db $::env(ECO_START_DB)
read_constraints
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_extracted $::env(ECO_START_SPEF)

# Timing read as sign-off reads it: the router's own setting, where it has one, keeps it from
# timing a gate's inputs as switching together (run 027). The flow's extraction stays about
# 12% heavier in wire capacitance than sign-off's, which is on the safe side.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source [file join [file dirname $::env(PNR_HOOKS)] timing.tcl]
}
puts "start layout"
report_corners

set block [ord::get_db_block]

# Snapshots of cells, connections and wires
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

set cells_before [cell_snapshot]
set pins_before {}
set wires_before {}
foreach net [signal_nets] {
    dict set pins_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_shape $net]
}

# Patch edits. Spares and their tie nets are dont_touch, so each edit clears that first. The
# tie nets get it back once the edits are done, since they still hold the free spares.
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "ECO: net $name is not in the layout"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: cell $name is not in the layout"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}

set tie_nets {}
set spares_used {}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_spare {name master pins} {
    global tie_nets spares_used
    set inst [find_inst $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "ECO: spare $name is a [[$inst getMaster] getName], not a $master"
    }
    if {![spare_is_free $inst]} {
        error "ECO: spare $name is not free"
    }
    $inst setDoNotTouch 0
    foreach {pin name} $pins {
        set iterm [find_iterm $inst $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            lappend tie_nets $old
            $iterm disconnect
        }
        $iterm connect [find_net $name]
    }
    lappend spares_used [list [$inst getName] $master $pins]
}

proc eco_detach {net_name new_name} {
    set driver [spare_driver [find_net $net_name]]
    if {$driver eq ""} {
        error "ECO: net $net_name has no driver"
    }
    $driver disconnect
    if {$new_name ne ""} {
        $driver connect [find_net $new_name]
    }
}

proc eco_rewire {inst_name pin net_name} {
    set iterm [find_iterm [find_inst $inst_name] $pin]
    $iterm disconnect
    $iterm connect [find_net $net_name]
}

global_route -start_incremental
source $::env(ECO_PATCH)
foreach net [lsort -unique $tie_nets] {
    $net setDoNotTouch 1
}

# The base layers stay as they were
set cells_after [cell_snapshot]
set base_changes 0
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        puts "ECO: cell $name added"
        incr base_changes
    } elseif {[dict get $cells_before $name] ne $cell} {
        puts "ECO: cell $name changed from [dict get $cells_before $name] to $cell"
        incr base_changes
    }
}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
        puts "ECO: cell $name removed"
        incr base_changes
    }
}
if {$base_changes > 0} {
    error "ECO: $base_changes cells added, removed, moved or resized"
}

# Nets whose connections changed, and only those, lose their wires
set changed_nets {}
foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        lappend changed_nets $net
    }
}
foreach net $changed_nets {
    if {[$net getSigType] eq "CLOCK"} {
        error "ECO: the patch changes the connections of clock net [$net getName]"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength $spares_used] spares wired in, [llength $changed_nets] nets to route again"
# Global-route estimates would stand for every net here, routed or not, so timing is read only
# once the layout is extracted again.
global_route -end_incremental
route_signals $build_dir/8_eco_drc.rpt

# Every net that the router touched must be one whose connections changed
set changed_names [lsort [lmap net $changed_nets {$net getName}]]
set rerouted {}
set strays {}
foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_shape $net]} {
        lappend rerouted $name
        if {$name ni $changed_names} {
            lappend strays $name
        }
    }
}
set report [open $build_dir/8_eco_rerouted.txt w]
puts $report "# Generated by flow/lib/metal_eco.tcl: nets routed again by the metal-only ECO"
foreach name $changed_names {
    puts $report $name
}
close $report
puts "ECO: [llength $changed_names] nets routed again, [llength $rerouted] with new wires"
if {[llength $strays] > 0} {
    error "ECO: the router changed the wires of [llength $strays] nets whose connections did not change, first [lindex $strays 0]"
}

# Spares that this ECO took, for the hand-off beside the table of the free ones
set table [open $build_dir/8_eco_spares_used.txt w]
puts $table "# Generated by flow/lib/metal_eco.tcl from $::env(ECO_PATCH): spare cells used by this ECO"
puts $table [format "%-26s %-24s %9s %9s  %s" instance master x y nets]
set dbu [$block getDbUnitsPerMicron]
foreach used $spares_used {
    lassign $used name master pins
    lassign [[find_inst $name] getLocation] x y
    puts $table [format "%-26s %-24s %9.3f %9.3f  %s" $name $master [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] $pins]
}
close $table

check_placement -verbose

# Chains as before, on the clocks of the start layout's chain report
source $flow_lib_dir/chain_report.tcl
set clocks {}
foreach line [lrange [split [string trim [read [open $::env(ECO_START_CHAINS)]]] "\n"] 1 end] {
    if {[regexp {^\d+\s+(\S+)} $line -> clock]} {
        lappend clocks $clock
    }
}
chain::write_report $build_dir/scan_chains.rpt $clocks

write_verilog $build_dir/8_eco.v
save_stage 8_eco
merge_gds 8_eco

extract_and_read $build_dir/8_eco.spef
puts "routed layout, extracted"
report_corners
report_design_area
report_cells

# No cell may be added to mend timing here, so a miss stops the stage for a better choice of
# spares or a spare buffer in the patch. ECO_SLACK_FLOOR (ps) is 0 but in the stage's twin.
set slack_floor [expr {[info exists ::env(ECO_SLACK_FLOOR)] ? $::env(ECO_SLACK_FLOOR) : 0.0}]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        if {$slack < $slack_floor} {
            error [format "ECO: %s at %s is %.1f ps, under %.1f ps" [dict get {max setup min hold} $side] \
                $corner $slack $slack_floor]
        }
    }
}
