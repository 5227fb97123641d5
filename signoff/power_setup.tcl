# Final layout, typical libraries and one simulated run's activity, for the power reports

# The design's own settings, so that the derivative reads its own SRAM views
source $::env(FLOW_BLOCK_DIR)/setup.tcl

proc load_power_run {caller output} {
    global vt_tags lib_dir sram_lib tech_lef cell_lefs macro_lefs clock_tree_built
    foreach name [list POWER_DEF POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_SCOPE $output] {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$caller: $name is not set"
        }
    }
    foreach name {POWER_DEF POWER_SPEF POWER_SDC POWER_ACTIVITY} {
        if {![file isfile $::env($name)]} {
            error "$caller: no file $::env($name) ($name)"
        }
    }

    # Typical libraries
    # The SRAM has one typical view, which serves here as it is.
    foreach vt $vt_tags {
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
    }
    read_liberty $sram_lib
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }

    # Layout, parasitics and activity
    read_def $::env(POWER_DEF)
    set clock_tree_built 1
    read_sdc $::env(POWER_SDC)
    read_spef $::env(POWER_SPEF)
    read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
}
