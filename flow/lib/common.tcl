# Loading and saving between stages

set flow_lib_dir [file dirname [info script]]
source $::env(FLOW_BLOCK_DIR)/setup.tcl
source $flow_lib_dir/spares.tcl
if {![info exists view_name]} {
    set view_name $design_top
}
set build_dir $::env(FLOW_BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

# Options that the router adds to OpenROAD's commands come from its hook file, if it has one.
array set pnr_options {clock_tree {} routed_hold {} eco_hold {} eco_setup {}}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

proc read_libraries {} {
    global corners corner_tag vt_tags lib_dir sram_lib tech_lef cell_lefs macro_lefs
    define_corners {*}$corners
    foreach corner $corners {
        set tag $corner_tag($corner)
        foreach vt $vt_tags {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
        }
        read_liberty -corner $corner $sram_lib
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

proc read_constraints {} {
    global rc_file dont_use_cells clock_wire_layer strap_layer_resistance
    read_sdc $::env(FLOW_SDC)
    source $rc_file
    foreach {layer resistance} $strap_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set_wire_rc -clock -layer $clock_wire_layer
    set_dont_use $dont_use_cells
}

proc load_stage {stage} {
    global build_dir
    read_libraries
    read_db $build_dir/$stage.odb
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    if {[scan $stage %d] >= 3} {
        write_spare_table $build_dir/${stage}_spares.txt $stage
    }
}

proc merge_gds {stage} {
    global flow_lib_dir build_dir tech_lef cell_lefs macro_lefs cell_gds layer_map sram_master
    exec $::env(PYTHON_EXE) $flow_lib_dir/merge_gds.py \
        --def $build_dir/$stage.def --out $build_dir/$stage.gds --layers $layer_map \
        --lef $tech_lef {*}$cell_lefs {*}$macro_lefs --gds {*}$cell_gds --empty $sram_master >@ stdout 2>@ stderr
}

# Extracted parasitics, read once for each corner so that hold at FF sees its own annotation
proc read_extracted {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

proc report_corners {} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner
    }
}

# Placed cells without fill, decap, taps and SRAMs, with their area and threshold mix
proc report_cells {} {
    set physical [concat $::filler_cells $::tap_cell]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set area 0.0
    array set by_vt {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $physical} {
            continue
        }
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
            incr by_vt($vt)
        }
    }
    puts [format "cells: %d placed, %.1f um2, LVT %.1f%% RVT %.1f%% SLVT %.1f%%" $count $area \
        [expr {100.0 * $by_vt(L) / $count}] [expr {100.0 * $by_vt(R) / $count}] [expr {100.0 * $by_vt(SL) / $count}]]
}

# Cells by name, with master, place, orientation and the nets that they touch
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

# After edits inside an incremental global route: legalizes the new and changed cells with all
# others held, and takes the wires off every net that such a cell touches, so that detailed
# routing routes those nets alone. Returns the nets.
proc release_changed_nets {before} {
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
    puts [format "edits: %d cells added, removed or changed, %d nets to route again" $changed [llength $touched]]
    return $touched
}

proc route_signals {report} {
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}

proc extract_and_read {spef} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    read_extracted $spef
}
