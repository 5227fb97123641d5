# laypnr's own options on the layout scripts' OpenROAD commands

# The tree builder spends skew on timing unless it is bounded, and takes a slew aim at SS.
set pnr_options(clock_tree) [list -max_skew $clock_max_skew -max_slew $clock_max_slew]

# After routing, hold repair pads only the ends that miss, not those that meet the margin
# narrowly. On run 004's routed layout that took 50 buffers in place of 1,252 for the same
# 10 ps at FF.
set pnr_options(routed_hold) {-hold_missed_only}

# The ECO keeps every cell where it stands and changes as few as it can.
set pnr_options(eco_hold) {-hold_missed_only -skip_cell_moves}
set pnr_options(eco_setup) {-few_cells -skip_cell_moves}
