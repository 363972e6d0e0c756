# B0 design-in on the routed design: spares by the arbiter, grant path slack

set input_database $::env(DATABASE)
source [file dirname [info script]]/../layout/platform.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

# Spares within reach of the queue counter and the arbiter's write counts
# A cluster counts when all its cells lie within the reach of a register.
set reach 15.0
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster type] && $type ne "tie"} {
    lappend spares [list $cluster [[$inst getMaster] isSequential] {*}[center $inst]]
  }
}
puts $report "spare_cells [llength $spares]"
foreach {group pattern} {queue_counter u_input_queue.queue_count* bank_arbiter u_tile_store.write_count*} {
  set registers [lmap inst [$block getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  set least_gates 1e9
  set least_flops 1e9
  set least_clusters 1e9
  foreach register $registers {
    lassign [center $register] x y
    set gates 0
    set flops 0
    set far_clusters [dict create]
    set near_clusters [dict create]
    foreach spare $spares {
      lassign $spare cluster sequential sx sy
      if {hypot($sx - $x, $sy - $y) <= $reach} {
        incr [expr {$sequential ? "flops" : "gates"}]
        dict set near_clusters $cluster 1
      } else {
        dict set far_clusters $cluster 1
      }
    }
    set whole [llength [lmap cluster [dict keys $near_clusters] {expr {[dict exists $far_clusters $cluster] ? [continue] : $cluster}}]]
    set least_gates [expr {min($least_gates, $gates)}]
    set least_flops [expr {min($least_flops, $flops)}]
    set least_clusters [expr {min($least_clusters, $whole)}]
  }
  if {[llength $registers] == 0} {
    lassign {0 0 0} least_gates least_flops least_clusters
  }
  puts $report "spares $group registers [llength $registers] gates $least_gates flops $least_flops clusters $least_clusters reach_um $reach"
}

# Parasitics as in the clock check: extracted when the design is routed
# A placed design has no tree yet, so its clocks stay ideal.
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set wired 1
    break
  }
}
set clock_tree_built $wired
read_sdc $::env(SDC_FUNC)
if {$wired} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $::env(REPORT)].spef
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}
puts $report "parasitics $parasitics"

# Grant path: lookup registers to the tile banks' address and enable pins
set starts [get_cells u_lookup.g_*]
set ends [get_pins -quiet {u_tile_store.g_bank_port*u_bank.u_macro/addr_in* u_tile_store.g_bank_port*u_bank.u_macro/ce_in u_tile_store.g_bank_port*u_bank.u_macro/we_in}]
puts $report "grant_starts [llength $starts] grant_ends [llength $ends]"
set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
if {[llength $starts] > 0 && [llength $ends] > 0 && [llength $paths] > 0} {
  set path [lindex $paths 0]
  puts $report [format "grant_slack_ps %.1f from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -from $starts -to $ends -path_delay max -fields {slew cap fanout} -digits 1 > [file rootname $::env(REPORT)]_grant_path.rpt
}
close $report
puts [read [open $::env(REPORT)]]
