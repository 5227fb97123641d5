# The ECO's own patch, then the wires of one net that it does not touch taken off, which the
# metal-only stage must report as a net that it routed without a change of connections

source $::env(ECO_GOOD_PATCH)

foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] == 2
            && ![string match spare_* [$net getName]]} {
        odb::dbWire_destroy [$net getWire]
        puts "eco_patch_strips_net: [$net getName] left without wires"
        break
    }
}
