# ECO stage: the block's edits on the final layout, legalized and rerouted in place

source [file join [file dirname [info script]] common.tcl]
load_stage 6_final
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_extracted $build_dir/6_final.spef
report_corners

# Cells as they stand, by name: master, place and signal nets
proc layout_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend nets [$net getName]
            }
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $cells
}

remove_fillers
set before [layout_cells]

global_route -start_incremental
source $::env(FLOW_BLOCK_DIR)/eco.tcl

# Only new and changed cells move while the edits are legalized.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Nets whose pins were added, removed, resized or moved lose their wires and are routed again.
set after [layout_cells]
set changed 0
set touched {}
dict for {name cell} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
        incr changed
        lappend touched {*}[lindex $cell 3]
        if {[dict exists $before $name]} {
            lappend touched {*}[lindex [dict get $before $name] 3]
        }
    }
}
dict for {name cell} $before {
    if {![dict exists $after $name]} {
        incr changed
        lappend touched {*}[lindex $cell 3]
    }
}
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts [format "ECO: %d cells added, removed or changed, %d nets to route again" $changed [llength $touched]]

if {[llength $touched]} {
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $build_dir/eco_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}

filler_placement $filler_cells
global_connect
check_placement -verbose

write_verilog $build_dir/7_eco.v
save_stage 7_eco
merge_gds 7_eco

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_eco.spef
read_extracted $build_dir/7_eco.spef
report_corners
report_design_area
