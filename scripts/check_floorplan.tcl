source [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "flow/msr"}]/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/msr/3_1_gpl.odb"}]
if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {item ok detail} {
  global failures
  puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} { incr failures }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# UTILIZATION
# The specification states 52% within 1 point, measured on the placed
# database.
set utilization_tolerance 1.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set target [expr {100 * $core_utilization}]
result utilization [expr {abs($utilization - $target) <= $utilization_tolerance}] \
  [format "%.1f%% of the core, target %.0f%% within %.0f point" $utilization $target $utilization_tolerance]

set width [um [$die dx]]
set height [um [$die dy]]
result outline [expr {abs($width / $height - $core_aspect) < 0.005}] [format "die %.2f x %.2f um, %.3f:1" $width $height [expr {$width / $height}]]

# KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
# The halo is judged by whole outlines, so only a legal placement can pass.
set site [[lindex [$block getRows] 0] getSite]
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % [$site getWidth] || ($y - [$core yMin]) % [$site getHeight]} { set legal 0; break }
}
set halo [expr {round($macro_halo * $dbu)}]
set uncovered {}
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} { set covered 1 }
  }
  if {!$covered} { lappend uncovered [plain [$macro getName]] }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend intruders "[plain [$inst getName]] in [plain [$macro getName]]"
    }
  }
}
result halos [expr {[llength $uncovered] == 0}] "[llength $macros] macros, $macro_halo um hard halo; missing on: [lrange $uncovered 0 4]"
if {!$legal} { lappend intruders "placement not legal, cells off their sites" }
result keep-outs [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a macro halo [lrange $intruders 0 2]"

# PIN SIDES
proc side {bterm} {
  global die
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { return none }
  set box [[lindex $pins 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set lowest_macro [$die yMax]
foreach macro $macros { set lowest_macro [expr {min($lowest_macro, [[$macro getBBox] yMin])}] }
set groups {
  west {s_axis_*}
  east {m_axis_*}
  south {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr rst_n scan_en test_mode scan_in* scan_out*}
}
set misplaced {}
set high {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set grouped [expr {$name eq "clk"}]
  foreach {edge patterns} $groups {
    foreach pattern $patterns {
      if {![string match $pattern $name]} continue
      set grouped 1
      incr checked
      if {[side $bterm] ne $edge} { lappend misplaced "$name on [side $bterm]" }
      if {$edge ne "south" && [[[lindex [$bterm getBPins] 0] getBBox] yMax] > $lowest_macro} { lappend high $name }
    }
  }
  if {!$grouped} { lappend misplaced "$name in no pin group" }
}
result pin-sides [expr {[llength $misplaced] == 0}] "$checked pins; wrong edge: [lrange $misplaced 0 4]"
result video-band [expr {[llength $high] == 0}] "video pins below the bank block; above it: [lrange $high 0 4]"
set clock [$block findBTerm clk]
set box [[lindex [$clock getBPins] 0] getBBox]
set corner [expr {[um [expr {[$box xMin] - [$die xMin]}]] + [um [expr {[$box yMin] - [$die yMin]}]]}]
result clock-pin [expr {[side $clock] in {south west} && $corner <= 50.0}] [format "clk on the %s edge, %.1f um from the south-west corner (at most 50)" [side $clock] $corner]

# MACRO ORIENTATION
# Upper rows of each bank row pair face down, lower rows face up, so each pair's
# pins meet in its channel. Even banks sit in the west column.
set banks {}
set rows {}
foreach macro $macros {
  if {[[$macro getMaster] getName] ne $bank_master} continue
  regexp {g_bank\[(\d+)\]} [plain [$macro getName]] -> index
  dict set banks $index $macro
  lappend rows [[$macro getBBox] yMin]
}
set rows [lsort -integer -decreasing -unique $rows]
set wrong {}
dict for {index macro} $banks {
  set row [lsearch $rows [[$macro getBBox] yMin]]
  set expected [expr {$row % 2 ? "MX" : "R0"}]
  if {[$macro getOrient] ne $expected || $row != $index / 2} { lappend wrong "bank $index [$macro getOrient] row $row" }
  set partner [dict get $banks [expr {$index ^ 1}]]
  set east [expr {[[$macro getBBox] xMin] > [[$partner getBBox] xMin]}]
  if {$east != $index % 2} { lappend wrong "bank $index in the wrong column" }
}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq $colsum_master && [$macro getOrient] ne "R0"} { lappend wrong "column sums [$macro getOrient]" }
}
result orientation [expr {[dict size $banks] == 8 && [llength $rows] == 4 && [llength $wrong] == 0}] \
  "[dict size $banks] banks in [llength $rows] rows; wrong: [lrange $wrong 0 4]"

# SCAN CHAINS
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set next [$driver getInst]
    set iterm [$next findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$next findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Repair buffers may stand anywhere in a chain, so the trace looks through
# buffers and delay cells to the next scan data pin or output port.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}

proc reached {net {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[is_buffer $inst] && $depth < 16} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[reached [$output getNet] [expr {$depth + 1}]] }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} { incr scan_flops }
}
set chained 0
set faults {}
set lengths {}
set chains [expr {$scan_chains_clk + $scan_chains_pclk}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set domain [expr {$chain < $scan_chains_clk ? "clk" : "pclk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend faults "scan_in\[$chain\] missing"; continue }
  set net [$port getNet]
  set length 0
  set last ""
  set ending ""
  while {1} {
    set next ""
    foreach item [reached $net] {
      lassign $item kind target
      if {$kind eq "flop"} { set next $target }
      if {$kind eq "port"} { set ending $target }
    }
    if {$next eq ""} break
    incr length
    set last $next
    set clock [clock_port $next]
    if {$clock ne $domain} { lappend faults "chain $chain holds [plain [$next getName]] on '$clock'" }
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} { lappend faults "chain $chain breaks at [plain [$next getName]]"; break }
    if {$length > $scan_flops} { lappend faults "chain $chain loops"; break }
  }
  if {$length == 0} {
    lappend faults "chain $chain not stitched at this stage"
    continue
  }
  if {$ending ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at '$ending'" }
  foreach pattern $synchronizer_patterns {
    if {[string match $pattern [plain [$last getName]]]} { lappend faults "chain $chain ends on synchronizer [plain [$last getName]]" }
  }
  lappend lengths $length
  incr chained $length
}
if {$chained != $scan_flops} { lappend faults "$chained of $scan_flops scan flops in chains" }
result scan-chains [expr {[llength $faults] == 0}] "$chains chains, lengths {$lengths}; [join [lrange $faults 0 4] {; }]"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_signal [$tech findLayer [lindex $routing_layers end]]
set allowed [expr {[lindex $routing_layers 0] eq "Metal1" && [lindex $routing_layers end] eq "Metal5"}]
set level [$block getMaxRoutingLayer]
result layer-setting [expr {$allowed && $level > 0 && $level <= [$top_signal getRoutingLevel]}] \
  "flow routes signals on [lindex $routing_layers 0] to [lindex $routing_layers end], database top routing level $level"
set above {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq "TopMetal2" || (!$supply && [$layer getRoutingLevel] > [$top_signal getRoutingLevel])} {
        lappend above "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
set routed 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "TopMetal2"} { lappend above "[$net getName] special wire on TopMetal2" }
    }
  }
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}
# Signal wires exist only after routing, where the router's own layer limits and
# sign-off judge them. This item holds pins and the grid, and fails on a routed database.
if {$routed} { lappend above "$routed routed nets, whose wire layers this check does not trace" }
result layers [expr {[llength $above] == 0}] "signal pins up to [$top_signal getName], nothing on TopMetal2; faults: [lrange $above 0 4]"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
