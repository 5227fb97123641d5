# Close-up of the ECO's cells on its layout, the new cells highlighted, drawn without a display

source $::env(FLOW_BLOCK_DIR)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The window is centred on the new cell with the most new cells within the margin, the densest
# part of the patch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names {}
set places {}
foreach inst [$block getInsts] {
    foreach pattern $::env(PICTURE_CELLS) {
        if {[string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
            lassign [$inst getLocation] x y
            lappend places [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            break
        }
    }
}
if {[llength $names] == 0} {
    error "no cell matches $::env(PICTURE_CELLS)"
}
set margin $::env(PICTURE_MARGIN)
set best 0
foreach place $places {
    lassign $place x y
    set count 0
    foreach other $places {
        lassign $other ox oy
        if {abs($ox - $x) <= $margin && abs($oy - $y) <= $margin} {
            incr count
        }
    }
    if {$count > $best} {
        set best $count
        set centre $place
    }
}
lassign $centre x y
set area [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
puts "picture: $best of [llength $names] new cells in $area"

foreach name $names {
    gui::highlight_inst $name 0
}

# Nets of the patch, if given, in a second colour
if {[info exists ::env(PICTURE_NETS)]} {
    foreach name $::env(PICTURE_NETS) {
        if {[$block findNet $name] ne "NULL"} {
            gui::highlight_net $name 1
        }
    }
}
save_image -area $area -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(PICTURE_PNG)
