source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/report.tcl
source $::env(FLOW_LIB)/reroute.tcl

# CORNERS
# Sign-off times hold at the typical corner too, so every round loads it beside
# the flow's two.
set corners {slow typ fast}
set cell_libs(typ) [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set macro_libs(typ) {}
foreach name $macro_names { lappend macro_libs(typ) $kit_ref/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib }
array set spef_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# The clocks file reads clk_period ahead of its 8.680 ns default.
set clk_period $::env(ECO_PERIOD)
set eco_config signoff/msr_eco120.toml

# SIGN-OFF PARASITICS
# Each round times its start database on the parasitics that sign-off extracts
# from it, so it sees the slacks and slews that sign-off judges.
proc read_signoff_parasitics {database folder} {
  global spef_corner eco_config out
  set log $out/logs/[file tail $folder].log
  if {[catch {exec signoff run $eco_config --only parasitics -D database=[file rootname $database] -j 4 --out $folder >& $log}]} {
    flow_fail "sign-off extraction of $database failed, see $log"
  }
  foreach corner [array names spef_corner] {
    set spef $folder/parasitics/$spef_corner($corner).spef
    if {![file exists $spef]} { flow_fail "no sign-off parasitics in $spef" }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}

# FIGURES
proc endpoint_count {type corner limit} {
  set count 0
  foreach path [find_timing_paths -path_delay $type -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] { incr count }
  return $count
}

proc electrical_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set log [utl::teeStringEnd]
  set result {}
  set kind ""
  foreach line [split $log "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]} { lappend result [list $kind $pin] }
  }
  return $result
}

proc eco_figures {title} {
  global round_tag
  set line "$round_tag: $title"
  foreach corner {slow typ fast} {
    append line [format ", %s setup %.3f ns TNS %.3f ns hold %.3f ns TNS %.3f ns" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  set violators [electrical_violators]
  append line ", [llength [lsearch -all -index 0 $violators slew]] slew and [llength [lsearch -all -index 0 $violators capacitance]] capacitance misses"
  puts $line
  return $line
}

proc write_figures {file lines} {
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
}

# Every instance but fill: master and place.
proc placements {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $result
}

proc write_changes {file before} {
  set after [placements]
  set handle [open $file w]
  set counts {added 0 resized 0 moved 0 removed 0}
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      puts $handle "added $name [lindex $now 0]"
      dict incr counts added
      continue
    }
    set was [dict get $before $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
      puts $handle "resized $name [lindex $was 0] [lindex $now 0]"
      dict incr counts resized
    } elseif {[lrange $was 1 2] ne [lrange $now 1 2]} {
      puts $handle "moved $name [lindex $now 0] [lrange $was 1 2] [lrange $now 1 2]"
      dict incr counts moved
    }
  }
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      puts $handle "removed $name [lindex $was 0]"
      dict incr counts removed
    }
  }
  close $handle
  return $counts
}

# ELECTRICAL REPAIR
# repair_design sizes on estimated wires for the nets that it changes, which
# read lower than extraction, and left the base's misses. Here each driver of a
# net that breaks a limit on sign-off's parasitics takes the next size of its
# own function, and the check is read again on the same parasitics, since the
# net's wires stay as they are.
proc next_size {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family size]} { return "" }
  set sizes {}
  foreach cell [get_lib_cells */${family}_*] {
    if {[regexp {_(\d+)$} [get_name $cell] -> other] && $other > $size} { lappend sizes $other }
  }
  if {![llength $sizes]} { return "" }
  return ${family}_[lindex [lsort -integer -unique $sizes] 0]
}

proc net_driver {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $net -filter "direction == output"] { return $pin }
  return ""
}

proc repair_electrical {{passes 4}} {
  global round_tag
  set resized {}
  set stuck {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set violators [electrical_violators]
    if {![llength $violators]} break
    set drivers {}
    foreach violator $violators {
      set driver [net_driver [lindex $violator 1]]
      if {$driver eq ""} continue
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $driver]
    }
    set changed 0
    dict for {inst pin} $drivers {
      set master [get_property [get_cells $inst] ref_name]
      set bigger [next_size $master]
      if {$bigger eq ""} {
        dict set stuck $inst $pin
        continue
      }
      replace_cell [get_cells $inst] $bigger
      dict set resized $inst $bigger
      puts "$round_tag: electrical pass $pass, $inst $master becomes $bigger"
      incr changed
    }
    if {!$changed} break
  }
  return [list $resized $stuck]
}

# The far loads of a net whose driver is at its largest size get a buffer of
# their own, halfway between the driver and their centre.
proc buffer_far_loads {driver_pin cell} {
  global round_tag
  set block [ord::get_db_block]
  set net [get_nets -of_objects [get_pins $driver_pin]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set driver [sta::sta_to_db_pin [get_pins $driver_pin]]
  lassign [[$driver getInst] getLocation] x0 y0
  set xs 0
  set ys 0
  foreach load $loads {
    lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
    incr xs $x
    incr ys $y
  }
  set count [llength $loads]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {($x0 + $xs / $count) / 2.0 / $dbu}]
  set y [expr {($y0 + $ys / $count) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $loads -location [list $x $y]
  puts "$round_tag: [get_full_name $net] gets a $cell at $x $y for $count loads"
}

# ROUTING
# As the flow's own route_changed_nets, with the project's thread count.
proc route_round {antenna_rounds} {
  global fill_cells diode_cell round_tag
  for {set pass 0} {1} {incr pass} {
    set route_log [route_keeping_wires]
    set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
    if {![llength $counts]} { flow_fail "detailed_route reported no violation count" }
    set markers [lindex $counts end]
    set antennas [count_antennas]
    puts "$round_tag: route pass $pass, $markers router violations, $antennas nets break the antenna rules"
    if {!$antennas || $pass == $antenna_rounds} break

    set before [signatures]
    set cells [masters]
    remove_fillers
    global_route -start_incremental
    repair_antennas $diode_cell -iterations 5 -ratio_margin 30
    legalize_changed $cells
    global_route -end_incremental
    puts "$round_tag: [unroute_changed $before] nets new or changed by diodes"
    filler_placement $fill_cells
    global_connect
  }
  return [list $markers $antennas $pass]
}
