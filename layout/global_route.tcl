# Global route, repair on the routed estimates, antenna check

set input_database $::env(BUILD_DIR)/6_clock_tree.odb
set library_corners {slow fast}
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

global_route -congestion_iterations 100 -congestion_report_file $::env(BUILD_DIR)/7_congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack global_route "after global route"

# Repair on the routed estimates
# Only the touched nets are routed again when the session ends.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/7_congestion_repair.rpt
estimate_parasitics -global_routing
report_slack global_route "after repair"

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
