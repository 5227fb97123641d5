# Clock trees of clk_dsp and pclk

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$pnr_options(clock_tree)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock taps
# The tree balances each SRAM clock against the registers, but an SRAM input needs 50 ps of hold,
# more than a scan flop's clock-to-output at FF. Each SRAM's own clock gate is therefore moved up
# the register tree, one buffer at a time, to the first tap at which the SRAM clock leads the
# earliest of the registers that drive its inputs by at least sram_clock_lead. That costs setup
# on the SRAM inputs only, which have most of a cycle to spare, and saves their hold buffers.
# The taps lie 40 to 50 ps apart, and the nearer tap short of the lead gave back half of the
# saving. Arrivals here are the slow corner's, the larger of the two loaded.
proc earliest_arrival {pins} {
    set earliest 1e9
    foreach pin $pins {
        set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
    }
    return $earliest
}

foreach sram [get_cells -filter "ref_name == $sram_master" *] {
    set sram_name [get_full_name $sram]
    set sram_clock [get_pins $sram_name/clk]
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $sram_clock] -filter "direction == output"]]
    while {[string match BUF* [get_property $gate ref_name]]} {
        set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/A]] -filter "direction == output"]]
    }
    set gate_clock [get_pins [get_full_name $gate]/CLK]

    set launch_clocks {}
    set inputs [get_pins -of_objects $sram -filter "direction == input"]
    foreach register [get_fanin -to $inputs -startpoints_only -only_cells] {
        lappend launch_clocks {*}[get_pins -quiet [get_full_name $register]/CLK]
    }
    set target [expr {[earliest_arrival $launch_clocks] - $sram_clock_lead}]

    set tap [get_nets -of_objects $gate_clock]
    while {[get_property $sram_clock arrival_max_rise] > $target} {
        set driver [get_pins -quiet -of_objects $tap -filter "direction == output"]
        if {![llength $driver] || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
            break
        }
        set upstream [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
        disconnect_pin [get_full_name $tap] $gate_clock
        connect_pin [get_full_name $upstream] $gate_clock
        estimate_parasitics -placement
        set tap $upstream
    }
    puts [format "SRAM clock %s: %.1f ps against %.1f ps for its earliest register, tap %s" $sram_name \
        [get_property $sram_clock arrival_max_rise] [expr {$target + $sram_clock_lead}] [get_full_name $tap]]
}
