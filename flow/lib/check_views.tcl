# Port timing of the hand-off views at one corner, read at the chip level or from the routed layout

source [file join [file dirname [info script]] common.tcl]
set side $::env(VIEW_CHECK)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEW_CHECK_DIR)
# The speed grade: its name part in the Liberty views (empty or _fast) and its clk_dsp period in ps
set grade $::env(VIEW_GRADE)
set clk_dsp_period $::env(VIEW_PERIOD_PS)

# Ports
# Each line of the port list is a port bit, its direction and the clock that times it.
set ports {}
set port_list [open $check_dir/ports.txt]
foreach line [split [read $port_list] "\n"] {
    if {[llength $line] == 3} {
        lappend ports $line
    }
}
close $port_list
if {![llength $ports]} {
    error "no ports in $check_dir/ports.txt"
}
set reset_ports {}
foreach port $ports {
    if {[lindex $port 2] eq "async"} {
        lappend reset_ports [lindex $port 0]
    }
}

# One corner a session, so that the fast view cannot take the slow corner's delays
set corners [list $corner]
read_libraries

if {$side eq "chip"} {
    read_lef $views_dir/$view_name.lef
    read_liberty -corner $corner $views_dir/${view_name}${grade}_$corner.lib
    read_verilog $check_dir/chip.v
    link_design ddc_pair

    # Placement
    # The plan does not say where the modem places the two blocks, so they stand side by side
    # with the second mirrored about its vertical axis. The link pins then face outwards and
    # the two AXI ports face each other across a 21.6 um channel.
    set master [[ord::get_db] findMaster $view_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set margin 10.8
    set channel 21.6
    set die_width [expr {2 * ($margin + $width) + $channel}]
    set die_height [expr {$height + 2 * $margin}]
    initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
    source $track_file
    place_macro -macro_name u_ddc0 -location [list $margin $margin] -orientation R0
    place_macro -macro_name u_ddc1 -location [list [expr {$margin + $width + $channel}] $margin] -orientation MY

    # Abstract as read
    set abstract [open $check_dir/abstract.txt w]
    puts $abstract "dbu $dbu"
    puts $abstract "size [$master getWidth] [$master getHeight]"
    puts $abstract "symmetry [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90]"
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                puts $abstract [list pin [$term getName] [$term getIoType] [$term getSigType] \
                    [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        puts $abstract [list instance [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach iterm [$inst getITerms] {
            set box [$iterm getBBox]
            puts $abstract [list instance_pin [$inst getName] [[$iterm getMTerm] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    close $abstract

    # Chip constraints
    # The chip times the block at the specification's 5% OCV. The models' delay and clock tree
    # arcs are nominal and their setup and hold arcs already hold the block's derates. The
    # chip's cell derate reaches the delay arcs alone. Without it the early clock-to-output
    # reads about 5% longer and the late one 5% shorter than flat timing.
    create_clock -name clk_dsp -period $clk_dsp_period [get_ports clk_dsp]
    create_clock -name pclk -period 10000 [get_ports pclk]
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set instances {u_ddc0 ddc0_ u_ddc1 ddc1_}
} else {
    read_db $build_dir/$::env(VIEW_STAGE).odb
    set clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    read_spef $build_dir/$::env(VIEW_STAGE).spef

    # The model's arcs carry none of the block's clock uncertainty, which the chip sets for
    # itself, so it is taken off here too.
    set_clock_uncertainty 0 [all_clocks]
    set instances {flat {}}
}

# Port capacitance
# The chip nets carry no wire, so they show the model's pin. The flat side shows the whole port
# net, the pins of the cells on it and its wire from the SPEF. Both clocks are one net for the
# two instances at the chip level. They are read before the outputs get their 4 fF loads.
set capacitance ""
foreach {instance prefix} $instances {
    foreach port $ports {
        lassign $port name direction clock
        if {$clock eq "clock"} {
            set net [get_nets -of_objects [get_ports $name]]
        } else {
            set net [get_nets -of_objects [get_ports $prefix$name]]
        }
        with_output_to_variable text [list report_net -digits 5 $net]
        append capacitance "capacitance $instance $name $direction\n$text\n"
    }
}

# Zero delays at the timed ports and the 4 fF load of the boundary constraints
foreach {instance prefix} $instances {
    foreach port $ports {
        lassign $port name direction clock
        if {$clock ni {clk_dsp pclk}} {
            continue
        }
        set object [get_ports $prefix$name]
        if {$direction eq "input"} {
            if {$side eq "flat"} {
                unset_input_delay -clock $clock $object
            }
            set_input_delay 0 -clock $clock $object
        } else {
            if {$side eq "flat"} {
                unset_output_delay -clock $clock $object
            }
            set_output_delay 0 -clock $clock $object
            set_load 4 $object
        }
    }
}

# Worst path of each timed port bit, late and early
set report [open $check_dir/${side}_$corner.txt.part w]
foreach clock {clk_dsp pclk} {
    puts $report "period $clock [get_property [get_clocks $clock] period]"
}
if {$side eq "chip"} {
    foreach pin [get_lib_pins ${view_name}${grade}_$corner/$view_name/*] {
        puts $report "liberty_pin [get_name $pin] [get_property $pin direction]"
    }
}
foreach {instance prefix} $instances {
    foreach port $ports {
        lassign $port name direction clock
        if {$clock ni {clk_dsp pclk}} {
            continue
        }
        foreach delay {max min} {
            if {$direction eq "input"} {
                set query [list report_checks -from [get_ports $prefix$name] -to [get_clocks $clock] \
                    -path_delay $delay -format full -digits 3]
            } else {
                set query [list report_checks -from [get_clocks $clock] -to [get_ports $prefix$name] \
                    -path_delay $delay -format full -digits 3]
            }
            with_output_to_variable text $query
            puts $report "query $instance $name $direction $clock $delay"
            puts $report $text
        }
    }
}

# Reset ports
# The reset pins are sampled by plain synchronizer flops, so the model gives them setup arcs to
# each clock that samples them. Each pin is timed against one capture clock at a time. The flat
# side drops the views' max-delay bound on them, which ignores clock latency, to read the plain
# setup relation that the arcs describe. Every endpoint is listed, so that a recovery check
# behind a setup check is seen too.
if {$side eq "flat"} {
    unset_path_exceptions -setup -from [get_ports $reset_ports]
}
foreach {instance prefix} $instances {
    foreach name $reset_ports {
        set object [get_ports $prefix$name]
        if {$side eq "flat"} {
            foreach clock {clk_dsp pclk} {
                unset_input_delay -clock $clock $object
            }
        }
        foreach clock {clk_dsp pclk} {
            set_input_delay 0 -clock $clock $object
            foreach delay {max min} {
                set query [list report_checks -from $object -to [get_clocks $clock] -path_delay $delay \
                    -format full -digits 3 -group_path_count 100 -endpoint_path_count 10]
                with_output_to_variable text $query
                puts $report "query $instance $name reset $clock $delay"
                puts $report $text
            }
            unset_input_delay -clock $clock $object
        }
    }
}

puts -nonewline $report $capacitance

# Clock insertion delay
# The models give the nominal delay from the clock pin to the registers, so the flat figure is
# read without derates.
if {$side eq "chip"} {
    with_output_to_variable text {report_clock_latency -include_internal_latency -digits 3}
} else {
    unset_timing_derate
    with_output_to_variable text {report_clock_latency -digits 3}
}
puts $report "latency"
puts $report $text
puts $report "end"
close $report
file rename -force $check_dir/${side}_$corner.txt.part $check_dir/${side}_$corner.txt
