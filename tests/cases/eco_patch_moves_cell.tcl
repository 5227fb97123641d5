# The ECO's own patch, then one placed cell moved by a site, which the metal-only stage must refuse

source $::env(ECO_GOOD_PATCH)

foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + round(0.054 * [[ord::get_db_block] getDbUnitsPerMicron])}] $y
        puts "eco_patch_moves_cell: [$inst getName] moved by one site"
        break
    }
}
