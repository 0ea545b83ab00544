set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp

# Pins and places of a net, so that a net whose pins changed or moved can be found.
proc net_signature {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
  return [lsort $terms]
}

proc signatures {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} { dict set result [$net getName] [net_signature $net] }
  }
  return $result
}

# The old wires of every net whose pins changed or moved are taken out, so the
# router connects those nets afresh and keeps every other wire.
proc unroute_changed {before} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr count
  }
  return $count
}

# Cells that repair left alone are locked while the new and resized ones are
# legalized, so only those move.
proc legalize_changed {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "$::stage_tag: [llength $locked] cells held while legalizing"
}

proc masters {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] { dict set result [$inst getName] [[$inst getMaster] getName] }
  return $result
}

# The router can't read back some of its own wires (DRT-1010). A path that
# ends at an SRAM pin with an extended point, next to a jog on the same layer,
# is read as one diagonal wire. Such nets
# lose their wires before each detailed route. Should the router still refuse,
# every signal net is routed again from its guides.
proc unreadable {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {[set op [$decoder next]] != 12} {
    if {$op <= 2} {
      if {[llength $path]} { lappend paths $path }
      set path [list [expr {$op == 0 ? [[$decoder getLayer] getName] : ""}] 0]
    } elseif {$op == 4 || $op == 5} {
      lappend path [lrange [$decoder getPoint] 0 1]
      if {$op == 5} { lset path 1 1 }
    }
  }
  if {[llength $path]} { lappend paths $path }
  foreach first [lrange $paths 0 end-1] second [lrange $paths 1 end] {
    if {!([lindex $first 1] || [lindex $second 1]) || [lindex $first 0] ne [lindex $second 0]} continue
    if {[llength $first] < 4 || [llength $second] < 4} continue
    set first_vertical [expr {[lindex $first 2 0] == [lindex $first 3 0]}]
    set second_vertical [expr {[lindex $second 2 0] == [lindex $second 3 0]}]
    if {$first_vertical != $second_vertical} { return 1 }
  }
  return 0
}

proc unroute {all} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    if {$all || [unreadable $wire]} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc route_keeping_wires {} {
  global reports
  puts "$::stage_tag: [unroute 0] nets with wires that the router can't read lose them"
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/route_repair_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} { return $log }
  if {![string match "*DRT-1010*" $message]} { flow_fail "detailed_route: $message" }
  puts "$::stage_tag: the router refused a wire ($message), so [unroute 1] nets are routed again from their guides"
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/route_repair_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} { flow_fail "detailed_route: $message" }
  return $log
}

proc count_antennas {} {
  utl::teeStringBegin
  check_antennas
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $log -> nets]} { set nets 0 }
  return $nets
}

proc count_design_faults {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set log [utl::teeStringEnd]
  return [regexp -all {VIOLATED} $log]
}

# Rerouted nets can break the antenna rules again. Diodes go in where they do,
# and only those nets are routed again. Gives the router's last violation count,
# the nets that still break the antenna rules and the rounds taken.
proc route_changed_nets {{antenna_rounds 5}} {
  global fill_cells diode_cell threads
  set_thread_count 8
  for {set round 0} {1} {incr round} {
    set route_log [route_keeping_wires]
    set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
    if {![llength $counts]} { flow_fail "detailed_route reported no violation count" }
    set markers [lindex $counts end]
    set antennas [count_antennas]
    puts "$::stage_tag: round $round, $markers router violations, $antennas nets break the antenna rules"
    if {!$antennas || $round == $antenna_rounds} break

    set before [signatures]
    set cells [masters]
    remove_fillers
    global_route -start_incremental
    repair_antennas $diode_cell -iterations 5 -ratio_margin 30
    legalize_changed $cells
    global_route -end_incremental
    puts "$::stage_tag: [unroute_changed $before] nets new or changed by diodes"
    filler_placement $fill_cells
    global_connect
  }
  set_thread_count $threads
  return [list $markers $antennas $round]
}
