# A database that breaks every rule of scripts/check_eco.tcl at once, built from
# the base: one clock net split by a new buffer, one clock buffer turned into a
# delay cell, a new flop, and 5% of the cells shifted by one site.
set base_file [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : "build/msr/6_final.odb"}]
set fault_file $::env(FAULT_DB)
read_db $base_file
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK NET SPLIT
set net [$block findNet clknet_leaf_28_pclk]
set sink [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] fault_clock_buffer]
set split [odb::dbNet_create $block fault_clock_net]
$sink disconnect
$sink connect $split
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $split
$buffer setLocation {*}[[$sink getInst] getLocation]
$buffer setPlacementStatus PLACED

# CLOCK BUFFER OF ANOTHER FUNCTION
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_buf_16" && [string match clkbuf* [$inst getName]]} {
    $inst swapMaster [$db findMaster sg13g2_dlygate4sd3_1]
    puts "fault: [$inst getName] becomes sg13g2_dlygate4sd3_1"
    break
  }
}

# NEW FLOP
set flop [odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] fault_register]
$flop setLocation {*}[[$sink getInst] getLocation]
$flop setPlacementStatus PLACED

# MOVED CELLS
set count 0
set cells [lmap inst [$block getInsts] { expr {[[$inst getMaster] isFiller] ? [continue] : $inst} }]
set limit [expr {[llength $cells] / 20}]
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 480}] $y
  if {[incr count] >= $limit} break
}
puts "fault: split clknet_leaf_28_pclk, added fault_register, moved $count cells"
write_db $fault_file
