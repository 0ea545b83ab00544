source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/report.tcl

open_stage $out/5_6_drv.odb 1

# DATABASE
# The database and DEF are written ahead of any extraction, which would drop
# the router's patches.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v

# GDS
# KLayout reads the DEF with the kit's LEFs and merges the kit's cell and SRAM
# layouts. LEF paths in a technology file count from the DEF's folder, so they
# are written out in full.
set kit_gds [list $kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach name $macro_names { lappend kit_gds $kit_ref/sg13g2_sram/gds/$name.gds }
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set handle [open $platform/sg13g2.lyt]
set technology [read $handle]
close $handle
set lefs ""
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] { append lefs "<lef-files>[file normalize $lef]</lef-files>" }
set technology [string map [list "<lef-files></lef-files>" $lefs "<map-file>sg13g2.map</map-file>" "<map-file>$platform/sg13g2.map</map-file>"] $technology]
set handle [open $out/klayout.lyt w]
puts -nonewline $handle $technology
close $handle

# The SRAM layouts hold empty placeholder cells of their bit cells.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
file delete $out/6_final.gds
if {[catch {exec klayout -zz -rd design_name=$design -rd in_def=$out/6_final.def -rd in_files=[join $kit_gds " "] \
  -rd seal_file= -rd out_file=$out/6_final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $out/logs/6_final_gds.log} message]} {
  flow_fail "GDS stream: $message, see $out/logs/6_final_gds.log"
}
if {![file exists $out/6_final.gds]} { flow_fail "no GDS written" }
puts "finish: $out/6_final.gds, [file size $out/6_final.gds] bytes"

# PICTURE
# The top cell's wires and the cells' outlines, drawn two levels deep.
set script $out/final_image.py
set handle [open $script w]
puts $handle {import pya
view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image, 800, 500)}
close $handle
set image $reports/6_final.png
if {[catch {exec klayout -zz -r $script -rd gds=$out/6_final.gds -rd image=$image} message]} {
  puts "finish: picture: $message"
}
if {![file exists $image]} { flow_fail "no layout picture at $image" }
puts "finish: $image, [file size $image] bytes"

# REPORTS
# Timing from parasitics extracted with the kit's rules, which hold one
# nominal model.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
puts [format "finish: extracted, setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow)" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
report_stage 6_final
