# Placed DDC with the gate before the link_resync register turned into its opposite (NAND2 into NOR2)

read_db $::env(FLOW_BUILD_DIR)/$::env(CASE_STAGE).odb
set block [ord::get_db_block]

set register {u_link_in.link_resync$_DFF_P_}
set flop [$block findInst $register]
if {$flop == "NULL"} {
    error "equiv_gate_swap: no register $register"
}

set gate ""
foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
    }
}
if {$gate == ""} {
    error "equiv_gate_swap: nothing drives D of $register"
}

# Opposite gates with the same pins
set opposite {NAND2 NOR2 NOR2 NAND2 AND2 OR2 OR2 AND2 XOR2 XNOR2 XNOR2 XOR2 BUF INV INV BUF}
set old_master [[$gate getMaster] getName]
if {![regexp {^([A-Z]+[0-9]?)(x.*)$} $old_master -> kind rest] || ![dict exists $opposite $kind]} {
    error "equiv_gate_swap: D of $register is driven by $old_master, which has no opposite here"
}
set new_master [[ord::get_db] findMaster [dict get $opposite $kind]$rest]
if {$new_master == "NULL"} {
    error "equiv_gate_swap: no [dict get $opposite $kind]$rest beside $old_master"
}
if {![$gate swapMaster $new_master]} {
    error "equiv_gate_swap: $old_master cannot be swapped for [$new_master getName]"
}
puts "equiv_gate_swap: [$gate getName] before $register, $old_master -> [$new_master getName]"

write_db $::env(CASE_DB)
