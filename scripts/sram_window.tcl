source [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "flow/msr"}]/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/msr/6_final.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "build/signoff/msr/parasitics"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 8.333}]
array set spef_name {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set spef $parasitics/$spef_name($corner).spef
foreach file [list $database $spef] {
  if {![file exists $file]} {
    puts "FAIL sram window: $file does not exist"
    exit 1
  }
}

# VIEWS
if {$corner eq "typ"} {
  set cell_libs(typ) [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  set macro_libs(typ) [lmap name $macro_names { string cat $kit_ref/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib }]
}
define_corners $corner
foreach lib [concat $cell_libs($corner) $macro_libs($corner)] { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
foreach file {constraints/msr_clocks.sdc constraints/msr_func.sdc constraints/msr_ports.sdc constraints/msr_crossings.sdc} {
  read_sdc $file
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# MEAN REGISTER ARRIVAL
proc late_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF" || abs($time) > 100.0} { return "" }
  return $time
}
sta::worst_slack -max
set sum 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $macro_names} continue
  set time [late_arrival $pin]
  if {$time eq ""} continue
  set sum [expr {$sum + $time}]
  incr count
}
set mean [expr {$sum / $count}]

# SLACK ON EACH SIDE OF EACH SRAM
# A lead that grows by d gives the read paths d more setup and d less hold, and
# the paths into the SRAM d less setup and d more hold.
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}
puts [format "sram window: %s, %s corner, clk at %.3f ns, mean register arrival %.3f ns" $database $corner $clk_period $mean]
puts [format "%-36s %7s %9s %9s %9s %9s" SRAM lead read_setup read_hold in_setup in_hold]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set lead [expr {$mean - [late_arrival [get_pins $name/A_CLK]]}]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set read_setup [worst -from [get_cells $name] -path_delay max]
  set read_hold [worst -from [get_cells $name] -path_delay min]
  set in_setup [worst -to $inputs -path_delay max]
  set in_hold [worst -to $inputs -path_delay min]
  puts [format "%-36s %7.3f %9s %9s %9s %9s" [string map {\\ {}} $name] $lead $read_setup $read_hold $in_setup $in_hold]
}
