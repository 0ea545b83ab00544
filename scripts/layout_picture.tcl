source [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "flow/msr"}]/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/msr/6_final.odb"}]
set shapes [expr {[info exists ::env(SHAPES)] ? $::env(SHAPES) : "build/msr/picture_shapes.txt"}]
if {![file exists $database]} {
  puts "FAIL picture: $database does not exist"
  exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One line a shape, in um: kind, group, box.
proc box_line {kind group box} {
  global dbu
  return [format "%s %s %.2f %.2f %.2f %.2f" $kind $group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set handle [open $shapes w]
puts $handle [box_line die die [$block getDieArea]]

# CELLS
# Registers keep their hierarchical names, whose first part names the unit.
# The flat logic between them takes the unit that most of its neighbours on
# its nets have, in a few passes outward from the registers. Cells of the
# clock tree stand apart, and fill is left out.
proc unit_of_name {name} {
  set unit [lindex [split $name .] 0]
  if {[string match "g_bank*" $unit]} { return banks }
  if {[string match "u_*" $unit]} { return $unit }
  return ""
}
set unit [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $handle [box_line macro sram [$inst getBBox]]
    continue
  }
  set cell [$master getName]
  if {[string match "sg13g2_fill*" $cell] || [string match "sg13g2_decap*" $cell]} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { set clock 1 }
  }
  set name [$inst getName]
  if {$clock || [string match "clk*" $name] || [string match "clock_*" $name] || [string match "sram_clock*" $name] || [string match "delay*_clk" $name]} {
    dict set unit $name tree
  } elseif {[set found [unit_of_name $name]] ne ""} {
    dict set unit $name $found
  } else {
    lappend logic $inst
  }
}
for {set pass 0} {$pass < 12 && [llength $logic]} {incr pass} {
  set left {}
  set found {}
  foreach inst $logic {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $unit $name] && [dict get $unit $name] ne "tree"} { dict incr votes [dict get $unit $name] }
      }
    }
    if {![dict size $votes]} { lappend left $inst; continue }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    lappend found [$inst getName] $best
  }
  dict for {name best} $found { dict set unit $name $best }
  set logic $left
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $unit $name]} {
    if {[[$inst getMaster] isBlock] || [string match "sg13g2_fill*" [[$inst getMaster] getName]]} continue
    dict set unit $name other
  }
  puts $handle [box_line cell [dict get $unit $name] [$inst getBBox]]
}

# SUPPLY GRID
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer in {TopMetal1 Metal5}} { puts $handle [box_line grid $layer $sbox] }
    }
  }
}
close $handle
puts "picture: shapes of $database in $shapes"
