# Global route, repair on the routed estimates, antenna check

set input_database $::env(BUILD_DIR)/6_clock_tree.odb
set library_corners {slow fast}
set estimates_from_rules 1
source [file dirname [info script]]/platform.tcl
read_modes_after_tree


# Routing layers
set_routing_layers -signal M2-M7 -clock M2-M7

# Capacity adjustments
# Set here rather than before placement, so the placer does not inflate
# cells for them. M2 loses most to the pin access of the cells below it.
# M6 and M7 reach no cell pin, and over the tile banks M6 is the only
# horizontal layer, a fifth of which the grid's M6 straps already take
# where a strap pair crosses a gcell, so these two keep a smaller reserve.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10

# The router writes a congestion report only where some edge stays over
# capacity, so the reports of an earlier run are removed first and an
# empty one says that none did.
set congestion_reports [list $::env(BUILD_DIR)/7_congestion.rpt $::env(BUILD_DIR)/7_congestion_repair.rpt]
file delete {*}$congestion_reports
proc congestion_report_written {file} {
  if {![file exists $file]} {
    set report [open $file w]
    puts $report "no gcell edge over capacity"
    close $report
  }
}
global_route -congestion_iterations 100 -congestion_report_file [lindex $congestion_reports 0] -verbose
congestion_report_written [lindex $congestion_reports 0]

estimate_parasitics -global_routing
report_slack global_route "after global route"
write_worst_ends $::env(BUILD_DIR)/7_worst_ends_routed.txt
write_clock_arrivals $::env(BUILD_DIR)/7_clock_arrivals.txt

# Repair on the routed estimates
# Only the touched nets are routed again when the session ends.
# The margins are those that the timing ECO keeps on the routed design
# (eco.tcl). Repaired here, the cells still keep off the rings round the
# spare clusters; an ECO round that put in 1,179 cells after routing
# filled one window of spares over the 0.85 bar in trial.
# Setup repair goes by the worst end. When that is B0's reserve path to a
# write-waiting buffer, which it could not mend, it gave up there and left
# sign-off's paths at 23 ps against a 30 ps margin, so it is told to
# close every end within reach and hold the worst.
set_opt_config -close_reachable 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 42
repair_timing -hold -hold_margin 14 -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file [lindex $congestion_reports 1]
congestion_report_written [lindex $congestion_reports 1]
estimate_parasitics -global_routing
report_slack global_route "after repair"
write_worst_ends $::env(BUILD_DIR)/7_worst_ends.txt

# Antennas
# The kit's technology LEF has no antenna rules, so the check is kept to
# catch a later rule file rather than to repair.
set antenna_violations [check_antennas -report_file $::env(BUILD_DIR)/7_antenna.rpt]
puts "global_route: antenna violations $antenna_violations"

write_db $::env(BUILD_DIR)/7_global_route.odb
write_guides $::env(BUILD_DIR)/7_global_route.guide

# Reports
set report_path $::env(BUILD_DIR)/7_global_route
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${report_path}_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> ${report_path}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout > ${report_path}_slack.rpt
report_design_area >> ${report_path}_slack.rpt
