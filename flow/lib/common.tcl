# Loading and saving between stages

set flow_lib_dir [file dirname [info script]]
source $::env(FLOW_BLOCK_DIR)/setup.tcl
set build_dir $::env(FLOW_BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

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
