source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/report.tcl
source $::env(FLOW_LIB)/reroute.tcl
source $::env(FLOW_LIB)/clock_trim.tcl
set stage_tag route_eco

# CORNERS
# Sign-off times hold at the typical corner too, so the ECO loads it beside the
# flow's two.
set corners {slow typ fast}
set cell_libs(typ) [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set macro_libs(typ) {}
foreach name $macro_names { lappend macro_libs(typ) $kit_ref/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib }
array set spef_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

open_stage $out/5_2_repair.odb 1
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# Each corner reads the parasitics that sign-off extracted from this database,
# so the ECO sees the slacks and slews that sign-off judges.
proc read_signoff_parasitics {folder} {
  global spef_corner
  foreach corner [array names spef_corner] {
    set spef $folder/parasitics/$spef_corner($corner).spef
    if {![file exists $spef]} { flow_fail "no sign-off parasitics in $spef" }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}

proc eco_summary {title} {
  set line "$::stage_tag: $title"
  append line [format ", setup WNS %.3f ns TNS %.3f ns (slow)" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
  foreach corner {slow typ fast} {
    append line [format ", hold %.3f ns (%s)" [sta::worst_slack -min -corner $corner] $corner]
  }
  set faults [count_design_faults]
  append line ", $faults slew, capacitance or fanout faults"
  puts $line
  return $faults
}

proc hold_met {} {
  foreach corner {slow typ fast} {
    if {[sta::worst_slack -min -corner $corner] < 0.0} { return 0 }
  }
  return 1
}

# ROUNDS
# Each round reads sign-off's parasitics of the last database. The clock is
# trimmed first, and hold is repaired only in a round that leaves the clock
# as it is, because the changed clock nets carry no parasitics until the next
# extraction. Slew, capacitance and fanout are repaired in every round. A
# second trim round in the same session crashed the incremental global router
# (signal 11 after legalization, with five gate chains taken out), while the
# same round from the saved round-1 database in a fresh session completed, so
# the clock is trimmed once.
set eco_rounds 2
set eco_hold_margin 0.05
set eco_setup_margin 0.40
set database $out/5_2_repair.odb
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set parasitics $out/eco_parasitics
  catch {exec signoff run signoff/msr.toml --only parasitics -D stage=[file rootname [file tail $database]] --out $parasitics >& $out/logs/eco_parasitics_$round.log}
  read_signoff_parasitics $parasitics
  set faults [eco_summary "round $round, measured on [file tail $database]"]
  if {$round == 1} {
    report_to $reports/route_eco_before.txt {
      report_check_types -max_slew -max_capacitance -max_fanout -violators
      foreach corner {slow typ fast} {
        report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
      }
    }
  }

  set before [signatures]
  set cells [masters]
  remove_fillers
  set_routing_layers -signal [lindex $routing_layers 1]-[lindex $routing_layers end] -clock Metal4-[lindex $routing_layers end]
  set_route_capacity
  global_route -start_incremental
  set clock_changes [expr {$round < $eco_rounds ? [trim_clock $round] : 0}]
  if {!$clock_changes && !$faults && [hold_met] && ![count_antennas]} {
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    puts "$stage_tag: round $round, clock settled, hold met, no slew, capacitance, fanout or antenna faults"
    break
  }
  repair_design -slew_margin 10 -cap_margin 10
  # The 120 MHz rounds resize and reroute on this database, so hold keeps the
  # margin that they need, and setup keeps what the shorter period needs.
  if {!$clock_changes} { repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin }
  legalize_changed $cells
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_$round.rpt
  puts "$stage_tag: round $round, [unroute_changed $before] nets new or changed"
  filler_placement $fill_cells
  global_connect
  check_placement -verbose -report_file_name $reports/check_placement_eco.txt

  # Diodes go in only in the last round, because each diode round routes again.
  lassign [route_changed_nets [expr {$round == $eco_rounds ? 5 : 0}]] markers antennas antenna_rounds
  if {$antennas} { puts "$stage_tag: $antennas nets still break the antenna rules after $antenna_rounds rounds" }
  global_connect
  set database $out/5_3_eco_round$round.odb
  write_db $database
}

check_supplies placed
write_stage 5_3_eco
report_stage 5_3_eco
