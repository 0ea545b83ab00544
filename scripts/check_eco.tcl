set base_file [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : "build/msr/6_final.odb"}]
set eco_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/msr_eco120/6_final.odb"}]
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : "clk pclk"}]
set share_limit 4.0 ;# percent of the base's instances, over all rounds
set failures 0

proc result {item ok detail} {
  global failures
  puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} { incr failures }
}

foreach file [list $base_file $eco_file] {
  if {![file exists $file]} {
    result database 0 "$file does not exist"
    exit 1
  }
}

proc load_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# Every instance but fill, by name: master, origin and orientation.
proc instances {block} {
  set result {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set result [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $result
}

# Flip-flops and latches go by their masters, since the database alone holds no Liberty.
proc registers {block} {
  set result {}
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(s?df|dl[hl]|sdl)} [[$inst getMaster] getName]]} { lappend result [$inst getName] }
  }
  return [lsort $result]
}

# The clock network from the clock ports: each net with its driver and sinks,
# and each cell that passes the clock on. A register's clock pin and a macro end
# a branch; a clock gate passes the clock from CLK.
proc clock_network {block ports} {
  set nets {}
  set cells {}
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no clock port $port" }
    lappend queue [$bterm getNet]
  }
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver {}
    set sinks {}
    foreach bterm [$net getBTerms] { set driver [$bterm getName] }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver $pin
        continue
      }
      if {![$iterm isInputSignal]} continue
      lappend sinks $pin
      set name [$master getName]
      if {[$master isBlock] || [$master isFiller]} continue
      if {[regexp {antenna} $name]} continue
      set through [expr {[regexp {lgcp} $name] ? [[$iterm getMTerm] getName] eq "CLK" : [[$iterm getMTerm] getName] ne "CLK"}]
      if {!$through} continue
      dict set cells [$inst getName] $name
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
    dict set nets [$net getName] [list $driver [lsort $sinks]]
  }
  return [list $nets $cells]
}

set base [load_block $base_file]
set eco [load_block $eco_file]
puts "check_eco: $eco_file against $base_file"

# CHANGED AND MOVED INSTANCES
set before [instances $base]
set after [instances $eco]
set added 0
set removed 0
set resized 0
set moved 0
set changed 0
dict for {name now} $after {
  if {![dict exists $before $name]} {
    incr added
    incr changed
    continue
  }
  lassign [dict get $before $name] master location orient
  set size [expr {[lindex $now 0] ne $master}]
  set move [expr {[lindex $now 1] ne $location || [lindex $now 2] ne $orient}]
  incr resized $size
  incr moved $move
  if {$size || $move} { incr changed }
}
dict for {name was} $before {
  if {![dict exists $after $name]} {
    incr removed
    incr changed
  }
}
set share [expr {100.0 * $changed / [dict size $before]}]
result changes [expr {$share <= $share_limit}] [format "%d of %d instances changed or moved (%.2f%%, at most %.1f%%): %d added, %d removed, %d resized, %d moved" \
  $changed [dict size $before] $share $share_limit $added $removed $resized $moved]

# REGISTERS
set base_registers [registers $base]
set eco_registers [registers $eco]
set new_registers {}
set lost_registers {}
foreach name $eco_registers { if {![dict exists $before $name]} { lappend new_registers $name } }
foreach name $base_registers { if {![dict exists $after $name]} { lappend lost_registers $name } }
result registers [expr {![llength $new_registers] && ![llength $lost_registers]}] \
  "[llength $eco_registers] registers, [llength $new_registers] added ([lrange $new_registers 0 4]), [llength $lost_registers] removed ([lrange $lost_registers 0 4])"

# CLOCK TREE
# The same nets with the same drivers and sinks. A clock cell may change its
# drive strength only, so its master keeps its name up to the size suffix.
lassign [clock_network $base $clock_ports] base_nets base_cells
lassign [clock_network $eco $clock_ports] eco_nets eco_cells
set topology {}
dict for {net branch} $base_nets {
  if {![dict exists $eco_nets $net]} {
    lappend topology "$net is gone"
  } elseif {[dict get $eco_nets $net] ne $branch} {
    lassign $branch driver sinks
    lassign [dict get $eco_nets $net] new_driver new_sinks
    set lost [lmap pin $sinks { expr {$pin in $new_sinks ? [continue] : $pin} }]
    set gained [lmap pin $new_sinks { expr {$pin in $sinks ? [continue] : $pin} }]
    lappend topology "$net driven by $driver, now $new_driver, loses {$lost} and gains {$gained}"
  }
}
dict for {net branch} $eco_nets {
  if {![dict exists $base_nets $net]} { lappend topology "$net is new, driven by [lindex $branch 0]" }
}
result clock_topology [expr {![llength $topology]}] \
  "[dict size $eco_nets] clock nets, [dict size $eco_cells] clock cells, [llength $topology] differences[expr {[llength $topology] ? ": [join [lrange $topology 0 4] {; }]" : ""}]"

set resized_clock {}
set swapped_clock {}
dict for {name master} $base_cells {
  if {![dict exists $eco_cells $name]} continue
  set now [dict get $eco_cells $name]
  if {$now eq $master} continue
  if {[regsub {_[0-9]+$} $now ""] eq [regsub {_[0-9]+$} $master ""]} {
    lappend resized_clock "$name $master to $now"
  } else {
    lappend swapped_clock "$name $master to $now"
  }
}
result clock_cells [expr {![llength $swapped_clock]}] \
  "[llength $resized_clock] clock cells resized, [llength $swapped_clock] given another function[expr {[llength $swapped_clock] ? ": [join [lrange $swapped_clock 0 4] {; }]" : ""}]"

if {$failures} {
  puts "check_eco: $failures of 4 items failed"
  exit 1
}
puts "check_eco: 4 items passed"
