# Power grid stage

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, dense straps on M5 and M6, sparse M7, and the M8/M9 mesh whose M9 straps
# are the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains Core -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core_grid -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core_grid -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core_grid -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core_grid -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# The generator's V6 and V8 arrays stand closer than the deck allows, so their pitch is given.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $v8_cut_pitch

# SRAM supply pins
# The SRAM pins are horizontal M4 bars across the macro, joined by the core grid's M5 straps
# that run over it.
define_pdn_grid -name sram_grid -macro -cells $sram_master -halo [list $macro_halo_x $macro_halo_y] -voltage_domains Core
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_pdn
