proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value origin pitch} {
  return [expr {$origin + (($value - $origin) / $pitch) * $pitch}]
}

proc area_under {prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match $prefix [string map {\\ {}} [$inst getName]]]} continue
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return [lsort -dictionary $names]
}

# Pins spread evenly over one stretch of an edge, centred on the layer's tracks.
proc place_edge {names edge from to} {
  global pin_layer_vertical pin_layer_horizontal track_pitch_x track_pitch_y
  set die [[ord::get_db_block] getDieArea]
  set right [expr {[$die xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set count [llength $names]
  if {$count == 0} { flow_fail "no ports for the $edge edge" }
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch -- $edge {
      south { set layer $pin_layer_vertical; set x [expr {round($position / $track_pitch_x) * $track_pitch_x}]; set y 0.4; set size {0.2 0.8} }
      west { set layer $pin_layer_horizontal; set x 0.4; set y [expr {round($position / $track_pitch_y) * $track_pitch_y}]; set size {0.8 0.2} }
      east { set layer $pin_layer_horizontal; set x [expr {$right - 0.4}]; set y [expr {round($position / $track_pitch_y) * $track_pitch_y}]; set size {0.8 0.2} }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set banks {}
set colsum {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} { flow_fail "bank macro [$inst getName] has no bank index" }
    dict set banks $index $inst
  } elseif {$master eq $colsum_master} {
    lappend colsum $inst
  }
}
if {[dict size $banks] != $bank_columns * $bank_rows} { flow_fail "found [dict size $banks] bank macros" }
if {[llength $colsum] != 1} { flow_fail "found [llength $colsum] column-sum macros" }
set bank_width [[[dict get $banks 0] getMaster] getWidth]
set bank_height [[[dict get $banks 0] getMaster] getHeight]

# CHANNELS
# The bank columns stand flush with the core's west and east edges, so each
# channel is split by the spine into two halves, and each half opens into the
# spine at its inner end only. Its mouth passes the read data of its two banks
# and the distinct nets on their input pins, on the horizontal signal layers
# that routing leaves free. The channel is sized for that and for its cells:
# the read registers of its four banks, half of the shared bank ports with
# their input registers, and about one hold delay cell for every SRAM input pin,
# at the placement density.
set channel_length [expr {(2 * $bank_width) / double($dbu)}]
set delay_area [expr {[[[ord::get_db] findMaster sg13g2_dlygate4sd3_1] getWidth] * $row_height / 1.0e6}]
set ports_share [expr {[area_under "u_bank_ports.*"] / 2}]
set mouth_tracks 0.0 ;# free horizontal tracks per um of channel height
foreach layer $routing_layers {
  if {[[[ord::get_db] getTech] findLayer $layer] eq "NULL"} { flow_fail "no layer $layer" }
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] ne "HORIZONTAL" || $layer eq [lindex $routing_layers 0]} continue
  set mouth_tracks [expr {$mouth_tracks + (1.0 - [dict get $channel_adjustment $layer]) / $track_pitch_y}]
}
set channel_height {}
foreach first {0 4} {
  set content $ports_share
  set inputs 0
  for {set index $first} {$index < $first + 4} {incr index} {
    set content [expr {$content + [area_under "g_bank\\\[$index\\\].*"]}]
    foreach iterm [[dict get $banks $index] getITerms] {
      if {[regexp {^A_(DIN|BM|ADDR)} [[$iterm getMTerm] getName]]} { incr inputs }
    }
  }
  set content [expr {$content * $cell_growth + $inputs * $delay_area}]
  set height [expr {$content / ($place_density * $channel_length) + 2 * $macro_halo}]
  # Each half holds one bank of each row of the pair: banks first and first+2
  # in the west, first+1 and first+3 in the east.
  foreach half {0 1} {
    set nets {}
    set outputs 0
    foreach index [list [expr {$first + $half}] [expr {$first + $half + 2}]] {
      foreach iterm [[dict get $banks $index] getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[regexp {^A_DOUT} $pin]} { incr outputs } elseif {[regexp {^A_(DIN|BM|ADDR|WEN|REN)} $pin]} { lappend nets [$net getName] }
      }
    }
    set mouth_nets [expr {$outputs + [llength [lsort -unique $nets]]}]
    set mouth_height [expr {$mouth_nets / ($mouth_tracks * $mouth_usage)}]
    puts [format "floorplan: mouth of banks %d and %d passes %d nets, %.1f um at %.0f%% of %.2f tracks/um" \
      [expr {$first + $half}] [expr {$first + $half + 2}] $mouth_nets $mouth_height [expr {100 * $mouth_usage}] $mouth_tracks]
    set height [expr {max($height, $mouth_height)}]
  }
  lappend channel_height [expr {max($height, $bank_channel)}]
  puts [format "floorplan: channel of banks %d-%d holds %.0f um2 (%d hold cells), %.1f um" $first [expr {$first + 3}] $content $inputs [lindex $channel_height end]]
}
set channel [um [tcl::mathfunc::max {*}$channel_height]]
set channel [expr {(($channel + $row_height - 1) / $row_height) * $row_height}]

# BANKS
# Banks form two columns of four in the north, even banks west, each column
# flush with its core edge. Each pair of rows faces one channel with its pins,
# so the upper row is turned pins down and the lower row pins up. The spine
# between the columns holds the engine and the bank ports and carries the
# channels' wires south.
set east_x [snap [expr {[$core xMax] - $bank_width}] [$core xMin] $site_width]
set west_x [$core xMin]
set spine [expr {$east_x - $west_x - $bank_width}]
set engine [expr {[area_under "u_engine.*"] * $cell_growth}]
puts [format "floorplan: spine %.1f um, engine %.0f um2" [expr {$spine / double($dbu)}] $engine]
if {$spine < [um $spine_width]} { flow_fail "the spine is narrower than $spine_width um" }
set row_y {}
set y [expr {[$core yMax] - $bank_height}]
for {set row 0} {$row < $bank_rows} {incr row} {
  lappend row_y [snap $y [$core yMin] $row_height]
  set y [expr {[lindex $row_y end] - $bank_height - ($row % 2 == 0 ? $channel : [um $bank_gap])}]
}
dict for {index inst} $banks {
  set row [expr {$index / $bank_columns}]
  set x [expr {$index % $bank_columns ? $east_x : $west_x}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $x [lindex $row_y $row]
  $inst setPlacementStatus FIRM
}
set bank_bottom [lindex $row_y end]

# COLUMN SUMS
# The column-sum SRAM sits below the west bank column with its pins down, over
# the decimator, its back to the backs of the lowest bank row.
set colsum [lindex $colsum 0]
set colsum_height [[$colsum getMaster] getHeight]
set colsum_y [snap [expr {$bank_bottom - [um $bank_gap] - $colsum_height}] [$core yMin] $row_height]
$colsum setOrient R0
$colsum setLocation [snap [expr {[$core xMin] + [um $colsum_gap]}] [$core xMin] $site_width] $colsum_y
$colsum setPlacementStatus FIRM
if {$colsum_y < [$core yMin] + [$core dy] / 4} { flow_fail "the bank block leaves too little of the south band" }
puts [format "floorplan: banks x %.2f and %.2f, rows %s, channel %.2f um, column sums at y %.2f, south band %.1f um" \
  [expr {$west_x / double($dbu)}] [expr {$east_x / double($dbu)}] [lmap y $row_y { expr {$y / double($dbu)} }] \
  [expr {$channel / double($dbu)}] [expr {$colsum_y / double($dbu)}] [expr {($colsum_y - [$core yMin]) / double($dbu)}]]

# KEEP-OUTS
# A hard halo round every macro, a hard fill of the gaps between back-to-back
# macros, and soft blockages at the mouths of the channels, where they open
# into the spine.
set halo [um $macro_halo]
foreach inst [concat [dict values $banks] [list $colsum]] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
set gap_top [lindex $row_y 1]
odb::dbBlockage_create $block $west_x [expr {$gap_top - [um $bank_gap]}] [expr {$west_x + $bank_width}] $gap_top
odb::dbBlockage_create $block $east_x [expr {$gap_top - [um $bank_gap]}] [expr {$east_x + $bank_width}] $gap_top
set colsum_box [$colsum getBBox]
odb::dbBlockage_create $block [$colsum_box xMin] [$colsum_box yMax] [$colsum_box xMax] $bank_bottom
set mouth [um $mouth_width]
foreach row {0 2} {
  set top [lindex $row_y $row]
  set bottom [expr {$top - $channel}]
  foreach x [list [expr {$west_x + $bank_width}] [expr {$east_x - $mouth}]] {
    set blockage [odb::dbBlockage_create $block $x $bottom [expr {$x + $mouth}] $top]
    $blockage setSoft
  }
}

# PINS
# Video enters on the lower west edge and leaves on the lower east edge. APB and
# test pins share the south edge, and clk sits at the south-west corner beside
# the clock generator.
set band_top [expr {$colsum_y / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
place_edge [ports_matching {s_axis_*}] west [expr {$core_bottom + 40}] [expr {$band_top - 40}]
place_edge [ports_matching {m_axis_*}] east [expr {$core_bottom + 40}] [expr {$band_top - 40}]
place_edge [ports_matching {clk}] south 8 12
place_edge [ports_matching {rst_n test_mode scan_en scan_in* scan_out*}] south 40 [expr {0.30 * $die_width}]
place_edge [ports_matching {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}] south \
  [expr {0.35 * $die_width}] [expr {0.80 * $die_width}]
