source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/report.tcl
source $::env(FLOW_LIB)/reroute.tcl
source $::env(FLOW_LIB)/signoff_timing.tcl
set stage_tag route_drv

# repair_design sizes on estimated wires, which read below sign-off's
# extraction, and left slew, capacitance and fanout misses at SRAM pins and on
# a few logic nets. Here they are mended on sign-off's parasitics: a driver
# takes the next size of its own function while the net's wires stay, and a
# driver with too many loads hands the farthest ones to a buffer among them.
open_stage $out/5_5_hold.odb 1
read_signoff_parasitics $out/5_5_hold.odb $out/drv_parasitics
timing_summary "measured on 5_5_hold.odb"
report_to $reports/route_drv_before.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set log [utl::teeStringEnd]
  set result {}
  set kind ""
  foreach line [split $log "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]} { lappend result [list $kind $pin] }
  }
  return $result
}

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

# The loads farthest from the driver, past the first keep of them, move to a
# buffer at their centre.
proc split_loads {driver_pin keep cell name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [get_nets -of_objects [get_pins $driver_pin]]
  lassign [[[sta::sta_to_db_pin [get_pins $driver_pin]] getInst] getLocation] x0 y0
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
    lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $load]
  }
  set far [lrange [lsort -integer -index 0 $loads] $keep end]
  set xs 0
  set ys 0
  foreach load $far {
    incr xs [lindex $load 1]
    incr ys [lindex $load 2]
  }
  set x [expr {$xs / double([llength $far]) / $dbu}]
  set y [expr {$ys / double([llength $far]) / $dbu}]
  insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins [lmap load $far { lindex $load 3 }] \
    -location [list $x $y] -buffer_name ${name} -net_name ${name}_net
  puts [format "%s: %s hands %d loads to %s at (%.1f, %.1f)" $::stage_tag $driver_pin [llength $far] $cell $x $y]
}

# A driver of the largest size whose load lies too far for it hands the whole
# net to a strong buffer beside it. A bank-port gate whose one load sat in the
# next channel, 460 um away over a bank, had no larger size and left a slew of
# 2.76 ns (run clean-3, route-eco).
proc drive_loads {driver_pin cell name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [get_nets -of_objects [get_pins $driver_pin]]
  lassign [[[sta::sta_to_db_pin [get_pins $driver_pin]] getInst] getLocation] x y
  set loads [get_pins -of_objects $net -filter "direction == input"]
  insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${name} -net_name ${name}_net
  puts [format "%s: %s hands its %d loads to %s beside it" $::stage_tag $driver_pin [llength $loads] $cell]
}

# SRAM INPUT MARGIN
# Every stage on the routed database routes the nets that end at an SRAM pin
# afresh (the router can't read their old wires, reroute.tcl), so their
# parasitics change after this stage has measured them. In release 1.4's
# first run (clean-4) the wire on bank 3's A_WEN grew from 0.227 to 0.275 pF in
# this stage's own routing, and the pin's slew from 0.559 ns to 0.685 ns
# against the SRAM's 0.5952 ns, which failed sign-off's electrical check.
# An SRAM input whose slew exceeds sram_slew_share of that limit on the
# measured parasitics therefore has its driver sized up as well.
set sram_slew_limit 0.5952 ;# ns, every input of the kit's SRAMs at the slow corner
set sram_slew_share 0.8
proc sram_margin_pins {} {
  global macro_names sram_slew_limit sram_slew_share
  set result {}
  foreach name $macro_names {
    foreach cell [get_cells -filter "ref_name == $name" *] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[string match "*_CLK" [get_name $pin]]} continue
        set slew 0.0
        foreach edge {slew_max_rise slew_max_fall} {
          set value [get_property $pin $edge]
          if {$value ne "" && $value > $slew} { set slew $value }
        }
        if {$slew > $sram_slew_share * $sram_slew_limit} { lappend result [list margin [get_full_name $pin]] }
      }
    }
  }
  return $result
}

proc load_count {driver_pin} {
  return [llength [get_pins -of_objects [get_nets -of_objects [get_pins $driver_pin]] -filter "direction == input"]]
}

# DRIVERS
open_routing
set before [signatures]
set cells [masters]
set split 0
# A driver whose loads went to a buffer keeps the long wire's sign-off
# parasitics until the stage routes again, so it reads as a miss in every
# later pass: it is handed on once only. Before this rule three bank-port nets
# of run clean-3 took four sg13g2_buf_8 in a row, one a pass.
set handed {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set found [concat [violators] [sram_margin_pins]]
  if {![llength $found]} break
  set drivers {}
  foreach violator $found {
    lassign $violator kind pin
    if {$kind eq "fanout"} {
      set driver [get_pins $pin]
    } else {
      set driver [net_driver $pin]
    }
    if {$driver eq ""} continue
    set name [get_full_name $driver]
    if {$kind eq "margin" && [dict exists $drivers $name]} continue
    dict set drivers $name [list $kind $driver]
  }
  dict for {name entry} $drivers {
    lassign $entry kind driver
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set bigger [next_size $master]
    if {$bigger ne ""} {
      replace_cell $inst $bigger
      puts "$stage_tag: pass $pass, [get_full_name $inst] $master becomes $bigger ($kind)"
    }
    set keep [expr {$kind eq "fanout" ? 6 : 1}]
    if {$kind eq "margin" && $bigger eq ""} {
      puts "$stage_tag: pass $pass, [get_full_name $inst] $master drives an SRAM input near its limit and has no larger size"
      continue
    }
    if {$kind eq "margin" || ($kind ne "fanout" && $bigger ne "")} continue
    if {[dict exists $handed $name]} {
      puts "$stage_tag: pass $pass, $name handed its loads on in pass [dict get $handed $name], its new wires are not extracted yet"
      continue
    }
    dict set handed $name $pass
    if {$kind eq "fanout" || [load_count $name] > $keep} {
      split_loads $name $keep sg13g2_buf_4 route_drv_split_[incr split]
    } else {
      drive_loads $name sg13g2_buf_8 route_drv_drive_[incr split]
    }
  }
}
timing_summary "after the driver repair, [llength [violators]] misses and [llength [sram_margin_pins]] SRAM inputs above [expr {$sram_slew_share * $sram_slew_limit}] ns left"

# SETUP
# The repair in route-hold buffered the 10 loads of a section's y register
# with a sg13g2_buf_1, and that net alone took 1.26 ns once routed, 0.669 ns
# over on lane 0 section 1. Setup is mended here by sizing only, because a
# buffer's new wires are estimated below what routing gives them.
repair_timing -setup -setup_margin 0.40 -repair_tns 100 -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
timing_summary "after setup sizing"

# HOLD
# New buffers and larger drivers can shorten hold paths, so hold is repaired
# again with the ECO stage's margins.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.40
legalize_changed $cells
global_route -end_incremental -congestion_report_file $reports/congestion_drv.rpt
puts "$stage_tag: [unroute_changed $before] nets new or changed"
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/check_placement_drv.txt
lassign [route_changed_nets 5] markers antennas antenna_rounds
if {$antennas} { puts "$stage_tag: $antennas nets still break the antenna rules after $antenna_rounds rounds" }
global_connect
check_supplies placed
write_stage 5_6_drv
report_stage 5_6_drv
