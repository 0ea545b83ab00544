source [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "flow/msr"}]/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/msr/6_final.odb"}]
if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  exit 1
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]
set failures 0

proc result {item ok detail} {
  global failures
  puts [format "%-5s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} { incr failures }
}

# VIEWS
if {$corner ni $corners} {
  puts "FAIL corner: $corner is not one of $corners"
  exit 1
}
define_corners $corner
foreach lib [concat $cell_libs($corner) $macro_libs($corner)] { read_liberty $lib }
read_db $database
set block [ord::get_db_block]

# CONSTRAINTS
# The functional mode with propagated clocks, as the tree is built.
set ::clock_tree_built 1
foreach file {constraints/msr_clocks.sdc constraints/msr_func.sdc constraints/msr_ports.sdc constraints/msr_crossings.sdc} {
  read_sdc $file
}

# PARASITICS
# Sign-off's own parasitics where a folder of them is given (maximum RC at the
# slow corner, minimum at the fast one). Otherwise a routed database is
# extracted with the kit's nominal rules, and wires before routing are
# estimated from the placement.
array set spef_name {slow slow_1p08V_125C fast fast_1p32V_m40C}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} { set routed 1; break }
}
if {$parasitics ne ""} {
  set spef $parasitics/$spef_name($corner).spef
  if {![file exists $spef]} {
    puts "FAIL parasitics: $spef does not exist"
    exit 1
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set source "from $spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set spef [file rootname $database]_clock_report.spef
  write_spef $spef
  read_spef $spef
  set source "extracted with the nominal rules"
} else {
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
  set source "estimated from placement"
}
puts "clock report: $database, $corner corner, late arrivals with the 5% derate, parasitics $source"

# Late arrival of a clock's rising edge at a pin, in ns.
proc late_arrival {pin clock} {
  # The path search runs only once timing is brought up to date.
  sta::worst_slack -max
  set times {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set time [$path arrival]
      if {[regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> name] && $name eq $clock && abs($time) < 1.0} { lappend times $time }
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
}

# REGISTERS
# Edge-triggered registers only. The SRAMs are judged by their offset, and the
# clock gates are branch points of the tree.
foreach clock {clk pclk} {
  set arrivals {}
  set unclocked {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $macro_names} continue
    set time [late_arrival $pin $clock]
    if {$time eq ""} { lappend unclocked [get_full_name $pin]; continue }
    lappend arrivals $time
  }
  result "$clock registers" [expr {[llength $arrivals] > 0 && [llength $unclocked] == 0}] \
    "[llength $arrivals] register clock pins timed, [llength $unclocked] without an arrival [lrange $unclocked 0 2]"
  if {![llength $arrivals]} continue
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set spread [expr {$latest - $earliest}]
  set mean_arrival($clock) $mean
  set earliest_arrival($clock) $earliest
  set latest_arrival($clock) $latest
  if {$clock eq "clk"} {
    puts [format "INFO  %-18s %.3f ns from the clk pin to the mean register arrival" "clk mean arrival" $mean]
    result "clk register band" [expr {$mean - $earliest <= 0.25 && $latest - $mean <= 0.25}] \
      [format "registers from %.3f to %+.3f ns of the mean (within 0.25)" [expr {$earliest - $mean}] [expr {$latest - $mean}]]
  } else {
    puts [format "INFO  %-18s %.3f ns from the pin to the mean register arrival" "$clock insertion" $mean]
  }
  result "$clock skew" [expr {$spread <= 0.6}] [format "register arrivals spread over %.3f ns, %.3f to %.3f (at most 0.6)" $spread $earliest $latest]
}

# SRAM OFFSET
# Each SRAM clock pin is ahead of the mean register arrival by the window that
# the specification derives for the corner, and with it the whole spread stays
# within the skew limit.
array set sram_window {slow {0.15 0.35} fast {0.06 0.35}}
lassign $sram_window($corner) least most
set macros 0
set sram_times {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set time [late_arrival [get_pins $name/A_CLK] clk]
  if {$time eq "" || ![info exists mean_arrival(clk)]} {
    result "SRAM offset" 0 "$name/A_CLK has no clk arrival"
    continue
  }
  lappend sram_times $time
  set lead [expr {$mean_arrival(clk) - $time}]
  result "SRAM offset" [expr {$lead >= $least && $lead <= $most}] [format "%s/A_CLK at %.3f ns, %.3f ns ahead of the mean (%.2f to %.2f)" [string map {\\ {}} $name] $time $lead $least $most]
}
set expected [expr {$bank_columns * $bank_rows + 1}]
result "SRAMs" [expr {$macros == $expected}] "$macros SRAM clock pins judged, $expected expected"
if {[llength $sram_times] && [info exists latest_arrival(clk)]} {
  set spread [expr {$latest_arrival(clk) - min($earliest_arrival(clk), [tcl::mathfunc::min {*}$sram_times])}]
  result "clk spread" [expr {$spread <= 0.6}] [format "SRAM pins and registers spread over %.3f ns (at most 0.6)" $spread]
}

# INSERTION
# The specification's cap holds for every clk sink, so the latest register or
# SRAM clock pin is judged, with the late derate.
if {[info exists latest_arrival(clk)] && [llength $sram_times] == $expected} {
  set latest [tcl::mathfunc::max $latest_arrival(clk) {*}$sram_times]
  result "clk insertion" [expr {$latest <= 2.7}] [format "latest clk sink at %.3f ns from the clk pin, registers up to %.3f and SRAM clock pins up to %.3f (at most 2.7)" \
    $latest $latest_arrival(clk) [tcl::mathfunc::max {*}$sram_times]]
} else {
  result "clk insertion" 0 "not every clk sink has an arrival"
}

puts [expr {$failures ? "clock report: $failures checks failed" : "clock report: every check passed"}]
exit [expr {$failures ? 1 : 0}]
