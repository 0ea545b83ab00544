source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/report.tcl
source $::env(FLOW_LIB)/reroute.tcl
source $::env(FLOW_LIB)/clock_trim.tcl
source $::env(FLOW_LIB)/signoff_timing.tcl
set stage_tag route_retrim

# The last clock trim, in a session of its own, on the database of the branch
# trim (route_trim.tcl) with sign-off's parasitics of that database: the gates
# that it fed one level up have loaded the nets that they joined, so every
# arrival is measured again here. One round brings each SRAM clock pin into
# its window and each gated branch back within its tolerance, by chains only: no
# gate is fed one level up here, since that would change the arrivals below
# the net that it joins once more. A register leaf with a long input wire is
# the one exception (late leaves, below): it adds one buffer input to a net
# whose other loads then come a few ps later, which the measured band leaves
# room for. Its cells and nets take the round tag 3, apart from those of the
# earlier trims.
open_stage $out/5_4_1_trim.odb 1
read_signoff_parasitics $out/5_4_1_trim.odb $out/retrim_parasitics
timing_summary "measured on 5_4_1_trim.odb"

# LATE LEAVES
# On release 1.1 the latest registers, 0.251 ns after the mean at the slow
# corner against the band's 0.25 (run own-2), sat on a leaf whose
# sg13g2_buf_16 drives two register clock pins of 0.003 pF each, with a dummy
# load beside them: the tree builder hangs dummy loads (cells named clkload*
# whose outputs drive nothing) on tree nets to balance their estimated delays.
# A leaf whose register comes later than leaf_late after the mean loses the
# dummy loads on its own net and on the net that feeds it, and then takes the
# size of buffer that gives its latest register the earliest arrival, timed
# here on the same parasitics: on 5_4_trim.odb of the first retrim, a dummy
# sg13g2_buf_16 on the upper net cost 7 ps, and a sg13g2_buf_8 in place of
# the leaf's sg13g2_buf_16 gave its registers 6 to 8 ps.
set leaf_late 0.20 ;# ns, 0.05 ns inside the register band
set leaf_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
sta::worst_slack -max
set registers [trim_register_pins]
set mean [pins_mean $registers]
set dummies {}
set late_leaves {}
proc dummy_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match "clkload*" [$inst getName]]} continue
    set drives 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set drives 1 }
    }
    if {!$drives} { lappend found $inst }
  }
  return $found
}
# A late leaf whose input wire from its driver is longer than long_leaf_wire
# is fed from its driver's input net, one buffer earlier, as the tree stage
# does for such leaves (flow/msr/clock.tcl, long leaf wires), where that net
# has room for one more load. The tree stage's rule passed over a leaf whose
# net also held a dummy load, a buffer with no output: on release 1.3 (run
# clean-3) clkbuf_leaf_171 took 766 um of wire from a level-7 buffer below
# the bank block to the bank-port channel, and its registers came 0.483 ns
# after the mean (own-5), while its neighbour clkbuf_leaf_170, fed one level
# up by the tree stage, came 0.174 ns after it. Such a leaf keeps its size,
# since its new input net has no parasitics here to time the sizes on.
set long_leaf_wire 600.0 ;# um, driver output to leaf input, Manhattan
set max_fanout 8
set lifts {}
proc input_load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}
proc lift_target {leaf} {
  global long_leaf_wire max_fanout
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set input [$leaf findITerm A]
  set source [$input getNet]
  set driver_term [$source getFirstOutput]
  if {$driver_term eq "NULL"} { return "" }
  set driver [$driver_term getInst]
  if {![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} { return "" }
  lassign [$driver_term getAvgXY] found driver_x driver_y
  lassign [$input getAvgXY] found x y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {$distance <= $long_leaf_wire} { return "" }
  set upper [[$driver findITerm A] getNet]
  if {$upper eq "NULL" || [$upper getSigType] ne "CLOCK"} { return "" }
  if {[input_load_count $upper] >= $max_fanout} {
    puts [format "%s: %s keeps its %.0f um input wire, %s is full" $::stage_tag [$leaf getName] $distance [$upper getName]]
    return ""
  }
  return [list $upper $distance $driver]
}
foreach pin $registers {
  set late [expr {[pin_arrival $pin] - $mean}]
  if {$late <= $leaf_late} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set leaf [[$net getFirstOutput] getInst]
  if {![string match "sg13g2_buf_*" [[$leaf getMaster] getName]]} continue
  if {![dict exists $late_leaves [$leaf getName]] && ![dict exists $lifts [$leaf getName]]} {
    set target [lift_target $leaf]
    if {[llength $target]} { dict set lifts [$leaf getName] [list $leaf {*}$target $late] }
  }
  if {![dict exists $lifts [$leaf getName]]} { dict set late_leaves [$leaf getName] $leaf }
  foreach inst [concat [dummy_loads $net] [dummy_loads [[$leaf findITerm A] getNet]]] {
    if {[dict exists $dummies [$inst getName]]} continue
    dict set dummies [$inst getName] $inst
    puts [format "%s: %s %.3f ns after the mean, dummy load %s (%s) on %s goes" $stage_tag [get_full_name $pin] $late [$inst getName] [[$inst getMaster] getName] [[[$inst findITerm A] getNet] getName]]
  }
}

# SRAM CLOCK PINS
# The last trim judges each SRAM clock pin against the specification's slow
# window, 0.15 to 0.35 ns ahead of the mean register arrival, and aims at its
# centre. A pin that lies 0.02 ns or more inside the window stays as it is,
# since each chain step here is 0.1 to 0.2 ns. Chains at the pin take the
# table's delays, which the routed chains there met within 10 ps (a buffer
# into the pin 0.114 ns, a delay gate 0.209, on 5_4_1_trim.odb). A pin with
# no chain at it has its chain in front of its source buffer, where a
# sg13g2_buf_2 drives the source buffer's input of 0.016 pF: routed, it took
# 0.155 ns and slowed the source buffer by 0.016 ns (banks 5 and the column
# sum, 5_4_1_trim.odb), so there the choice is none or one such buffer at
# 0.17 ns. Of the chains that can stand, the one whose expected lead lies
# nearest the centre is built, if nearer than the lead measured.
set block [ord::get_db_block]
set sram_window {0.15 0.35}
set sram_margin 0.02
set front_delays {sg13g2_buf_2 0.17}
set sram_changes {}
proc expected_lead {lead old new table} {
  set old_delay 0.0
  foreach master $old { set old_delay [expr {$old_delay + [dict get $table $master]}] }
  set new_delay 0.0
  foreach master $new { set new_delay [expr {$new_delay + [dict get $table $master]}] }
  return [expr {$lead + $old_delay - $new_delay}]
}
lassign $sram_window window_low window_high
set centre [expr {($window_low + $window_high) / 2.0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  if {$iterm eq "NULL" || [pin_arrival [iterm_pin $iterm]] eq ""} continue
  set lead [expr {$mean - [pin_arrival [iterm_pin $iterm]]}]
  if {$lead >= $window_low + $sram_margin && $lead <= $window_high - $sram_margin} {
    puts [format "%s: %s/A_CLK lead %.3f ns, inside the window, stays" $stage_tag [$inst getName] $lead]
    continue
  }
  lassign [chain_of $iterm sram_clock] cells source
  set target $iterm
  set place "at the pin"
  set table $delay_cells
  set masters [lmap cell $cells { [$cell getMaster] getName }]
  if {[llength $cells]} {
    set options [list [delay_masters [expr {[table_delay $masters] + $lead - $centre}]]]
  } else {
    set driver [[$source getFirstOutput] getInst]
    if {![string match "sram_clock_source_*" [$driver getName]]} {
      puts "$stage_tag: [$inst getName]/A_CLK lead [format %.3f $lead] ns, no source buffer, stays"
      continue
    }
    set target [$driver findITerm A]
    lassign [chain_of $target sram_clock] cells source
    set masters [lmap cell $cells { [$cell getMaster] getName }]
    if {[llength [lsearch -all -inline -not -exact $masters sg13g2_buf_2]]} {
      puts "$stage_tag: [$inst getName]/A_CLK lead [format %.3f $lead] ns, chain {$masters} in front of [$driver getName] is not of sg13g2_buf_2, stays"
      continue
    }
    set place "in front of [$driver getName]"
    set table $front_delays
    set options [list {} sg13g2_buf_2]
  }
  set best $masters
  set best_lead $lead
  foreach option $options {
    set expected [expected_lead $lead $masters $option $table]
    if {abs($expected - $centre) < abs($best_lead - $centre)} {
      set best $option
      set best_lead $expected
    }
  }
  if {$best eq $masters} {
    puts [format "%s: %s/A_CLK lead %.3f ns, no chain comes nearer the centre, stays" $stage_tag [$inst getName] $lead]
    continue
  }
  lappend sram_changes [list $inst $target $best [format "%s: %s/A_CLK lead %.3f ns, chain {%s} %s becomes {%s}, expected lead %.3f ns" $stage_tag [$inst getName] $lead $masters $place $best $best_lead]]
}

# TRIM
open_routing
set before [signatures]
set cells [masters]
set changes [trim_clock 3 {branches}]
set index 0
foreach change $sram_changes {
  lassign $change inst target chain line
  rebuild_chain sram_clock m[incr index] $target $chain 3
  puts $line
  incr changes
}
dict for {name inst} $dummies { odb::dbInst_destroy $inst }

# Each late leaf takes the size whose latest register arrives first.
proc latest_below {leaf} {
  set latest ""
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal] || [string match "clkload*" [[$iterm getInst] getName]]} continue
    set time [pin_arrival [iterm_pin $iterm]]
    if {$time ne "" && ($latest eq "" || $time > $latest)} { set latest $time }
  }
  return $latest
}
dict for {name lift} $lifts {
  lassign $lift leaf upper distance driver late
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $upper
  puts [format "%s: %s, registers up to %.3f ns after the mean, fed from %s, one buffer earlier, in place of %.0f um from %s" \
    $stage_tag $name $late [$upper getName] $distance [$driver getName]]
}
set resized 0
dict for {name leaf} $late_leaves {
  set old [[$leaf getMaster] getName]
  set best $old
  set best_time [latest_below $leaf]
  set tried [format "%s %.3f" $old $best_time]
  foreach master $leaf_masters {
    if {$master eq $old} continue
    $leaf swapMaster [[ord::get_db] findMaster $master]
    set time [latest_below $leaf]
    append tried [format ", %s %.3f" $master $time]
    if {$time ne "" && $time < $best_time} {
      set best $master
      set best_time $time
    }
  }
  $leaf swapMaster [[ord::get_db] findMaster $best]
  if {$best ne $old} { incr resized }
  puts "$stage_tag: $name latest register at {$tried} ns, takes $best"
}
puts "$stage_tag: $changes chain changes, [dict size $dummies] dummy loads removed, [dict size $lifts] late leaves fed one buffer earlier, $resized late leaves resized"
legalize_changed $cells
global_route -end_incremental -congestion_report_file $reports/congestion_retrim.rpt
puts "$stage_tag: [unroute_changed $before] nets new or changed"
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/check_placement_retrim.txt
lassign [route_changed_nets 5] markers antennas antenna_rounds
if {$antennas} { puts "$stage_tag: $antennas nets still break the antenna rules after $antenna_rounds rounds" }
global_connect
check_supplies placed
write_stage 5_4_trim
