# DDC ECO edits: the last limit, hold and setup fixes on the extracted final layout

# Each fix runs only where the layout misses its margin, so on a closed layout the stage
# changes no cell and only writes the layout and its views again.
proc worst_slack {side} {
    sta::time_sta_ui [sta::worst_slack_cmd $side]
}

# Slew and capacitance
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO: $limit_misses pins over their slew or capacitance limit"
if {$limit_misses > 0} {
    repair_design
}

# Hold
puts [format "ECO: hold %.1f ps against a margin of %.1f ps" [worst_slack min] $eco_hold_margin]
if {[worst_slack min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}$pnr_options(eco_hold)
}

# Setup
puts [format "ECO: setup %.1f ps against a margin of %.1f ps" [worst_slack max] $eco_setup_margin]
if {[worst_slack max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin {*}$pnr_options(eco_setup)
}
