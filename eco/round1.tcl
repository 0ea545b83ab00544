source eco/eco_lib.tcl
set round_tag eco120_round1
set stage_tag $round_tag
set start $out/round0.odb

open_stage $start 1
read_signoff_parasitics $start $out/parasitics_1
set figures [list [eco_figures "before, on [file tail $start]"]]

# WORST PATHS AT 8.333 NS
# Setup by class at the slow corner, hold at every corner, and the slew and
# capacitance misses, all on sign-off's parasitics of the start database.
set report $reports/round1_before.txt
file delete $report
report_stage round1_before
report_to $report {
  puts [format "endpoints with setup slack under 0.1 ns (slow): %d" [endpoint_count max slow 0.1]]
  foreach corner {slow typ fast} {
    puts [format "endpoints with hold slack under 0.05 ns (%s): %d" $corner [endpoint_count min $corner 0.05]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end
  foreach corner {slow typ fast} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end
  }
  report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
}

set before [signatures]
set cells [masters]
set places [placements]
remove_fillers
set_routing_layers -signal [lindex $routing_layers 1]-[lindex $routing_layers end] -clock Metal4-[lindex $routing_layers end]
set_route_capacity
global_route -start_incremental

# SLEW AND CAPACITANCE
# The bank write data nets run about 500 um from their buffers in the channel to
# the pins of two stacked banks. A driver at its largest size still missing the
# limit hands those loads to a buffer halfway along.
lassign [repair_electrical] resized stuck
dict for {inst pin} $stuck { buffer_far_loads $pin sg13g2_buf_8 }
lappend figures [eco_figures "after the slew and capacitance repair, [dict size $resized] drivers resized, [dict size $stuck] buffered"]

# SETUP
# Resizing and buffering only: pin swaps, gate clones and buffer removal would
# change the logic that the frozen netlist is compared with beyond sizes and
# buffers. The margin covers the kit's Liberty, which reads about 0.3 ns slower
# on the binding paths than the copy that sign-off times with.
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
lappend figures [eco_figures "after setup repair"]

# HOLD
# The specification states no hold margin of its own, so every corner keeps 0.05 ns.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -verbose
lappend figures [eco_figures "after hold repair, new nets without parasitics"]

# PLACEMENT AND ROUTING
legalize_changed $cells
global_route -end_incremental -congestion_report_file $reports/congestion_round1.rpt
puts "$round_tag: [unroute_changed $before] nets new or changed"
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/check_placement_round1.txt
set counts [write_changes $reports/round1_changes.txt $places]
lappend figures "$round_tag: instances against [file tail $start]: $counts"
puts [lindex $figures end]

lassign [route_round 5] markers antennas antenna_rounds
lappend figures "$round_tag: $markers router violations, $antennas nets break the antenna rules after $antenna_rounds diode rounds"
puts [lindex $figures end]
if {$markers} { flow_fail "$markers router violations remain" }
global_connect
check_supplies placed
write_figures $reports/round1_figures.txt $figures
write_db $out/round1.odb
