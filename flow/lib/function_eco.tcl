# Functional ECO on the released routed layout: a gate-level patch, placed among locked cells,
# repaired where it misses, and routed incrementally

source [file join [file dirname [info script]] common.tcl]
read_libraries
read_db $::env(ECO_START_DB)
read_constraints
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_extracted $::env(ECO_START_SPEF)
puts "released layout"
report_corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getPlacementStatus]
}

# Patch edits
proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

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

proc place_new {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

proc eco_gate {name master x y pins} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "ECO: no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    place_new $inst $x $y
    foreach {pin net} $pins {
        connect $inst $pin [find_net $net]
    }
}

# A new register is a scan flop of its neighbour's master on that neighbour's clock leaf and
# scan enable, and goes into the chain just ahead of it.
proc eco_flop {name x y data output neighbour_name} {
    set neighbour [find_inst $neighbour_name]
    set name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create [ord::get_db_block] [$neighbour getMaster] $name]
    place_new $inst $x $y
    connect $inst D [find_net $data]
    connect $inst QN [find_net $output]
    connect $inst CLK [[$neighbour findITerm CLK] getNet]
    connect $inst SE [[$neighbour findITerm SE] getNet]
    set scan_in [$neighbour findITerm SI]
    set chain_net [$scan_in getNet]
    $scan_in disconnect
    connect $inst SI $chain_net
    $scan_in connect [find_net $output]
    puts "ECO: $name on [[[$neighbour findITerm CLK] getNet] getName], ahead of $neighbour_name in the chain"
}

proc eco_data {name net} {
    set data [[find_inst $name] findITerm D]
    $data disconnect
    $data connect [find_net $net]
}

proc eco_remove {name} {
    set inst [find_inst $name]
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# Released cells stay where they are, and only new or resized cells are legalized
proc place_new_cells {} {
    global released
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

remove_fillers
set before [layout_cells]
global_route -start_incremental
source $::env(ECO_PATCH)
place_new_cells
estimate_parasitics -placement
puts "patched layout, placed"
report_corners

# Repair
# Released cells are held, so repair may only buffer their nets and size the new cells. The
# spares are dont_touch already and stay so afterwards.
set held_before {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held_before $inst
    }
    if {[dict exists $released [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
proc worst_slack {side} {
    sta::time_sta_ui [sta::worst_slack_cmd $side]
}
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_design
}
if {[worst_slack min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}$pnr_options(eco_hold)
}
if {[worst_slack max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin {*}$pnr_options(eco_setup)
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach inst $held_before {
    $inst setDoNotTouch 1
}
set touched [release_changed_nets $before]
global_route -end_incremental
estimate_parasitics -global_routing
puts "repaired layout, global route"
report_corners

# Detailed routing of the touched nets alone
route_signals $build_dir/8_eco_drc.rpt
filler_placement $filler_cells
global_connect
check_placement -verbose

# Chains with the new flops, on the clocks of the released chain report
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
