source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/report.tcl

set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp
open_stage $out/5_route.odb 1
set block [ord::get_db_block]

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
  puts "route_repair: [llength $locked] cells held while legalizing"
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
  puts "route_repair: [unroute 0] nets with wires that the router can't read lose them"
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/route_repair_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} { return $log }
  if {![string match "*DRT-1010*" $message]} { flow_fail "detailed_route: $message" }
  puts "route_repair: the router refused a wire ($message), so [unroute 1] nets are routed again from their guides"
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/route_repair_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} { flow_fail "detailed_route: $message" }
  return $log
}

# Extraction orders the database's wires afresh, which the router then can't
# read back, so it runs in a session of its own on the written database.
proc extracted_slack {db spef} {
  global out
  set script $out/extract_[file rootname [file tail $spef]].tcl
  set handle [open $script w]
  puts $handle "read_db $db"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules"
  puts $handle "write_spef $spef"
  close $handle
  file delete $spef
  if {[catch {exec openroad -no_init -exit $script >& $out/logs/[file tail $spef].log} message] || ![file exists $spef]} {
    flow_fail "extraction of $db: $message"
  }
  read_spef $spef
  return [list [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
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

# EXTRACTED TIMING
# The routed database is judged on parasitics extracted with the kit's rules,
# as sign-off judges it.
lassign [extracted_slack $out/5_route.odb $out/5_route.spef] setup tns hold_fast hold_slow
set faults [count_design_faults]
puts [format "route_repair: routed, setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow), %d slew, capacitance or fanout faults" \
  $setup $tns $hold_fast $hold_slow $faults]

set before [signatures]
set cells [masters]

# REPAIR
# Fill comes out so that new and resized cells can be legalized, and global
# routing runs incrementally, so only the nets that change get new guides.
remove_fillers
set_routing_layers -signal [lindex $routing_layers 1]-[lindex $routing_layers end] -clock Metal4-[lindex $routing_layers end]
dict for {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental
# Margins are small here, because each changed net is routed again.
set route_setup_margin 0.05
set route_hold_margin 0.03
repair_design
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin
legalize_changed $cells
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

puts "route_repair: [unroute_changed $before] nets new or changed"

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/check_placement_repair.txt

# DETAILED ROUTE
# Rerouted nets can break the antenna rules again. Diodes go in where they do,
# and only those nets are routed again.
set_thread_count 8
set antenna_rounds 5
for {set round 0} {1} {incr round} {
  set route_log [route_keeping_wires]
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  if {![llength $counts]} { flow_fail "detailed_route reported no violation count" }
  set markers [lindex $counts end]
  set antennas [count_antennas]
  puts "route_repair: round $round, $markers router violations, $antennas nets break the antenna rules"
  if {!$antennas || $round == $antenna_rounds} break

  set before [signatures]
  set cells [masters]
  remove_fillers
  global_route -start_incremental
  repair_antennas $diode_cell -iterations 5 -ratio_margin 30
  legalize_changed $cells
  global_route -end_incremental
  puts "route_repair: [unroute_changed $before] nets new or changed by diodes"
  filler_placement $fill_cells
  global_connect
}
set_thread_count $threads

# A net that still breaks the rules is left to the sign-off's antenna check,
# which lists it.
if {$antennas} { puts "route_repair: $antennas nets still break the antenna rules after $round rounds" }
global_connect
check_supplies placed
write_stage 5_2_repair

# CHECK
lassign [extracted_slack $out/5_2_repair.odb $out/5_2_repair.spef] setup tns hold_fast hold_slow
set faults [count_design_faults]
puts [format "route_repair: after repair, setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow), %d slew, capacitance or fanout faults" \
  $setup $tns $hold_fast $hold_slow $faults]
report_stage 5_2_repair
