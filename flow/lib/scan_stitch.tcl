# Stitch the scan chains by clock branch and location, after the first global placement

namespace eval scan {
  variable root_of_net
  array set root_of_net {}
}

proc scan::plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan::is_buffer {master_name} {
  return [regexp {^(BUF|HB[0-9]|CKBUF)} $master_name]
}

proc scan::is_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}

# Clock source port of a net, through buffers, inverters and clock gates
proc scan::clock_root {net} {
  variable root_of_net
  set start $net
  set inversions 0
  set visited {}
  while {1} {
    set name [$net getName]
    if {[info exists root_of_net($name)]} {
      lassign $root_of_net($name) port more
      set root [list $port [expr {($inversions + $more) % 2}]]
      break
    }
    lappend visited $name $inversions
    set drive [scan::driver $net]
    if {$drive == ""} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} {
        error "scan_stitch: clock net [$start getName] reaches [$net getName], which no cell or port drives"
      }
      set root [list [[lindex $ports 0] getName] [expr {$inversions % 2}]]
      break
    }
    set master [[[$drive getInst] getMaster] getName]
    if {[regexp {^ICGx} $master]} {
      set input [[$drive getInst] findITerm CLK]
    } elseif {[scan::is_buffer $master] || [scan::is_inverter $master]} {
      set input [[$drive getInst] findITerm A]
      if {[scan::is_inverter $master]} {
        incr inversions
      }
    } else {
      error "scan_stitch: clock net [$start getName] is driven by [[$drive getInst] getName] ($master)"
    }
    set net [$input getNet]
    if {$net == "NULL"} {
      error "scan_stitch: clock input of [[$drive getInst] getName] is open"
    }
  }
  lassign $root port parity
  foreach {name count} $visited {
    set root_of_net($name) [list $port [expr {($parity - $count) % 2}]]
  }
  return $root
}

# Flop or input port that drives a net through buffers and inverters, or ""
proc scan::source_of {net} {
  while {$net != "NULL"} {
    set drive [scan::driver $net]
    if {$drive == ""} {
      set ports [$net getBTerms]
      if {[llength $ports] == 1 && [[lindex $ports 0] getIoType] == "INPUT"} {
        return [[lindex $ports 0] getName]
      }
      return ""
    }
    set inst [$drive getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFHx} $master]} {
      return $inst
    }
    if {![scan::is_buffer $master] && ![scan::is_inverter $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Pins that a net reaches through buffers and inverters
proc scan::loads_of {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[scan::is_buffer $master] || [scan::is_inverter $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend pending $output
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach port [$current getBTerms] {
      lappend loads $port
    }
  }
  return $loads
}

# Order units along lanes, down one lane and up the next
proc scan::snake_units {units from_top} {
  set count 0
  set xs {}
  set ys {}
  foreach unit $units {
    lassign $unit x y flops
    incr count [llength $flops]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]

  # An even number of lanes brings the chain back to the side where it started.
  set lanes [expr {2 * max(1, round(sqrt($count * $width / (3.0 * $height)) / 2.0))}]
  set lanes [expr {min($lanes, max(2, [llength $units]))}]

  set by_x [lsort -real -index 0 $units]
  set per_lane [expr {double([llength $by_x]) / $lanes}]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {round($lane * $per_lane)}]
    set last [expr {round(($lane + 1) * $per_lane) - 1}]
    set members [lrange $by_x $first $last]
    set downward [expr {($lane % 2 == 0) == $from_top}]
    if {$downward} {
      set members [lsort -real -decreasing -index 1 $members]
    } else {
      set members [lsort -real -increasing -index 1 $members]
    }
    lappend order {*}$members
  }

  return [scan::untangle $order]
}


# Undo crossings of the snake: reverse a stretch wherever that shortens the path
# between its ends. Only near neighbours are tried, and both chain ends stay put.
proc scan::untangle {units} {
  set window 24
  set count [llength $units]
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    for {set i 0} {$i < $count - 3} {incr i} {
      lassign [lindex $units $i] ax ay
      lassign [lindex $units [expr {$i + 1}]] bx by
      set last [expr {min($count - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        lassign [lindex $units $j] cx cy
        lassign [lindex $units [expr {$j + 1}]] dx dy
        set gain [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)
                        - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set first [expr {$i + 1}]
          set units [lreplace $units $first $j {*}[lreverse [lrange $units $first $j]]]
          lassign [lindex $units $first] bx by
          incr changed
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $units
}

proc scan::new_net {block base} {
  set name $base
  set index 0
  while {[$block findNet $name] != "NULL"} {
    set name "${base}_[incr index]"
  }
  return [odb::dbNet_create $block $name]
}

proc scan::output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [scan::new_net $block "[scan::plain_name $inst]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc scan::place_buffer {block name vt source_net target_net near} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
  if {$master == "NULL"} {
    error "scan_stitch: no BUFx2_ASAP7_75t_$vt for $name"
  }
  set buffer [odb::dbInst_create $block $master [$block makeNewInstName $name]]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $target_net
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Drive an output port from a net, taking the place of the tie that held it low
proc scan::drive_port {block port_name source_net near vt} {
  set port [$block findBTerm $port_name]
  if {$port == "NULL"} {
    error "scan_stitch: no port $port_name"
  }
  set net [$port getNet]
  if {$net == "NULL"} {
    set net [scan::new_net $block $port_name]
    $port connect $net
  }

  set input ""
  set tie ""
  set current $net
  while {1} {
    set drive [scan::driver $current]
    if {$drive == ""} {
      break
    }
    set inst [$drive getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(LO|HI)} $master]} {
      set tie $inst
      break
    }
    if {![scan::is_buffer $master]} {
      error "scan_stitch: $port_name is driven by [$inst getName] ($master), not by a tie"
    }
    set input [$inst findITerm A]
    set current [$input getNet]
    if {$current == "NULL"} {
      break
    }
  }

  if {$input != ""} {
    # Rewire the buffer next to the tie, which keeps the port buffers.
    $input disconnect
    $input connect $source_net
  } else {
    if {$tie != ""} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 1} {
        error "scan_stitch: the tie on $port_name also drives other loads"
      }
      [scan::driver $net] disconnect
    }
    scan::place_buffer $block "scan_out_buf" $vt $source_net $net $near
  }

  # Remove the tie once it drives nothing
  if {$tie != ""} {
    set tie_output [scan::driver_of_inst $tie]
    set tie_net [$tie_output getNet]
    if {$tie_net == "NULL" || [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      if {$tie_net != "NULL"} {
        odb::dbNet_destroy $tie_net
      }
    }
  }
}

proc scan::driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan_stitch: [$inst getName] has no output"
}

# Clock gate above a flop, through buffers and inverters, or "root" for an ungated flop, and
# the net at its clock pin. Before the tree is built that net is the gate's own output.
proc scan::clock_group {inst} {
  set leaf [[$inst findITerm CLK] getNet]
  set net $leaf
  while {$net != "NULL"} {
    set drive [scan::driver $net]
    if {$drive == ""} {
      break
    }
    set driver [$drive getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^ICGx} $master]} {
      return [list [$driver getName] [$leaf getName]]
    }
    if {![scan::is_buffer $master] && ![scan::is_inverter $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list root [$leaf getName]]
}

# A unit is a lone flop or a whole synchronizer, placed at its first stage
proc scan::units {flops in_sync_name stages_name} {
  upvar $in_sync_name in_sync $stages_name stages
  set units {}
  set done {}
  foreach inst $flops {
    if {[info exists in_sync($inst)]} {
      set parent $in_sync($inst)
      if {[dict exists $done $parent]} {
        continue
      }
      dict set done $parent 1
      set members $stages($parent)
    } else {
      set members [list $inst]
    }
    lassign [[lindex $members 0] getLocation] x y
    lassign [scan::clock_group [lindex $members 0]] gate leaf
    lappend units [list $x $y $members $gate $leaf]
  }
  return $units
}

proc scan::centre {units} {
  set x 0.0
  set y 0.0
  foreach unit $units {
    set x [expr {$x + [lindex $unit 0]}]
    set y [expr {$y + [lindex $unit 1]}]
  }
  set count [llength $units]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc scan::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Groups in nearest-neighbour order from a start point: each next group is the one whose
# centre lies nearest the last unit placed so far.
proc scan::nearest_order {groups start} {
  set centres [dict create]
  dict for {key units} $groups {
    dict set centres $key [scan::centre $units]
  }
  set order {}
  set here $start
  while {[dict size $centres] > 0} {
    set best ""
    set best_distance 0
    dict for {key centre} $centres {
      set distance [scan::distance $here $centre]
      if {$best == "" || $distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
    lappend order $best
    set here [dict get $centres $best]
    dict unset centres $best
  }
  return $order
}

# Path through the units of one clock that keeps the flops of each clock gate together, and
# within a gate those of each clock leaf. A hop between two branches of the tree carries their
# skew, and at FF that is what needs hold buffers, so such hops are kept to one for each leaf.
proc scan::branch_path {units start} {
  set by_gate [dict create]
  foreach unit $units {
    dict lappend by_gate [lindex $unit 3] $unit
  }
  set path {}
  set here $start
  foreach gate [scan::nearest_order $by_gate $here] {
    set by_leaf [dict create]
    foreach unit [dict get $by_gate $gate] {
      dict lappend by_leaf [lindex $unit 4] $unit
    }
    foreach leaf [scan::nearest_order $by_leaf $here] {
      set members [dict get $by_leaf $leaf]
      set from_top [expr {[lindex $here 1] >= [lindex [scan::centre $members] 1]}]
      set ordered [scan::snake_units $members $from_top]
      lappend path {*}$ordered
      set here [lrange [lindex $ordered end] 0 1]
    }
  }
  return $path
}

set block [ord::get_db_block]

# Scan flops and their clocks
set flops_of(clk_dsp) {}
set flops_of(pclk) {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    error "scan_stitch: [scan::plain_name $inst] ($master) is no scan flop; run scan_replace first"
  }
  if {![regexp {^SDFHx} $master]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] != "NULL"} {
    error "scan_stitch: [scan::plain_name $inst] is already stitched"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net == "NULL"} {
    error "scan_stitch: [scan::plain_name $inst] has no clock"
  }
  lassign [scan::clock_root $clock_net] root inverted
  if {$inverted} {
    error "scan_stitch: [scan::plain_name $inst] is clocked by an inverted $root"
  }
  if {![info exists flops_of($root)]} {
    error "scan_stitch: [scan::plain_name $inst] is clocked from $root, which has no chain"
  }
  lappend flops_of($root) $inst
}
foreach clock {clk_dsp pclk} {
  if {[llength $flops_of($clock)] == 0} {
    error "scan_stitch: no scan flop on $clock"
  }
}

# Synchronizers
# A first stage takes a reset pin or a flop of the other clock, through buffers at most. Each
# further stage is the one flop that the stage before it feeds. A synchronizer goes into its
# chain whole and in stage order, so every stage but the last still feeds only the next stage,
# as the crossing check wants, and no chain ends inside one.
set reset_pins {dsp_rst_n presetn}
array set clock_of_flop {}
foreach clock {clk_dsp pclk} {
  foreach inst $flops_of($clock) {
    set clock_of_flop($inst) $clock
  }
}
array set in_sync {}
array set sync_stages {}
foreach clock {clk_dsp pclk} {
  foreach inst $flops_of($clock) {
    set source [scan::source_of [[$inst findITerm D] getNet]]
    if {$source == "" || ([lsearch -exact $reset_pins $source] < 0
        && (![info exists clock_of_flop($source)] || $clock_of_flop($source) == $clock))} {
      continue
    }
    set stages [list $inst]
    while {1} {
      set loads [scan::loads_of [[[lindex $stages end] findITerm QN] getNet]]
      if {[llength $loads] != 1} {
        break
      }
      set load [lindex $loads 0]
      if {[$load getTypeName] != "dbITerm" || [[$load getMTerm] getName] != "D"} {
        break
      }
      set next [$load getInst]
      if {![info exists clock_of_flop($next)] || $clock_of_flop($next) != $clock
          || [info exists in_sync($next)]} {
        break
      }
      lappend stages $next
    }
    if {[llength $stages] < 2} {
      continue
    }
    set name [scan::plain_name $inst]
    set sync_stages($name) $stages
    foreach stage $stages {
      set in_sync($stage) $name
    }
    puts "scan_stitch: synchronizer from $name on $clock, [llength $stages] flops kept in order"
  }
}

# The synchronizer wrappers name their flops stage[N], so each first stage is found by name too.
foreach clock {clk_dsp pclk} {
  foreach inst $flops_of($clock) {
    set name [scan::plain_name $inst]
    set named [string match {*.stage\[0\]*} $name]
    set found [info exists sync_stages($name)]
    if {$named && !$found} {
      error "scan_stitch: $name is named as a synchronizer's first stage, but does not feed a second"
    }
    if {$found && !$named} {
      puts "scan_stitch: $name starts a synchronizer outside the wrappers"
    }
  }
}

# Chain order by scan_in pin, west to east, where the pins are placed
set dsp_chains {0 1 2 3 4 5 6}
set pins_placed 1
set pin_x {}
foreach chain $dsp_chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port == "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\]"
  }
  lassign [$port getFirstPinLocation] placed x y
  if {!$placed} {
    set pins_placed 0
  }
  lappend pin_x [list $chain $x]
}
if {$pins_placed} {
  set dsp_chains {}
  foreach item [lsort -integer -index 1 $pin_x] {
    lappend dsp_chains [lindex $item 0]
  }
}
# Split one clk_dsp path into seven chains, lengths within one flop of each other. The path
# starts at the first chain's scan_in pin, or at the north-west corner before the pins are placed.
set total [llength $flops_of(clk_dsp)]
set base [expr {$total / 7}]
set extra [expr {$total % 7}]
lassign [[$block findBTerm "scan_in\[[lindex $dsp_chains 0]\]"] getFirstPinLocation] placed start_x start_y
if {!$placed} {
  set start_x [[$block getDieArea] xMin]
  set start_y [[$block getDieArea] yMax]
}
set start [list $start_x $start_y]
set queue [scan::branch_path [scan::units $flops_of(clk_dsp) in_sync sync_stages] $start]
set column 0
foreach chain $dsp_chains {
  set room [expr {$base + ($column < $extra ? 1 : 0)}]
  set members {}
  set deferred {}
  while {$room > 0} {
    if {[llength $queue] == 0} {
      error "scan_stitch: cannot fill chain $chain to its length"
    }
    set queue [lassign $queue unit]
    set size [llength [lindex $unit 2]]
    if {$size <= $room} {
      lappend members $unit
      incr room -$size
    } else {
      lappend deferred $unit
    }
  }
  set queue [concat $deferred $queue]
  set order($chain) {}
  foreach unit $members {
    lappend order($chain) {*}[lindex $unit 2]
  }
  set clock_of($chain) clk_dsp
  incr column
}
if {[llength $queue] > 0} {
  error "scan_stitch: [llength $queue] clk_dsp units left over"
}
set order(7) {}
foreach unit [scan::branch_path [scan::units $flops_of(pclk) in_sync sync_stages] $start] {
  lappend order(7) {*}[lindex $unit 2]
}
set clock_of(7) pclk

# Connect scan_in to SI, QN to the next SI, and the last QN to scan_out
set length_of_wire 0.0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port == "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\]"
  }
  set net [$port getNet]
  if {$net == "NULL"} {
    set net [scan::new_net $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set previous ""
  foreach inst $order($chain) {
    [$inst findITerm SI] connect $net
    set net [scan::output_net $block $inst]
    if {$previous != ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set length_of_wire [expr {$length_of_wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [[$previous getMaster] getName] -> vt
  scan::drive_port $block "scan_out\[$chain\]" $net $previous $vt
}

# Chain report
if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
  set report_file $::env(SCAN_CHAIN_REPORT)
} elseif {[info exists ::env(FLOW_BUILD_DIR)]} {
  set report_file $::env(FLOW_BUILD_DIR)/scan_chains.rpt
} else {
  set report_file scan_chains.rpt
}
set dbu [$block getDbUnitsPerMicron]
set report [open $report_file w]
puts $report [format "%-5s %-8s %6s  %s  %s" chain clock length first last]
for {set chain 0} {$chain < 8} {incr chain} {
  set line [format "%-5d %-8s %6d  %s  %s" $chain $clock_of($chain) [llength $order($chain)] \
    [scan::plain_name [lindex $order($chain) 0]] [scan::plain_name [lindex $order($chain) end]]]
  puts $report $line
  puts "scan_stitch: $line"
}
puts $report [format "flop to flop wire estimate %.0f um" [expr {$length_of_wire / $dbu}]]
close $report
puts "scan_stitch: [expr {$total + [llength $flops_of(pclk)]}] flops in 8 chains, report in $report_file"
