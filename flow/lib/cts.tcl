source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/report.tcl

open_stage $out/3_place.odb
# Clock nets take Metal4 and Metal5, whose resistance is a third of Metal2's.
set_routing_layers -signal [lindex $routing_layers 1]-[lindex $routing_layers end] -clock Metal4-[lindex $routing_layers end]
estimate_parasitics -placement

# CLOCK TREE
source $::env(FLOW_BLOCK)/clock.tcl

# CONSTRAINTS AGAIN
# Port budgets count from the built tree's mean register arrival, so the
# constraints are read once more with the tree marked as built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts [format "cts: before repair, setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# SHARED SRAM INPUTS
# Write data, address and control nets reach the SRAMs on both sides of a
# channel. Each gets a buffer at the centre of those pins, so the run from the
# logic ends at one strong driver and the stubs across the channel stay short.
# Repair sized these nets on the estimate alone, and the routed A_DIN[40] of
# banks 0 and 2 reached 0.727 ns against the pins' 0.595 ns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shared_buffer sg13g2_buf_4
set shared 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isBlock] && [[$iterm getMTerm] getName] ne "A_CLK"} { lappend pins $iterm }
  }
  if {[llength $pins] < 2} continue
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double($dbu) / [llength $pins]}]
    set y [expr {$y + $pin_y / double($dbu) / [llength $pins]}]
  }
  set load_pins [lmap iterm $pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  insert_buffer -buffer_cell $shared_buffer -net [get_nets [$net getName]] -load_pins $load_pins \
    -location [list $x $y] -buffer_name sram_input_buffer_$shared -net_name sram_input_net_$shared
  incr shared
}
puts "cts: $shared nets shared by SRAMs buffered at their channels"

# REPAIR
# Setup keeps the margin for the 120 MHz ECO. Hold is repaired at both corners
# with a margin, because a margin of 30 ps left nothing at sign-off. Sign-off's
# extraction gave routed nets 1.12 times the estimated capacitance at the slow
# corner, so repair keeps 20% of slew and capacitance in hand.
set hold_margin 0.08
set slew_margin 20
set cap_margin 20
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -match_cell_footprint

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement_cts.txt
global_connect

# CHECKS
estimate_parasitics -placement
puts [format "cts: after repair, setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns TNS %.3f ns (fast), hold WNS %.3f ns (slow)" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
report_clock_skew -setup
check_constrained
check_macros
check_supplies placed

# REPORTS
report_stage 4_cts
write_stage 4_cts
