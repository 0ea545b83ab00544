source [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "flow/msr"}]/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/msr/6_final.odb"}]
set spef [file rootname $database].spef
set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 8.333}]
foreach file [list $database $spef] {
  if {![file exists $file]} {
    puts "FAIL slack: $file does not exist"
    exit 1
  }
}

# VIEWS
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $cell_libs($corner) $macro_libs($corner)] { read_liberty -corner $corner $lib }
}
read_db $database
read_spef $spef

# CONSTRAINTS
# The functional mode at the given clk period, with the built tree.
set ::clock_tree_built 1
foreach file {constraints/msr_clocks.sdc constraints/msr_func.sdc constraints/msr_ports.sdc constraints/msr_crossings.sdc} {
  read_sdc $file
}

set setup [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
set failing 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] { incr failing }
puts [format "slack at %.3f ns: %s with %s, setup WNS %.3f ns TNS %.3f ns, %d failing endpoints (slow), hold WNS %.3f ns (fast)" \
  $clk_period $database $spef $setup $tns $failing $hold]
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
