# CORNERS
# Sign-off times hold at the typical corner too, so the stages on the routed
# database load it beside the flow's two.
set corners {slow typ fast}
set cell_libs(typ) [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set macro_libs(typ) {}
foreach name $macro_names { lappend macro_libs(typ) $kit_ref/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib }
array set spef_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# Sign-off's own parasitics of a written database, read at each corner.
proc read_signoff_parasitics {database folder} {
  global spef_corner out
  # The configuration names its database as build/msr/STAGE.odb.
  set stage [file rootname [file tail $database]]
  set path ../[file tail [file dirname $database]]/$stage
  catch {exec signoff run signoff/msr.toml --only parasitics -D stage=$path --out $folder >& $out/logs/${stage}_parasitics.log}
  foreach corner [array names spef_corner] {
    set spef $folder/parasitics/$spef_corner($corner).spef
    if {![file exists $spef]} { flow_fail "no sign-off parasitics in $spef" }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}

proc timing_summary {title} {
  set line "$::stage_tag: $title"
  append line [format ", setup WNS %.3f ns TNS %.3f ns (slow)" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
  foreach corner {slow typ fast} {
    append line [format ", hold %.3f ns (%s)" [sta::worst_slack -min -corner $corner] $corner]
  }
  append line ", [count_design_faults] slew, capacitance or fanout faults"
  puts $line
}

proc open_routing {} {
  global routing_layers
  remove_fillers
  set_routing_layers -signal [lindex $routing_layers 1]-[lindex $routing_layers end] -clock Metal4-[lindex $routing_layers end]
  set_route_capacity
  global_route -start_incremental
}
