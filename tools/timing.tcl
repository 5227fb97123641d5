# The router's timer set to read paths as sign-off's timer does

# By default the router times a gate whose inputs it takes to carry one signal as switching on
# all of them at once, which sign-off's timer never does. With scan_en and test_mode held low
# that cost a halfband coefficient path 16.5 ps on release 1.2 (run 027), so it is turned off
# wherever the flow's figures are compared with sign-off's.
set_joint_inputs 0

# Output delays against a reference pin
# Sign-off's timer counts such a delay from the reference pin's late clock arrival for setup and
# its early arrival for hold, with no reconvergence credit. The router takes the early arrival
# for setup and the late one for hold, less the credit, which read the output ports of release
# 1.5 up to 36 ps worse than sign-off. Each such delay is set again on the plain clock edge with
# sign-off's arrival taken off its value. One value can hold one corner's arrival only, so a
# session with several corners keeps the router's reading.
if {[llength [sta::scenes]] == 1} {
    close [file tempfile written .sdc]
    write_sdc -no_timestamp -digits 6 $written
    set handle [open $written]
    set lines [split [read $handle] \n]
    close $handle

    # A line without -min or -max holds both
    set pattern {^set_output_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\]( -min| -max)? -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
    set delays {}
    foreach line $lines {
        if {![string match "set_output_delay *-reference_pin*" $line]} continue
        if {![regexp $pattern $line -> value clock side pin ports]} {
            file delete $written
            error "timing.tcl: cannot restate '$line'"
        }
        foreach side [expr {$side eq "" ? {max min} : [string range $side 2 end]}] {
            lappend delays [list $value $clock $side $pin $ports]
        }
    }

    # Arrivals first, since each new delay sends the timer round again
    set arrivals {}
    foreach delay $delays {
        lassign $delay value clock side pin ports
        if {[dict exists $arrivals $clock,$pin]} continue
        with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            file delete $written
            error "timing.tcl: no rising arrival of $clock at $pin"
        }
        dict set arrivals $clock,$pin [dict create min $early max $late]
    }

    foreach delay $delays {
        lassign $delay value clock side pin ports
        set arrival [dict get $arrivals $clock,$pin $side]
        set_output_delay -clock $clock -$side [expr {$value - $arrival}] [get_ports $ports]
    }

    write_sdc -no_timestamp -digits 6 $written
    set handle [open $written]
    set left [regexp -all -line {^set_output_delay .*-reference_pin} [read $handle]]
    close $handle
    file delete $written
    if {$left} {
        error "timing.tcl: $left output delays still have a reference pin"
    }
    puts "timing.tcl: [llength $delays] output delays restated from their reference pins"
}
