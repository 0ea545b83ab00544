source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/report.tcl

set step $::env(ROUTE_STEP)
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp

proc count_antennas {} {
  utl::teeStringBegin
  check_antennas
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $log -> nets]} { set nets 0 }
  if {![regexp {Found (\d+) pin violations} $log -> pins]} { set pins 0 }
  return [list $nets $pins]
}

if {$step eq "global"} {
  open_stage $out/4_cts.odb 1
  set_routing_layers -signal [lindex $routing_layers 1]-[lindex $routing_layers end] -clock Metal4-[lindex $routing_layers end]

  # CAPACITY
  # The block's setup gives each layer's share held back.
  set_route_capacity

  # GLOBAL ROUTE
  # Detailed routing starts only from a global route without overflow.
  utl::teeStringBegin
  set failed [catch {global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose} message]
  set route_log [utl::teeStringEnd]
  if {$failed} { flow_fail "global_route: $message" }
  set overflow unknown
  foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} { set overflow $total }
  }
  puts "route: global route overflow $overflow"
  if {$overflow ne "0"} {
    write_db $out/5_1_grt_congested.odb
    flow_fail "global route overflow $overflow, see $reports/congestion.rpt"
  }

  # ANTENNAS
  # The SRAM views carry their own antenna areas, so their pins are judged
  # like any cell's and repaired with diodes on the nets that reach them.
  lassign [count_antennas] nets pins
  puts "route: $nets nets, $pins pins break the antenna rules after global routing"
  repair_antennas $diode_cell -iterations 5 -ratio_margin 30
  lassign [count_antennas] nets pins
  puts "route: $nets nets, $pins pins break the antenna rules after repair"
  global_connect

  # TIMING AT GLOBAL ROUTE
  estimate_parasitics -global_routing
  set setup [sta::worst_slack -max -corner slow]
  set hold_fast [sta::worst_slack -min -corner fast]
  set hold_slow [sta::worst_slack -min -corner slow]
  puts [format "route: at global route, setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow)" \
    $setup [sta::total_negative_slack -max -corner slow] $hold_fast $hold_slow]

  # INCREMENTAL REPAIR
  # Only misses are repaired here, because repair at global route is slow.
  if {$setup < 0.0 || min($hold_fast, $hold_slow) < 0.0} {
    global_route -start_incremental
    repair_design -match_cell_footprint
    if {$setup < 0.0} { repair_timing -setup -match_cell_footprint }
    if {min($hold_fast, $hold_slow) < 0.0} { repair_timing -hold -hold_margin 0.03 -match_cell_footprint }
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt
    global_connect
    estimate_parasitics -global_routing
    puts [format "route: after incremental repair, setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow)" \
      [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
  }
  check_placement -verbose -report_file_name $reports/check_placement_grt.txt
  report_stage 5_1_grt
  write_stage 5_1_grt
} else {
  open_stage $out/5_1_grt.odb 1

  # FILL
  # Plain fill cells only, because the kit's decap cells break M1.b. Placed
  # before detailed routing, they are clean.
  filler_placement $fill_cells
  global_connect
  check_placement -verbose -report_file_name $reports/check_placement_route.txt

  # DETAILED ROUTE
  # Signals stay on Metal1 to Metal5 and TopMetal2 stays free for the top level.
  set_routing_layers -signal [lindex $routing_layers 1]-[lindex $routing_layers end] -clock Metal4-[lindex $routing_layers end]
  set_thread_count 8
  utl::teeStringBegin
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
  set route_log [utl::teeStringEnd]
  set_thread_count $threads

  # CHECKS
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  if {![llength $counts]} { flow_fail "detailed_route reported no violation count" }
  set markers [lindex $counts end]
  puts "route: $markers router violations after detailed routing"
  lassign [count_antennas] nets pins
  puts "route: $nets nets, $pins pins break the antenna rules after detailed routing"
  global_connect
  check_supplies placed
  write_stage 5_route
}
