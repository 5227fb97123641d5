# Synthesis of the DDC at the slow corner

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set sram $::env(SYNTH_SRAM)

set_thread_count $::env(FLOW_THREADS)

# Libraries
# LVT comes first, so times are in ps and capacitances in fF, and the SRAM view comes last.
foreach vt {L SL} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
read_liberty $lib_dir/$sram.lib
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/$sram.lef]
flow_source $platform/setRC.tcl

# Cells
# The platform keeps the smallest drive strengths out to ease routing. Flops are LVT DFFHQN,
# which the layout swaps for SDFH. DFFHQx4 has no scan twin, and the design has no
# falling-edge, asynchronous or latch storage. SLVT is left for logic on late paths.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFHQN*_ASAP7_75t_SL DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Every register of the RTL keeps its name and value, so the sign-off RTL comparison pairs
# them one to one and the scan chains cover what the RTL describes.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $top -parameter NUM_CARRIERS=$::env(NUM_CARRIERS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
