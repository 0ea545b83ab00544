source $::env(FLOW_BLOCK)/setup.tcl
set database $::env(VIEW_DB)
set views $::env(VIEW_OUT)
set parasitics $::env(VIEW_PARASITICS)
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
file mkdir $views
set_thread_count $threads

proc view_fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

# ONE CORNER
# Each timing view is written in a session with its own corner alone, because
# with several corners loaded the fast view takes the slow clock-to-output.
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# Sign-off times the cells with the flow platform's Liberty (revision 0.1.3),
# whose tables differ from those of the kit's (0.1.4) that the flow reads, so
# the views take the platform's. The SRAM views are the kit's in both.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib
foreach name $macro_names { read_liberty $kit_ref/sg13g2_sram/lib/${name}_$macro_suffix.lib }
if {![file exists $database]} { view_fail "no database $database" }
read_db $database

# PARASITICS
# The views carry sign-off's own extraction of this database: the kit's rules
# with the sign-off via resistances, capacitance at 1.12 of nominal for the
# slow corner and 0.88 for the fast one (the SPEF's C_UNIT holds the factor).
set spef $parasitics/$suffix.spef
if {![file exists $spef]} { view_fail "no sign-off parasitics $spef" }
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
utl::redirectStringBegin
read_spef $spef
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
sta::set_path_divider /
if {![regexp {Found \d+ unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed partial]} {
  view_fail "no annotation report after reading $spef"
}

# Drivers whose net has no load (unread inputs, the tree's dummy loads) carry no
# parasitics, as in sign-off. Any other unannotated driver means that the SPEF
# belongs to another database.
set unannotated {}
foreach name [string trim $listed] {
  set net [expr {[llength [get_ports -quiet $name]] ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins $name]]}]
  if {![llength $net] || $net eq "NULL"} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} { lappend unannotated $name }
}
if {[llength $unannotated] || $partial || [regexp {STA-\d+.*not found} $annotation]} {
  view_fail "$spef does not fit $database: [llength $unannotated] loaded drivers unannotated, $partial partly, first [lrange $unannotated 0 4]"
}
if {$mode eq "func"} { file copy -force $spef $views/${design}_$corner.spef }

# CONSTRAINTS
# The timing model is written without the ports' driving cell and load. The
# driving cell would count into every arc of the view, and the model would add
# the SDC's output load once more on top of the load that the SoC gives it. The
# calls are kept and replayed before the constraints are written out.
if {[info exists ::env(VIEW_CLK_PERIOD)] && $::env(VIEW_CLK_PERIOD) ne ""} { set clk_period $::env(VIEW_CLK_PERIOD) }
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set port_conditions {}
rename set_driving_cell sdc_set_driving_cell
rename set_load sdc_set_load
proc set_driving_cell {args} { lappend ::port_conditions [list set_driving_cell {*}$args] }
proc set_load {args} { lappend ::port_conditions [list set_load {*}$args] }
foreach file [list constraints/msr_clocks.sdc constraints/msr_$mode.sdc constraints/msr_ports.sdc constraints/msr_crossings.sdc] {
  read_sdc $file
}
rename set_driving_cell {}
rename set_load {}
rename sdc_set_driving_cell set_driving_cell
rename sdc_set_load set_load

# TIMING MODEL
if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
}

# MODE CONSTRAINTS
# Written from the session, so the reference pin of each port budget is the
# register that at_mean_arrival chose at the mean arrival. The parasitics are
# read again, because a load set after them is timed wrongly until then.
foreach condition $port_conditions { {*}$condition }
if {$corner eq "typ"} {
  write_sdc -no_timestamp -digits 4 $views/${design}_$mode.sdc
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# CLOCK FIGURES
# Insertion is the mean register arrival after the clock pin, as the port
# budgets count it, with the SDC's drivers and derates.
puts [format "views: %s %s, setup WNS %.3f ns, hold WNS %.3f ns" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]
foreach clock {clk pclk} {
  puts [format "views: %s %s, %s mean register arrival %.3f ns" $mode $corner $clock [mean_clock_arrival $clock]]
}
if {$mode ne "func" || $corner ne "typ"} {
  puts "views: $mode $corner written to $views"
  exit 0
}

# ABSTRACT, NETLIST AND LAYOUT
set layout [file rootname $database].gds
if {![file exists $layout]} { view_fail "no GDS $layout beside the database" }
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $views/$design.v
file copy -force $layout $views/$design.gds

# PINS AND SUPPLIES
# Side and layer of every signal pin, and the supply straps that the SoC
# joins, for the integration notes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "views: die %.2f by %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side [lindex [lsort -real -index 1 [list \
        [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
      set layer [[$box getTechLayer] getName]
      dict lappend sides "$side $layer" [list [$bterm getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
dict for {key pins} $sides {
  set along [lmap pin $pins { lindex $pin [expr {[lindex $key 0] in {west east} ? 2 : 1}] }]
  set names [lsort -dictionary [lmap pin $pins { regsub {\[\d+\]$} [lindex $pin 0] {} }]]
  puts [format "views: pins %s, %d pins from %.1f to %.1f um, %s" $key [llength $pins] \
    [tcl::mathfunc::min {*}$along] [tcl::mathfunc::max {*}$along] [lsort -unique $names]]
}
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {TopMetal1 TopMetal2}} continue
      lappend straps [list $layer [expr {[$box xMin] / double($dbu)}] [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
    }
  }
  set top1 [lsort -real -index 1 [lsearch -all -inline -index 0 $straps TopMetal1]]
  set top2 [lsearch -all -inline -index 0 $straps TopMetal2]
  set pitch [expr {[llength $top1] > 1 ? [lindex $top1 1 1] - [lindex $top1 0 1] : 0}]
  puts [format "views: supply %s, %d TopMetal1 straps %.2f um wide and %.1f um long, first at x %.2f um, pitch %.2f um, %d TopMetal2 shapes" \
    $name [llength $top1] [lindex $top1 0 2] [lindex $top1 0 3] [lindex $top1 0 1] $pitch [llength $top2]]
}
puts "views: $mode $corner written to $views"
