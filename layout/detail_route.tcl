# Detailed route and fill

set input_database $::env(BUILD_DIR)/7_global_route.odb
set library_corners {slow fast}
source [file dirname [info script]]/platform.tcl
read_modes_after_tree

# Detailed route on the global route's guides
set drc_report $::env(BUILD_DIR)/8_detail_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fill
# Every gap in the rows gets a filler cell, so the wells and rails run
# unbroken; fill has no pins, so the routed wires are not touched. Each
# threshold flavour has its own fillers, which go beside its cells. The
# rings of blockage round the spare clusters have kept logic away until
# now and give way to fill: left empty, their gaps cut the n-wells off from
# the taps.
set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
# The rings' boxes are kept for the timing ECO, whose new cells must keep
# off them too.
set ring_file [open $::env(BUILD_DIR)/8_spare_rings.txt w]
set rings 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set over_macro 0
  foreach macro $macro_boxes {
    if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
      set over_macro 1
      break
    }
  }
  if {!$over_macro} {
    puts $ring_file "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    odb::dbBlockage_destroy $blockage
    incr rings
  }
}
close $ring_file
puts "detail_route: $rings blockages round the spares removed ahead of fill"
filler_placement [concat {*}[lmap vt $vt_flavors {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

write_db $::env(BUILD_DIR)/8_detail_route.odb

# Router violations left, from the router's own checker
set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $drc_report]]]]
}
puts "detail_route: router violations $violations"

# Own timing on extracted wires, with a SPEF for this build only
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/8_detail_route.spef
read_spef $::env(BUILD_DIR)/8_detail_route.spef
report_slack detail_route "after detailed route"

set report_path $::env(BUILD_DIR)/8_detail_route
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${report_path}_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> ${report_path}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout > ${report_path}_slack.rpt
report_design_area >> ${report_path}_slack.rpt
