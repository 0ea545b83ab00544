source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/report.tcl
source $::env(FLOW_LIB)/reroute.tcl
set stage_tag route_repair
open_stage $out/5_route.odb 1
set block [ord::get_db_block]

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
set_route_capacity
global_route -start_incremental
# Margins are small here, because each changed net is routed again.
set route_setup_margin 0.05
set route_hold_margin 0.03
repair_design -slew_margin 20 -cap_margin 20
# Buffer removal can merge the loads that repair_design has just split, past
# the fanout limit and the SRAM pins' slew limit.
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_buffer_removal
# Hold buffers may take setup slack only down to what the 120 MHz revision
# needs, 0.347 ns shorter than this period, with 50 ps to spare.
set hold_setup_margin 0.40
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $hold_setup_margin
legalize_changed $cells
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

puts "route_repair: [unroute_changed $before] nets new or changed"

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/check_placement_repair.txt

# DETAILED ROUTE
lassign [route_changed_nets] markers antennas round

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
