# Routed clock nets carry up to three times the capacitance that the tree's
# estimate gave them, most of it on the long nets into and out of the weak
# clock gates beside the SRAM banks. The tree is trimmed on the routed
# database, from sign-off's parasitics at the slow corner, in rounds.

set clock_gate_master sg13g2_slgcp_1
set gate_drive_master sg13g2_buf_16
set gate_drive_delay 0.30 ;# ns of gate delay above which a gate gets a buffer of its own
set branch_tolerance 0.08 ;# ns
set sram_lead 0.275
set sram_tolerance 0.02 ;# ns

# Delay of each chain cell at the slow corner as the tree was built with it.
# A chain is resized by its table delay plus the measured error, so the
# table's offset from the routed delays cancels over the rounds.
set delay_cells {sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_4 0.125 sg13g2_buf_2 0.105}

proc pin_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF" || abs($time) > 100.0} { return "" }
  return $time
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc trim_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_names} continue
    if {[pin_arrival $pin] ne ""} { lappend pins $pin }
  }
  return $pins
}

proc pins_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [pin_arrival $pin]}] }
  return [expr {$sum / [llength $pins]}]
}

# Register clock pins below a net, through buffers of the tree.
proc sinks_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend pins {*}[sinks_below $output] }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend pins [iterm_pin $iterm]
    }
  }
  return $pins
}

proc table_delay {masters} {
  set sum 0.0
  foreach master $masters { set sum [expr {$sum + [dict get $::delay_cells $master]}] }
  return $sum
}

# Up to five cells whose table delays add up nearest to the given delay, the
# slowest first, so a buffer drives the clock pin.
proc delay_masters {delay} {
  lassign [dict values $::delay_cells] slow large small
  set best_error [expr {abs($delay)}]
  set best {0 0 0}
  for {set a 0} {$a <= 5} {incr a} {
    for {set b 0} {$a + $b <= 5} {incr b} {
      for {set c 0} {$a + $b + $c <= 5} {incr c} {
        set error [expr {abs($a * $slow + $b * $large + $c * $small - $delay) + 0.001 * ($a + $b + $c)}]
        if {$error < $best_error} {
          set best_error $error
          set best [list $a $b $c]
        }
      }
    }
  }
  set masters {}
  foreach master [dict keys $::delay_cells] count $best { lappend masters {*}[lrepeat $count $master] }
  return $masters
}

# The chain cells of the given prefix that drive a clock pin, from the pin
# back: their instances and the net that feeds the first of them. An SRAM's
# strong source buffer is not part of its chain.
proc chain_of {iterm prefix} {
  set cells {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match "${prefix}_*" [$inst getName]] || [string match "*_source_*" [$inst getName]]} break
    set cells [linsert $cells 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return [list $cells $net]
}

# A chain of new cells from the source net to the pin, in place of the old one.
# The cells stand at the old chain's place, or the pin's, until legalized.
proc rebuild_chain {prefix tag iterm masters round} {
  set block [ord::get_db_block]
  lassign [chain_of $iterm $prefix] cells source
  if {[llength $cells]} {
    lassign [[lindex $cells 0] getLocation] x y
  } else {
    lassign [[$iterm getInst] getLocation] x y
  }
  foreach inst $cells {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne [$iterm getNet]} { odb::dbNet_destroy $output }
  }
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL" && $old ne $source && ![llength [$old getITerms]]} { odb::dbNet_destroy $old }
  set net $source
  set stage 0
  foreach master $masters {
    set name ${prefix}_${tag}_r${round}_$stage
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation [expr {$x + $stage * [[$inst getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    set net $output
    incr stage
  }
  $iterm connect $net
}

# The gate's output loads move to a strong buffer beside it, so the gate
# drives one short wire.
proc add_gate_drive {gate index} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::gate_drive_master] clock_gate_drive_$index]
  set net [odb::dbNet_create $block clock_gate_drive_net_$index]
  $net setSigType CLOCK
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $net
  lassign [$gate getLocation] x y
  $buffer setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
}

proc has_gate_drive {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[string match "clock_gate_drive_*" [[$iterm getInst] getName]]} { return 1 }
  }
  return 0
}

# One round: each gated branch is brought to the mean register arrival, then
# each SRAM clock pin to its lead; parts names which of the two the round
# does. Gives the number of changes.
proc trim_clock {round {parts {branches srams}}} {
  global branch_tolerance sram_lead sram_tolerance gate_drive_delay clock_gate_master
  set block [ord::get_db_block]
  sta::worst_slack -max
  set mean [pins_mean [trim_register_pins]]
  set changes 0
  set late 0
  set early 0

  # GATED BRANCHES
  set index 0
  foreach gate [expr {"branches" in $parts ? [$block getInsts] : {}}] {
    if {[[$gate getMaster] getName] ne $clock_gate_master} continue
    incr index
    set clock [$gate findITerm CLK]
    set pins [sinks_below [[$gate findITerm GCLK] getNet]]
    if {![llength $pins] || [pin_arrival [iterm_pin $clock]] eq ""} continue
    set error [expr {$mean - [pins_mean $pins]}]
    if {abs($error) <= $branch_tolerance} continue
    if {$error < 0} { incr late } else { incr early }
    lassign [chain_of $clock clock_gate_delay] cells source
    set masters {}
    foreach inst $cells { lappend masters [[$inst getMaster] getName] }
    set gate_delay [expr {[pin_arrival [iterm_pin [$gate findITerm GCLK]]] - [pin_arrival [iterm_pin $clock]]}]
    if {$error < 0 && $gate_delay > $gate_drive_delay && ![has_gate_drive $gate]} {
      add_gate_drive $gate $index
      puts [format "%s: %s late by %.3f ns, gate delay %.3f ns, given a buffer" $::stage_tag [$gate getName] [expr {-$error}] $gate_delay]
      incr changes
      continue
    }
    set new [delay_masters [expr {[table_delay $masters] + $error}]]
    if {$new eq $masters} continue
    rebuild_chain clock_gate_delay g$index $clock $new $round
    puts [format "%s: %s off by %+.3f ns, chain {%s} becomes {%s}" $::stage_tag [$gate getName] [expr {-$error}] $masters $new]
    incr changes
  }

  # SRAM CLOCK PINS
  # A pin's chain stands between its strong source buffer and the pin, where
  # the tree stage put it. A pin that has none gets its chain in front of the
  # source buffer, beside it on the tree net: a cell at the pin ends the
  # source buffer's long wire at a small input and itself drives the pin's
  # load, and took 0.19 ns for the table's 0.105 ns (run trim-try-1); one at
  # the SRAM's origin, hundreds of um from the pin, took 0.3 ns (run clock-n2).
  set sram_index 0
  foreach inst [expr {"srams" in $parts ? [$block getInsts] : {}}] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne "A_CLK"} continue
      set lead [expr {$mean - [pin_arrival [iterm_pin $iterm]]}]
      set error [expr {$lead - $sram_lead}]
      if {abs($error) <= $sram_tolerance} continue
      lassign [chain_of $iterm sram_clock] cells source
      set target $iterm
      set place "at the pin"
      if {![llength $cells]} {
        set driver [[$source getFirstOutput] getInst]
        if {[string match "sram_clock_source_*" [$driver getName]]} {
          set target [$driver findITerm A]
          lassign [chain_of $target sram_clock] cells source
          set place "in front of [$driver getName]"
        }
      }
      set masters {}
      foreach cell $cells { lappend masters [[$cell getMaster] getName] }
      set new [delay_masters [expr {[table_delay $masters] + $error}]]
      if {$new eq $masters} continue
      rebuild_chain sram_clock m[incr sram_index] $target $new $round
      puts [format "%s: %s/A_CLK lead %.3f ns, chain {%s} becomes {%s} %s" $::stage_tag [$inst getName] $lead $masters $new $place]
      incr changes
    }
  }
  puts [format "%s: clock round %d, mean register arrival %.3f ns, %d branches late and %d early by more than %.2f ns, %d changes" \
    $::stage_tag $round $mean $late $early $branch_tolerance $changes]
  return $changes
}
