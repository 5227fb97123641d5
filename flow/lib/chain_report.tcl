# Scan chain report of a layout, traced from each scan_in port through buffers, inverters and
namespace eval chain {}
# scan flops to its scan_out port, in the stitch report's format

proc chain::next_stops {net depth} {
    set stops {}
    if {$depth > 40} {
        error "chain report: no end within 40 cells of [$net getName]"
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
            lappend stops [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend stops [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend stops {*}[chain::next_stops $output [expr {$depth + 1}]]
            }
        }
    }
    return $stops
}

proc chain::write_report {path clocks} {
    set block [ord::get_db_block]
    set report [open $path w]
    puts $report [format "%-5s %-8s %6s  %s  %s" chain clock length first last]
    for {set index 0} {$index < [llength $clocks]} {incr index} {
        set port [$block findBTerm "scan_in\[$index\]"]
        if {$port eq "NULL"} {
            error "chain report: no port scan_in\[$index\]"
        }
        set net [$port getNet]
        set flops {}
        while {1} {
            set stops [chain::next_stops $net 0]
            if {[llength $stops] != 1} {
                error "chain report: chain $index branches or stops after [llength $flops] flops at [$net getName] ([llength $stops] ends: [join [lmap stop $stops {expr {[lindex $stop 0] eq "port" ? [lindex $stop 1] : [[lindex $stop 1] getName]}}] {, }])"
            }
            lassign [lindex $stops 0] kind what
            if {$kind eq "port"} {
                if {$what ne "scan_out\[$index\]"} {
                    error "chain report: chain $index ends on $what"
                }
                break
            }
            lappend flops $what
            set net [[$what findITerm QN] getNet]
        }
        puts $report [format "%-5d %-8s %6d  %s  %s" $index [lindex $clocks $index] [llength $flops] \
            [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]]]
        puts "chain report: chain $index, [llength $flops] flops"
    }
    close $report
}
