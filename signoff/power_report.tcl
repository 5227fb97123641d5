# Standard-cell power of the final layout at TT, from one simulated run's activity

source [file join [file dirname [info script]] .. flow ddc setup.tcl]

foreach name {POWER_DEF POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_SCOPE POWER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power_report: $name is not set"
    }
}
foreach name {POWER_DEF POWER_SPEF POWER_SDC POWER_ACTIVITY} {
    if {![file isfile $::env($name)]} {
        error "power_report: no file $::env($name) ($name)"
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

# Layout and parasitics
read_def $::env(POWER_DEF)
set clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# Activity of the run
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

report_power -digits 4 > $::env(POWER_REPORT)
report_power -digits 4
