source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/report.tcl
source $::env(FLOW_LIB)/reroute.tcl
source $::env(FLOW_LIB)/clock_trim.tcl
source $::env(FLOW_LIB)/signoff_timing.tcl
set stage_tag route_trim

# A second clock trim in a session of its own, on the database that the ECO
# stage wrote, because a second trim in that session crashed the router. It
# trims the gated branches only: a gate fed one level up loads the net that it
# joins and makes everything below that net later (the SRAM source buffers of
# banks 0 and 2 by 0.126 ns, run clock-n2), so the SRAM clock pins are
# trimmed after it, measured again in a session of their own (route_retrim.tcl).
open_stage $out/5_3_eco.odb 1
set block [ord::get_db_block]
read_signoff_parasitics $out/5_3_eco.odb $out/trim_parasitics
timing_summary "measured on 5_3_eco.odb"

# LATE BRANCHES
# A gated branch fed from a tree net far from its gate stays late once its
# chain is gone: the long wire from that net, routed over the SRAMs, carried
# 1.5 to 2.7 times its estimated capacitance. Such a gate is fed from the
# input of the buffer that drives its net, one level up the tree, with a
# chain for whatever that overshoots. All branches are measured first.
set max_fanout 8
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}
sta::worst_slack -max
set mean [pins_mean [trim_register_pins]]
set lifts {}
set index 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_master} continue
  incr index
  set clock [$gate findITerm CLK]
  set pins [sinks_below [[$gate findITerm GCLK] getNet]]
  if {![llength $pins] || [pin_arrival [iterm_pin $clock]] eq ""} continue
  set error [expr {$mean - [pins_mean $pins]}]
  lassign [chain_of $clock clock_gate_delay] cells source
  set masters [lmap inst $cells { [$inst getMaster] getName }]
  if {[table_delay $masters] + $error >= -$branch_tolerance} continue
  set driver [[$source getFirstOutput] getInst]
  if {![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} continue
  set lift [expr {[pin_arrival [iterm_pin [$driver findITerm X]]] - [pin_arrival [iterm_pin [$driver findITerm A]]]}]
  dict set lifts $gate [list $index $driver [expr {[table_delay $masters] + $error + $lift}]]
  puts [format "%s: %s late by %.3f ns with chain {%s}, its driver %s gives %.3f ns" $stage_tag [$gate getName] [expr {-$error}] $masters [$driver getName] $lift]
}

# TRIM
open_routing
set before [signatures]
set cells [masters]
set changes [trim_clock 2 {branches}]
set lifted 0
dict for {gate lift} $lifts {
  lassign $lift index driver delay
  set upper [[$driver findITerm A] getNet]
  if {[load_count $upper] >= $max_fanout} {
    puts "$stage_tag: [$gate getName] stays, [[$driver findITerm A] getNet] has no free load"
    continue
  }
  set clock [$gate findITerm CLK]
  rebuild_chain clock_gate_delay g$index $clock {} 3
  $clock disconnect
  $clock connect $upper
  set chain [delay_masters $delay]
  if {[llength $chain]} { rebuild_chain clock_gate_delay g$index $clock $chain 3 }
  puts [format "%s: %s fed from %s with chain {%s}" $stage_tag [$gate getName] [$upper getName] $chain]
  incr lifted
}
puts "$stage_tag: $changes chain changes, $lifted gates fed one level up"
legalize_changed $cells
global_route -end_incremental -congestion_report_file $reports/congestion_trim.rpt
puts "$stage_tag: [unroute_changed $before] nets new or changed"
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/check_placement_trim.txt
lassign [route_changed_nets 5] markers antennas antenna_rounds
if {$antennas} { puts "$stage_tag: $antennas nets still break the antenna rules after $antenna_rounds rounds" }
global_connect
check_supplies placed
write_stage 5_4_1_trim
