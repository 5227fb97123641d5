# Verilog netlist of a layout database, without fill, decap and tap cells

source $::env(FLOW_BLOCK_DIR)/setup.tcl
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Output ports left out
# Only the ports go. Their nets and drivers stay as placed, and the database is not saved.
if {[info exists ::env(NETLIST_DROP_PORTS)]} {
    foreach base $::env(NETLIST_DROP_PORTS) {
        set dropped 0
        foreach port [$block getBTerms] {
            set name [$port getName]
            if {$name ne $base && [string first "$base\[" $name] != 0} {
                continue
            }
            if {[$port getIoType] ne "OUTPUT"} {
                error "netlist: $name is not an output"
            }
            odb::dbBTerm_destroy $port
            incr dropped
        }
        if {$dropped == 0} {
            error "netlist: no port $base"
        }
        puts "netlist: $dropped bits of $base left out"
    }
}

write_verilog -remove_cells [list {*}$filler_cells $tap_cell] $::env(NETLIST_FILE)
