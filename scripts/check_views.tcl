source $::env(FLOW_BLOCK)/setup.tcl
set corner $::env(CHECK_CORNER)
set model $::env(CHECK_LIB)
set work $::env(CHECK_WORK)
set side [expr {[info exists ::env(CHECK_SIDE)] ? $::env(CHECK_SIDE) : "flat"}]
file mkdir $work
if {[info commands set_thread_count] ne ""} { set_thread_count $threads }

# Largest difference between the view and flat timing, in ns (Integration
# notes, Agreement with flat timing).
set tolerance 0.020

# The specification's port driver and load, on both sides.
set driver {sg13g2_buf_4 X}
set load 0.020

set inputs {
  clk {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}
  pclk {paddr[*] psel penable pwrite pwdata[*]}
}
set outputs {
  clk {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}
  pclk {prdata[*] pready pslverr}
}

proc check_fail {message} {
  puts "FAIL  views $::corner: $message"
  exit 1
}

set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
# Sign-off times the cells with the flow platform's Liberty (revision 0.1.3),
# whose tables differ from those of the kit's (0.1.4) that the flow reads, so
# the views take the platform's. The SRAM views are the kit's in both.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib

# PORT CONDITIONS
# Input delay 0 and output delay 0 against the ideal clock edge, so setup is
# the period less the slack, hold the negative hold slack, and the output's
# late and early arrivals are the period less its setup slack and its hold
# slack. No derate and no uncertainty, since the view carries neither.
proc set_ports {} {
  global inputs outputs driver load
  foreach {clock patterns} $inputs {
    set ports [get_ports $patterns]
    set_input_delay 0.0 -clock [get_clocks $clock] $ports
    set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] $ports
  }
  foreach {clock patterns} $outputs {
    set ports [get_ports $patterns]
    set_output_delay 0.0 -clock [get_clocks $clock] $ports
    set_load $load $ports
  }
}

# A port without a path has a slack of zero in OpenSTA, so paths are looked up.
proc slack_of {port kind min_max} {
  set ends [find_timing_paths -[expr {$kind eq "input" ? "from" : "to"}] $port -path_delay $min_max]
  if {![llength $ends]} { return "" }
  return [get_property [lindex $ends 0] slack]
}

proc port_figures {} {
  global inputs outputs
  set figures {}
  foreach {kind groups} [list input $inputs output $outputs] {
    foreach {clock patterns} $groups {
      set period [get_property [get_clocks $clock] period]
      foreach port [get_ports $patterns] {
        set late [slack_of $port $kind max]
        set early [slack_of $port $kind min]
        if {$late eq "" || $early eq ""} {
          dict set figures [get_full_name $port] [list $kind $clock {} {}]
        } elseif {$kind eq "input"} {
          dict set figures [get_full_name $port] [list $kind $clock [expr {$period - $late}] [expr {-$early}]]
        } else {
          dict set figures [get_full_name $port] [list $kind $clock [expr {$period - $late}] $early]
        }
      }
    }
  }
  return $figures
}

# MODEL SIDE
# The view is linked under a wrapper and timed alone in OpenSTA, as the SoC
# will time it. OpenROAD would want a LEF for the view.
if {$side eq "model"} {
  source $work/flat_$corner.tcl
  read_liberty $model
  read_verilog $work/wrapper.v
  link_design ${design}_view
  dict for {clock period} $periods { create_clock -name $clock -period $period [get_ports $clock] }

  # Propagated, as the SoC times the view after its own tree. With ideal clocks
  # OpenSTA takes the view's clock tree path arcs off its checks and outputs.
  set_propagated_clock [all_clocks]
  set_ports
  set handle [open $work/model_$corner.tcl w]
  puts $handle [list set model_figures [port_figures]]
  close $handle
  exit 0
}

# FLAT SIDE
foreach name $macro_names { read_liberty $kit_ref/sg13g2_sram/lib/${name}_$macro_suffix.lib }
if {![file exists $::env(VIEW_DB)]} { check_fail "no database $::env(VIEW_DB)" }
if {![file exists $model]} { check_fail "no view $model" }
read_db $::env(VIEW_DB)
set spef $::env(CHECK_SPEF)
if {![file exists $spef]} { check_fail "no parasitics $spef" }
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

if {[info exists ::env(VIEW_CLK_PERIOD)] && $::env(VIEW_CLK_PERIOD) ne ""} { set clk_period $::env(VIEW_CLK_PERIOD) }
set ::clock_tree_built 1
foreach file {constraints/msr_clocks.sdc constraints/msr_func.sdc constraints/msr_crossings.sdc} { read_sdc $file }
unset_timing_derate
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
set_ports
set flat_figures [port_figures]

# WRAPPER
set block [ord::get_db_block]
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base [list $direction $bit]
  } else {
    dict set buses $name [list [list $direction ""]]
  }
}
set declarations {}
set connections {}
dict for {name bits} $buses {
  set direction [lindex $bits 0 0]
  if {[lindex $bits 0 1] eq ""} {
    lappend declarations "  $direction $name;"
  } else {
    set indices [lmap bit $bits { lindex $bit 1 }]
    lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
  }
  lappend connections "    .$name\($name\)"
}
set handle [open $work/wrapper.v w]
puts $handle "module ${design}_view ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $design u_view (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle

set periods {}
foreach clock {clk pclk} { dict set periods $clock [get_property [get_clocks $clock] period] }
set handle [open $work/flat_$corner.tcl w]
puts $handle [list set periods $periods]
close $handle
file delete $work/model_$corner.tcl
set ::env(CHECK_SIDE) model
if {[catch {exec sta -no_init -no_splash -exit [info script] >& $work/model_$corner.log} message] || ![file exists $work/model_$corner.tcl]} {
  check_fail "the view could not be timed: [lindex [split $message \n] 0], see $work/model_$corner.log"
}
source $work/model_$corner.tcl

# COMPARISON
set report [open $work/ports_$corner.txt w]
puts $report [format "%-18s %-6s %-5s %9s %9s %9s %9s %9s %9s" port kind clock flat_late view_late diff flat_early view_early diff]
set worst {}
set unmatched {}
set pathless 0
dict for {port flat} $flat_figures {
  lassign $flat kind clock flat_late flat_early
  if {![dict exists $model_figures $port]} {
    lappend unmatched "$port is missing from the view"
    continue
  }
  lassign [dict get $model_figures $port] - - view_late view_early
  if {$flat_late eq "" && $view_late eq ""} {
    incr pathless
    continue
  }
  if {$flat_late eq "" || $view_late eq ""} {
    lappend unmatched "$port has a path only in [expr {$flat_late eq {} ? {the view} : {flat timing}}]"
    continue
  }
  set late_diff [expr {$view_late - $flat_late}]
  set early_diff [expr {$view_early - $flat_early}]
  puts $report [format "%-18s %-6s %-5s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f" $port $kind $clock $flat_late $view_late $late_diff $flat_early $view_early $early_diff]
  foreach {check diff} [list [expr {$kind eq "input" ? "setup" : "late"}] $late_diff [expr {$kind eq "input" ? "hold" : "early"}] $early_diff] {
    set key "$kind $check"
    if {![dict exists $worst $key] || abs($diff) > abs([lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $diff $port [expr {$check in {setup late} ? $flat_late : $flat_early}]]
    }
  }
}
close $report

puts "views $corner: [file tail $model] against flat timing of [file tail $::env(VIEW_DB)] with [file tail $spef], $pathless ports without a path on either side"
set status 0
foreach line $unmatched {
  puts "FAIL  views $corner: $line"
  set status 1
}
if {![dict size $worst]} { check_fail "no port was compared" }
dict for {key figures} $worst {
  lassign $figures diff port flat
  set verdict [expr {abs($diff) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set status 1 }
  puts [format "%s  views %s: %s worst difference %+.4f ns at %s (flat %.4f ns), tolerance %.3f ns" $verdict $corner $key $diff $port $flat $tolerance]
}
exit $status
