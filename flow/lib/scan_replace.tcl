# Swap every flip-flop for ASAP7's scan flop, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port == "NULL" || [$scan_en_port getNet] == "NULL"} {
  error "scan_replace: no scan_en port net"
}
set scan_en_net [$scan_en_port getNet]

# Sequential cells by kind
# Every DFFHQN becomes the SDFH of its drive and Vt. Both have only QN, so the netlist keeps its
# polarity. Names are checked as well as Liberty, so a flop without a view is not passed over.
set swaps {}
set unmapped {}
set icg_count 0
set bad_icg {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || (![$master isSequential] && ![regexp {^(DFF|SDF|DHL|DLL|ICG)} $name])} {
    continue
  }
  if {[regexp {^ICGx} $name]} {
    incr icg_count
    set se_net [[$inst findITerm SE] getNet]
    if {$se_net == "NULL" || [$se_net getName] != [$scan_en_net getName]} {
      lappend bad_icg [string map {\\ {}} [$inst getName]]
    }
    continue
  }
  if {[regexp {^SDFHx} $name]} {
    continue
  }
  if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_$vt]
    if {$scan_master != "NULL"} {
      lappend swaps [list $inst $scan_master]
      continue
    }
  }
  lappend unmapped "[string map {\\ {}} [$inst getName]] ($name)"
}

# Stop before editing anything if a cell has no scan twin
if {[llength $unmapped] > 0} {
  foreach item [lrange $unmapped 0 19] {
    puts "scan_replace: no scan flop for $item"
  }
  error "scan_replace: [llength $unmapped] sequential cells cannot be mapped"
}
if {[llength $bad_icg] > 0} {
  foreach item [lrange $bad_icg 0 19] {
    puts "scan_replace: clock gate $item has SE off the scan_en net"
  }
  error "scan_replace: [llength $bad_icg] clock gates do not have SE on scan_en"
}

# Swap, keeping name, nets and place
array set swapped {}
foreach pair $swaps {
  lassign $pair inst scan_master
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set module [$inst getModule]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    lappend nets $pin [$iterm getNet] [$iterm getModNet]
  }

  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $scan_master $name 0 $module]
  if {$new == "NULL"} {
    error "scan_replace: could not create $name as [$scan_master getName]"
  }
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus $status
  foreach {pin net modnet} $nets {
    set iterm [$new findITerm $pin]
    if {$net != "NULL"} {
      $iterm connect $net
    }
    if {$modnet != "NULL"} {
      $iterm connect $modnet
    }
  }
  [$new findITerm SE] connect $scan_en_net

  set key "$old_master -> [$scan_master getName]"
  if {![info exists swapped($key)]} {
    set swapped($key) 0
  }
  incr swapped($key)
}

# Supplies of the new cells
if {[llength [$block getGlobalConnects]] > 0} {
  global_connect
}

# Summary
foreach key [lsort [array names swapped]] {
  puts [format "scan_replace: %-45s %6d" $key $swapped($key)]
}
puts "scan_replace: [llength $swaps] flops swapped, $icg_count clock gates left with SE on scan_en"
if {[llength $swaps] == 0} {
  error "scan_replace: no flip-flop found to swap"
}
