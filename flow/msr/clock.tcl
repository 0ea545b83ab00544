proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Late or early arrival of a clock's rising edge at a pin, in ns at the slow corner.
proc clock_pin_arrival {pin side {clock clk}} {
  # The path search runs only once timing is brought up to date.
  sta::worst_slack -max
  set times {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set time [$path arrival]
      if {[regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> corner name] && $corner eq "slow" && $name eq $clock && abs($time) < 1.0} {
        lappend times $time
      }
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $::macro_names} continue
    lappend pins $pin
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [clock_pin_arrival $pin max]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc mean_register_arrival {clock} {
  return [mean_arrival [register_clock_pins $clock]]
}

# FLOORPLAN OBJECTS
# The trunk runs from the clk pin to the south edge of the bank block, just
# below its halo.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} { lappend banks $inst }
}
if {[llength $banks] != $bank_columns * $bank_rows} { flow_fail "found [llength $banks] bank macros" }
set bank_bottom [tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] yMin }]]
set tap_y [expr {$bank_bottom - [um_to_dbu [expr {$macro_halo + 10.0}]]}]

# The tree builder roots its tree at the centre of the sinks' bounding box,
# which lies inside the west bank column. The trunk therefore ends on the bank
# block's south edge below that centre, which is nearer the pin than the spine.
set clock_net [[$block findBTerm clk] getNet]
set sink_x {}
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {$found} { lappend sink_x $x }
}
set tap_x [expr {([tcl::mathfunc::min {*}$sink_x] + [tcl::mathfunc::max {*}$sink_x]) / 2}]

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set start_x [expr {max([$pin_box xCenter], [$core xMin])}]
set start_y [$core yMin]
puts [format "clock: trunk from (%.1f, %.1f) to the bank block at (%.1f, %.1f) um" \
  [expr {$start_x / double($dbu)}] [expr {$start_y / double($dbu)}] [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own. They are
# taken off the clock here and joined to the register tree once it is built,
# at a point that clocks them ahead of the registers.
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "clock: [llength $sram_pins] SRAM clock pins taken off the clock"

# TRUNK
# Strong buffers at even steps along the south band and north to the bank block. The
# last one drives every sink, and the tree builder grows the branches from it.
set trunk_buffer sg13g2_buf_16
set trunk_step 700.0 ;# um between trunk buffers
set horizontal [expr {$tap_x - $start_x}]
set vertical [expr {$tap_y - $start_y}]
set length [expr {$horizontal + $vertical}]
set segments [expr {int(ceil($length / double([um_to_dbu $trunk_step])))}]
set master [[ord::get_db] findMaster $trunk_buffer]
set sinks [$clock_net getITerms]
set input_net $clock_net
set trunk_nets [list $clock_net]
set trunk_insts {}
for {set index 0} {$index <= $segments} {incr index} {
  set along [expr {$length * $index / double($segments)}]
  if {$along <= $horizontal} {
    set x [expr {$start_x + $along}]
    set y $start_y
  } else {
    set x $tap_x
    set y [expr {$start_y + $along - $horizontal}]
  }
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set inst [odb::dbInst_create $block $master "clock_trunk_$index"]
  set output_net [odb::dbNet_create $block "clock_trunk_net_$index"]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend trunk_insts $inst
  lappend trunk_nets $output_net
  set input_net $output_net
}
foreach iterm $sinks {
  if {[$iterm isOutputSignal]} continue
  $iterm disconnect
  $iterm connect $input_net
}
puts "clock: [llength $trunk_insts] $trunk_buffer trunk buffers, [format %.0f [expr {$length / double($dbu) / $segments}]] um apart, [llength [$input_net getITerms]] iterms on the tap net"

# CLOCK GATES
# The tree builder roots each gated branch at the centre of its registers. A
# gate left beside its enable logic drove that root over up to 700 um with its
# weak output, 0.6 ns for the engine's gate, so each gate is moved to that centre.
set clock_gate_master sg13g2_slgcp_1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [[$inst getMaster] getWidth]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation $x $y
}

# The trunk and the gates are legalized alone, and the trunk is then held so
# later legalization keeps it.
detailed_placement
foreach inst $trunk_insts { $inst setPlacementStatus FIRM }

# TRUNK RULE
# Double width and double spacing on Metal4 and Metal5, which the clock nets use.
set metal4 [$tech findLayer Metal4]
set width [expr {2.0 * [$metal4 getWidth] / $dbu}]
set spacing [expr {2.0 * [$metal4 getSpacing] / $dbu}]
create_ndr -name clock_trunk -width "Metal4:Metal5 $width" -spacing "Metal4:Metal5 $spacing"
foreach net $trunk_nets {
  if {$net eq $input_net} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set rule [$block findNonDefaultRule clock_trunk]
foreach layer {Metal4 Metal5} {
  set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
  puts [format "clock: rule clock_trunk on %s, width %.2f um, spacing %.2f um" $layer \
    [expr {[$layer_rule getWidth] / double($dbu)}] [expr {[$layer_rule getSpacing] / double($dbu)}]]
}

# TREE
# Liberty's fanout limit of 8 binds the tree too, so leaves cluster by eight.
# Buffers every 500 um along the tree's long wires, because each buffer costs
# about 110 ps at the slow corner against the 2.7 ns insertion limit.
# Sign-off's extraction of run signoff-2 gave the routed tree nets 1.13 times
# the capacitance that this estimate had given them (median 1.0 on leaf nets,
# up to 3 on the long nets over the SRAMs), so the tree is built and balanced
# on the estimate scaled by that ratio.
set clock_cap_ratio 1.13
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance [expr {$clock_cap_ratio * 1.66454E-04}]
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {$clock_cap_ratio * 8.57431E-05}]
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 500 -apply_ndr none

# LATENCY TARGET
# The tree builder balances every branch to the latest one it estimates, the
# engine's gated branch with the weak gate driving its roots (2.45 ns). The gate
# drive below gives that gate a strong buffer, which takes about 0.2 ns off the
# branch, so the builder's delay buffers hold every other branch 0.2 ns later
# than needed, and the latest registers passed the 2.7 ns cap (run own-3). Two
# delay buffers, about 0.1 ns each, come out of every path from the tap, nearest
# the tap first, and the gated branch pass below settles the rest.
set delay_buffers_removed 2
set removed 0
proc trim_delay_buffers {net loads budget} {
  global removed
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match "sg13g2_buf_*" $master] && $master ne "sg13g2_slgcp_1"} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [set output_net [$output getNet]] eq "NULL"} continue
    set next [lmap load [$output_net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {[string match "delaybuf_*" [$inst getName]] && $budget > 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      foreach load $next { $load connect $net }
      incr removed
      trim_delay_buffers $net $next [expr {$budget - 1}]
    } else {
      trim_delay_buffers $output_net $next $budget
    }
  }
}
set tap_loads [lmap load [$input_net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
trim_delay_buffers $input_net $tap_loads $delay_buffers_removed
puts "clock: $removed tree builder delay buffers removed, at most $delay_buffers_removed on any path"
foreach net $trunk_nets { set_dont_touch [get_nets [$net getName]] }

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK FANOUT
# Liberty's fanout limit of 8 holds on clock nets too, and the tree builder
# leaves up to 16 loads on the root buffer of some gated branches. The loads
# beyond the first eight, taken in order along the row, move to copies of the
# driving buffer fed from the same net and placed among their loads. This runs
# ahead of the balancing, which must see the copies.
set max_fanout 8
set copies 0
foreach inst [$block getInsts] {
  if {[$inst getSourceType] ne "TIMING" || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $max_fanout} continue
  set loads [lsort -integer -index 0 $loads]
  set input [[$inst findITerm A] getNet]
  for {set first $max_fanout} {$first < [llength $loads]} {incr first $max_fanout} {
    set group [lrange $loads $first [expr {$first + $max_fanout - 1}]]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$first"]
    set net [odb::dbNet_create $block "[$output getName]_copy_$first"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    $copy setSourceType TIMING
    incr copies
  }
}
puts "clock: $copies buffer copies keep every tree buffer at $max_fanout loads or fewer"

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# LONG LEAF WIRES
# The tree builder fed three register leaves in the north-east channel from
# level-7 buffers below the bank block, over 780 to 830 um of wire across the
# east bank column. Routed over the SRAMs, such a wire carried 1.5 to 3 times
# its estimated capacitance: the leaf saw 0.29 to 0.36 ns of input slew and
# its registers arrived 0.21 to 0.31 ns after the mean at the slow corner
# (run clock-f1 and the trial tree-try-2), while the estimate had balanced
# them. A register leaf whose input wire is that long is therefore fed from
# the input of its driver, one buffer earlier. No leaf wire outside the bank
# block is longer than 500 um in that tree.
set long_leaf_wire 600.0 ;# um, driver output to leaf input, Manhattan
proc register_leaf {inst} {
  global clock_gate_master macro_names
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} { return 0 }
  set loads 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match "sg13g2_buf_*" $master] || $master eq $clock_gate_master || $master in $macro_names} { return 0 }
    incr loads
  }
  return [expr {$loads > 0}]
}
set skipped 0
foreach inst [$block getInsts] {
  if {[$inst getSourceType] ne "TIMING" || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
  if {![register_leaf $inst]} continue
  set input [$inst findITerm A]
  set source [$input getNet]
  set driver_term [$source getFirstOutput]
  if {$driver_term eq "NULL"} continue
  set driver [$driver_term getInst]
  if {[$driver getSourceType] ne "TIMING" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} continue
  lassign [$driver_term getAvgXY] found driver_x driver_y
  lassign [$input getAvgXY] found x y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {$distance <= $long_leaf_wire} continue
  set upper [[$driver findITerm A] getNet]
  if {[load_count $upper] >= $max_fanout} {
    puts [format "clock: %s keeps its %.0f um input wire, %s is full" [$inst getName] $distance [$upper getName]]
    continue
  }
  $input disconnect
  $input connect $upper
  puts [format "clock: %s fed from %s, one buffer earlier, in place of %.0f um from %s" \
    [$inst getName] [$upper getName] $distance [$driver getName]]
  if {![load_count $source]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $source
  }
  incr skipped
}
puts "clock: $skipped register leaves with input wires over $long_leaf_wire um fed one buffer earlier"

# GATE DRIVE
# Each gate of a large branch drives its tree roots through a strong buffer
# beside it. Left to the weak gate, those nets made the bank and upsampler
# branches up to 0.6 ns late once routed. The histogram's 24-register bins
# hang on full leaf nets, where the buffer's own delay can't be taken back.
set gate_drive_master sg13g2_buf_16
set gate_drive_sinks 32 ;# least registers below a gate that gets one
proc branch_size {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { incr count [branch_size $output] }
    } else {
      incr count
    }
  }
  return $count
}
set index 0
set drives 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_master} continue
  incr index
  set output [[$gate findITerm GCLK] getNet]
  if {[branch_size $output] < $gate_drive_sinks} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_drive_master] clock_gate_drive_$index]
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
  $buffer setSourceType TIMING
  incr drives
}
puts "clock: $drives clock gates drive their branches through $gate_drive_master"

# DELAY CHAINS
# Delay of each chain cell at the slow corner with the late derate, as measured
# in the tree, where it drives another chain cell, a clock gate or an SRAM
# clock pin. sg13g2_buf_1 is left out, since it is slower than sg13g2_buf_2 on
# all but the lightest loads.
set delay_cells {sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_4 0.125 sg13g2_buf_2 0.105}

# Up to five cells of the table whose delays add up nearest to the given delay,
# the slowest first, so a buffer drives the clock pin. Of two sums equally
# near, the one with fewer cells wins.
proc delay_masters {delay} {
  global delay_cells
  lassign [dict values $delay_cells] slow large small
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
  foreach master [dict keys $delay_cells] count $best {
    lappend masters {*}[lrepeat $count $master]
  }
  return $masters
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Builds the chain of the given name from the source net to a clock pin, in
# place of any earlier one. Its cells stand in a row from (x, y) until legalized.
proc build_delay_chain {name source iterm masters x y} {
  global block
  for {set stage 0} {[set inst [$block findInst ${name}_$stage]] ne "NULL"} {incr stage} {
    odb::dbInst_destroy $inst
  }
  for {set stage 0} {[set net [$block findNet ${name}_net_$stage]] ne "NULL"} {incr stage} {
    odb::dbNet_destroy $net
  }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  set net $source
  set stage 0
  foreach master $masters {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$stage]
    set output [odb::dbNet_create $block ${name}_net_$stage]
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

# The table's delay of a chain. A chain is resized by its table delay plus the
# measured error, so a cell that is slower than the table says is not picked
# again for the same error.
proc table_delay {masters} {
  global delay_cells
  set sum 0.0
  foreach master $masters {
    set sum [expr {$sum + [dict get $delay_cells $master]}]
  }
  return $sum
}

# GATED BRANCHES
# The tree builder balances each gated branch against the register tree in
# steps of one sg13g2_buf_16, about 0.1 ns, and left the branches from 0.29 ns
# early to 0.08 ns late of the ungated registers. Each branch is brought to the
# mean of the ungated registers by a delay chain in front of its gate. A gate
# that is late even without a chain is fed from the input of its driver.
set branch_tolerance 0.06 ;# ns, about half of one chain buffer in front of a gate

proc branch_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      # The tree builder's dummy loads drive nothing.
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend pins {*}[branch_sinks $output] }
    } else {
      lappend pins [pin_of $iterm]
    }
  }
  return $pins
}

set gates {}
set gated {}
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  set clock [$inst findITerm CLK]
  if {[clock_pin_arrival [pin_of $clock] max] eq ""} continue
  set pins [branch_sinks [[$inst findITerm GCLK] getNet]]
  foreach pin $pins { dict set gated [get_full_name $pin] 1 }
  dict set gates $inst [list clock_gate_delay_$index [$clock getNet] $pins {}]
  incr index
}
set ungated {}
foreach pin [register_clock_pins clk] {
  if {![dict exists $gated [get_full_name $pin]]} { lappend ungated $pin }
}

# Every branch is measured before any is changed, so timing is brought up to
# date once a pass.
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set target [mean_arrival $ungated]
  set needed {}
  dict for {inst branch} $gates {
    lassign $branch name source pins masters
    set error [expr {$target - [mean_arrival $pins]}]
    if {abs($error) <= $branch_tolerance} continue
    set delay [expr {[table_delay $masters] + $error}]
    set driver [[$source getFirstOutput] getInst]
    set skip [expr {$delay < 0 && ![llength $masters] && [string match "sg13g2_buf_*" [[$driver getMaster] getName]]
      && [load_count [[$driver findITerm A] getNet]] < $max_fanout}]
    if {$skip} {
      set delay [expr {$delay + [clock_pin_arrival [get_pins [$driver getName]/X] max] - [clock_pin_arrival [get_pins [$driver getName]/A] max]}]
    }
    dict set needed $inst [list $delay $skip]
  }

  set changes 0
  dict for {inst need} $needed {
    lassign $need delay skip
    lassign [dict get $gates $inst] name source pins masters
    set clock [$inst findITerm CLK]
    if {$skip} {
      # Gates moved up earlier in this pass may have filled the driver's input net.
      set driver [[$source getFirstOutput] getInst]
      if {[load_count [[$driver findITerm A] getNet]] >= $max_fanout} continue
      set output $source
      set source [[$driver findITerm A] getNet]
      $clock disconnect
      $clock connect $source
      if {![load_count $output]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $output
      }
    }
    set chain [delay_masters $delay]
    if {$chain ne $masters || $skip} {
      lassign [$inst getLocation] x y
      build_delay_chain $name $source $clock $chain $x $y
      incr changes
    }
    dict set gates $inst [list $name $source $pins $chain]
  }
  puts [format "clock: gated branch pass %d, %d of %d branches more than %.2f ns off the ungated mean %.3f ns" \
    $pass [dict size $needed] [dict size $gates] $branch_tolerance $target]
  if {!$changes} break
}

# SRAM OFFSET
# No tree net near an SRAM arrives 0.25 to 0.30 ns ahead of the mean register
# arrival. Each SRAM clock pin is fed from the nearest ungated tree net that
# arrives early enough, through a strong buffer beside that net and a delay
# chain at the pin, which is sized again from the measured lead until it
# settles.
set sram_lead 0.275
set sram_tolerance 0.015 ;# ns, so legalization and routing keep within 0.25 to 0.30
set source_delay 0.15 ;# ns of the strong buffer and its wire to the pin
# A least chain of 0.42 ns, where the table's sums lie 20 ps apart or closer,
# admitted only the leaf nets at the top of the bank columns, 500 to 1,400 um
# from most SRAMs, and the first chain cell at the end of such a wire took two
# to three times its table delay (run clock-f1). With none, each SRAM is fed
# from a tree net near it, and the derived window of 0.15 to 0.35 ns leaves
# room for the coarser steps of short chains (trial tree-try-1).
set least_chain 0.0 ;# ns

proc ungated {inst} {
  global trunk_insts
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[lsearch -exact $trunk_insts $inst] >= 0} { return 1 }
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} { return 0 }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
  }
  return 0
}

estimate_parasitics -placement
set mean [mean_register_arrival clk]
set driver_arrival {}
foreach inst [$block getInsts] {
  if {[$inst getSourceType] ne "TIMING" || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm X] getNet] eq "NULL" || ![ungated $inst]} continue
  set time [clock_pin_arrival [get_pins [$inst getName]/X] max]
  if {$time ne ""} { dict set driver_arrival $inst $time }
}
puts [format "clock: mean register arrival %.3f ns, %d ungated tree buffers" $mean [dict size $driver_arrival]]

# The nearest tree driver with a free load that leaves room for the strong
# buffer and a chain, where 100 um of distance weighs as much as 0.1 ns of
# extra chain.
proc sram_source {iterm} {
  global driver_arrival mean sram_lead source_delay least_chain dbu max_fanout
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  dict for {buffer time} $driver_arrival {
    set lead [expr {$mean - $time}]
    if {$lead < $sram_lead + $source_delay + $least_chain} continue
    if {[load_count [[$buffer findITerm X] getNet]] >= $max_fanout} continue
    lassign [[$buffer findITerm X] getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set score [expr {$distance / 1000.0 + $lead - $sram_lead}]
    if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $buffer $lead] }
  }
  if {$best eq ""} { flow_fail "no ungated tree net for [[$iterm getInst] getName]" }
  return [lrange $best 1 end]
}

# The strong buffer stands beside the source, so the long wire to the pin
# doesn't load the tree, and the chain just outside the halo at the pin.
set chains {}
set index 0
foreach iterm $sram_pins {
  lassign [sram_source $iterm] source lead
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo [um_to_dbu $macro_halo]
  set y [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - $halo - $row : [$box yMax] + $halo}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_source_$index]
  set net [odb::dbNet_create $block sram_clock_source_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$source findITerm X] getNet]
  [$buffer findITerm X] connect $net
  lassign [[$source findITerm X] getAvgXY] found source_x source_y
  $buffer setLocation $source_x $source_y
  $buffer setPlacementStatus PLACED
  set chain [delay_masters [expr {$lead - $sram_lead - $source_delay}]]
  build_delay_chain sram_clock_$index $net $iterm $chain $pin_x $y
  dict set chains $index [list $iterm $source $net $chain $pin_x $y]
  incr index
}

# The strong buffers load the tree, so the mean is measured once they stand.
# The chain nearest the target that any pass measured is the one kept.
estimate_parasitics -placement
set mean [mean_register_arrival clk]
set best {}
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement
  set needed {}
  dict for {index chain} $chains {
    lassign $chain iterm source net masters x y
    set lead [expr {$mean - [clock_pin_arrival [pin_of $iterm] max]}]
    set error [expr {$lead - $sram_lead}]
    if {![dict exists $best $index] || abs($error) < abs([lindex [dict get $best $index] 0])} {
      dict set best $index [list $error $masters]
    }
    if {abs($error) <= $sram_tolerance} continue
    dict set needed $index [expr {[table_delay $masters] + $error}]
  }

  set changes 0
  dict for {index delay} $needed {
    lassign [dict get $chains $index] iterm source net masters x y
    set new [delay_masters $delay]
    if {$new eq $masters} continue
    build_delay_chain sram_clock_$index $net $iterm $new $x $y
    dict set chains $index [list $iterm $source $net $new $x $y]
    incr changes
  }
  puts "clock: SRAM tuning pass $pass, [dict size $needed] pins more than $sram_tolerance ns off the lead"
  if {!$changes} break
}
dict for {index chain} $chains {
  lassign $chain iterm source net masters x y
  lassign [dict get $best $index] error best_masters
  if {$best_masters ne $masters} {
    build_delay_chain sram_clock_$index $net $iterm $best_masters $x $y
    dict set chains $index [list $iterm $source $net $best_masters $x $y]
  }
}

estimate_parasitics -placement
set mean [mean_register_arrival clk]
dict for {index chain} $chains {
  lassign $chain iterm source net masters
  puts [format "clock: %s/A_CLK fed from %s through sg13g2_buf_16 and {%s}, %.3f ns ahead of the mean %.3f ns" \
    [[$iterm getInst] getName] [[[$source findITerm X] getNet] getName] $masters \
    [expr {$mean - [clock_pin_arrival [pin_of $iterm] max]}] $mean]
}
