source $::env(FLOW_BLOCK)/setup.tcl
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $threads

proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

# VIEWS
proc read_libraries {} {
  global corners cell_libs macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $cell_libs($corner) $macro_libs($corner)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
}

# Stages after the clock tree open with clock_tree_built set, so the port
# budgets are read again against the built tree's mean arrival.
proc open_stage {db {tree_built 0}} {
  read_libraries
  read_db $db
  set ::clock_tree_built $tree_built
  read_constraints
  set_parasitics
}

# The kit's correlated layer resistance and capacitance per um.
proc set_parasitics {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  foreach via {Via1 Via2 Via3 Via4} { set_layer_rc -via $via -resistance 2.0E-3 }
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
}

# CONSTRAINTS
# A constraint that names nothing would leave its paths unchecked, so every
# "not found" or "matched" warning from the timer stops the flow.
proc read_constraints {} {
  utl::teeStringBegin
  foreach file $::env(FLOW_SDC) { read_sdc $file }
  set log [utl::teeStringEnd]
  set misses {}
  foreach line [split $log "\n"] {
    if {[regexp {STA-\d+} $line] && [regexp -nocase {not found|no .* matched|matched no|matches no} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses]} {
    flow_fail "constraints that match nothing:\n[join $misses \n]"
  }
}

# CHECKS
# Every endpoint has a required time, every register a clock, and every input a
# delay. The asynchronous inputs have none, since a bounded set_max_delay covers them.
proc check_constrained {} {
  global reports async_inputs
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  utl::teeStringBegin
  check_setup -verbose -no_input_delay
  set inputs [utl::teeStringEnd]
  set handle [open $reports/check_setup.txt w]
  puts $handle $log
  puts $handle $inputs
  close $handle
  if {[string trim $log] ne ""} {
    flow_fail "check_setup:\n[join [lrange [split [string trim $log] \n] 0 20] \n]"
  }
  foreach line [lrange [split [string trim $inputs] "\n"] 1 end] {
    set port [string trim $line]
    if {$port ne "" && $port ni $async_inputs} { flow_fail "input $port has no input delay" }
  }
  puts "check_constrained: every endpoint constrained, every input timed or bounded"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid at $x $y" }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults]} { flow_fail "illegal macro placement:\n[join $faults \n]" }
  puts "check_macros: [llength $macros] macros fixed, inside the core, on grid, apart"
}

# Before cells are legal only the grid and the macros are judged, as cells off
# their rows can't touch the rails yet.
proc check_supplies {{stage placed}} {
  global reports
  set block [ord::get_db_block]
  global_connect
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    flow_fail "[llength $open] supply pins unconnected, first: [lrange $open 0 9]"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net [$net getName] {*}$options -error_file $reports/grid_[$net getName].rpt} message]} {
      flow_fail "check_power_grid [$net getName]: $message"
    }
  }
  puts "check_supplies: every supply pin on its net, grid connected"
}

proc write_stage {name} {
  global out
  write_db $out/$name.odb
}

# ROUTING CAPACITY
# Each layer's share held back from global routing.
proc set_route_capacity {} {
  global route_adjustment
  dict for {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
}
