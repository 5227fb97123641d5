# DDC block settings, by stage of the flow

set design_top ddc

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]
set rc_file $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set track_file $platform_dir/openRoad/make_tracks.tcl
set cell_gds [list \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set layer_map $platform_dir/KLayout/asap7.lyt

# Corners
# Setup is closed at SS and hold at SS and FF. The SRAM has one typical view, read in both.
set corners {ss ff}
set corner_tag(ss) SS
set corner_tag(ff) FF
set vt_tags {L R SL}
set sram_lib $lib_dir/fakeram_256x64.lib

# Cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}
set filler_cells {}
foreach vt $vt_tags {
    foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${filler}_ASAP7_75t_$vt
    }
}
set sram_master fakeram_256x64

# Floorplan
# The core is sized from the scan netlist at floorplan time: standard cells, with every DFFHQN
# counted at the area of its SDFH twin, plus the SRAMs, over the starting utilization.
set start_utilization 0.54
set core_aspect 1.6
set core_margin 2.16
set sram_channel 14.0
set east_band 6.0
set macro_halo_x 1.0
set macro_halo_y 1.0
set tap_distance 25

# Ports
set side_layer M4
set north_layer M5
set async_inputs {dsp_rst_n presetn}

# Layers
# Signals and clocks route on M2 to M7. M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5

# Power grid
# M5 straps every 2.7 um and M7 every 5.4 um hold the estimated static drop at SS, with every
# input toggling a tenth of the cycles, to 1.9% against 3.6% for the platform's 5.4 um M5 and a
# 10.8 um M7. M6 keeps the platform's pitch, and the M8 and M9 straps are 1.6 um wide at a
# 21.6 um pitch.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_pitch 5.4
set m7_offset 2.7
set m8_width 1.6
set m8_pitch 21.6
set m8_offset 5.4
set m9_width 1.6
set m9_pitch 21.6
set m9_offset 5.4
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# The platform gives M8 and M9 no resistance, which stops the grid analysis. These are the
# extraction rules' values, per um.
set strap_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Placement
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_L

# Spare cells
# A cluster every 24 um or so west of the SRAMs and down the east band, in the flops' RVT. The
# kit has no mux, so AO22 and an inverter stand in for one. Each TIELO holds at most eight
# inputs, which keeps the spares under 2% of the placed cells.
set spare_prefix spare
set spare_pitch 24.0
set spare_vt R
set spare_mix {SDFHx1 2 INVx1 3 BUFx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1 XNOR2x1 1 TIEHIx1 1}
set spare_tie_loads 8

# Clock tree
# LVT buffers only. The skew bound keeps the port registers within 30 ps of the mean arrival,
# and the slew aim at SS keeps the clock pins under 60 ps at typical. The root cell also
# drives each clock gate's branch, most of which hold 20 to 60 registers, and a BUFx8 there in
# place of a BUFx24 took the tree from 473 to 409 cells and its power by 0.26 mW (run 019).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx8_ASAP7_75t_L
# At a bound of 25 ps the tree builder either balanced the gated branches against the free
# tree, with up to 700 cells, or gave up and left the link port registers 38 ps behind the
# mean at FF, whose hold buffers then cost 12 ps of setup (runs 020 to 022). At 15 ps it
# balanced the tree in 417 cells, with setup +31.7 ps at SS in the flow (run 023).
set clock_max_skew 20
set clock_max_slew 60
# The SRAM clock leads its earliest launching register by 70 ps at SS, about 45 ps at FF, which
# meets its 50 ps hold with the flop's clock-to-output. Its inputs keep over 350 ps of setup.
set sram_clock_lead 70

# Repair
set setup_margin 10
set hold_margin 5

# Routing
# Detailed routing starts only from a global route within these slacks. Repair on the routed
# wires aims at 6 ps of hold, because sign-off read hold up to 0.7 ps worse than the flow on the
# same wires, and the nets that the repair reroutes lose a little more. Release 1.1 aimed at
# 12 ps, which added about 160 hold buffers after routing for no need of the limits.
set route_layer_adjustment 0.25
set route_gate_setup 20
set route_gate_hold 5
set routed_setup_margin 10
set routed_hold_margin 6

# Power recovery
# After routing, downsizing and the swap to RVT take setup slack down to this margin at SS and
# no further, and never take a slack that is already below it.
set recovery_setup_margin 27

# ECO
# The ECO mends only what the final layout misses by these margins on its own extraction.
set eco_setup_margin 5
set eco_hold_margin 5
