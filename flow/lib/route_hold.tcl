source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/report.tcl
source $::env(FLOW_LIB)/reroute.tcl
source $::env(FLOW_LIB)/signoff_timing.tcl
set stage_tag route_hold

# Hold, slew and capacitance once more, on sign-off's parasitics of the
# trimmed clock, in a session of its own.
open_stage $out/5_4_trim.odb 1
read_signoff_parasitics $out/5_4_trim.odb $out/hold_parasitics
timing_summary "measured on 5_4_trim.odb"
report_to $reports/route_hold_before.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  foreach corner {slow typ fast} {
    report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
  }
}

# REPAIR
# The ECO stage's repair_design buffered the 342 fF net of a section's y
# register, which put the recursion loop of lane 0 section 1 0.166 ns over at
# the slow corner, so setup is repaired here after the design rules, with the
# margin that the 120 MHz period needs, by sizing only, since a new buffer's
# wires are estimated below what routing gives them. The repair_design above
# still buffers the 10 loads of that register with a sg13g2_buf_1 (fanout
# repair), which the setup repair read at +0.420 ns and which took 1.26 ns once
# routed, 0.669 ns over (run hold-2); route-drv mends it on sign-off's
# parasitics. Hold keeps the ECO stage's margins: 50 ps for the 120 MHz rounds,
# and setup kept for the shorter period.
set setup_margin 0.40
set hold_margin 0.05
set hold_setup_margin 0.40
open_routing
set before [signatures]
set cells [masters]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
timing_summary "after setup repair, changed nets estimated"
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
legalize_changed $cells
global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt
puts "$stage_tag: [unroute_changed $before] nets new or changed"
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/check_placement_hold.txt
lassign [route_changed_nets 5] markers antennas antenna_rounds
if {$antennas} { puts "$stage_tag: $antennas nets still break the antenna rules after $antenna_rounds rounds" }
global_connect
check_supplies placed
write_stage 5_5_hold
report_stage 5_5_hold
