# Worst setup at SS of the path classes that cross the floorplan's bands,
# on a placed database with placement estimates, as the placement stage
# times it
#
# DATABASE  placed database (5_placed.odb)
# SDC_FUNC  the stages' functional constraints
# REPORT    table to write

set input_database $::env(DATABASE)
source [file dirname [info script]]/../layout/platform.tcl
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

set tile_banks [get_cells {u_tile_store.g_bank_port*.u_bank.u_macro}]
set border_macros [get_cells {u_upscaler.u_border.*.u_macro}]
set map_banks [get_cells {u_map_store.g_bank*.u_map.u_macro}]
set upscaler_regs [get_cells -hierarchical -filter "is_sequential == true" u_upscaler.*]
set lookup_regs [get_cells -filter "is_sequential == true" u_lookup.*]
set border_inputs [get_pins -of_objects $border_macros -filter "direction == input"]
set tile_inputs [get_pins -of_objects $tile_banks -filter "direction == input"]

proc worst {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set tile_regs [get_cells -hierarchical -filter "is_sequential == true" u_tile_store.*]
set classes [list \
  "tile bank read" [list -from $tile_banks] \
  "eviction, tile store to upscaler" [list -from $tile_regs -to $upscaler_regs] \
  "upscaler to tile store" [list -from $upscaler_regs -to $tile_regs] \
  "border memory read" [list -from $border_macros] \
  "write-back into the border memories" [list -to $border_inputs] \
  "map read into the lookup" [list -from $map_banks -to $lookup_regs] \
  "grant, lookup to tile bank pins" [list -from $lookup_regs -to $tile_inputs] \
  "lookup to tile store registers" [list -from $lookup_regs -to $tile_regs]]

set out [open $::env(REPORT) w]
puts $out [format "%-38s %9s  %s" class worst_ps "start -> end"]
foreach {name arguments} $classes {
  lassign [worst {*}$arguments] slack start end
  if {$slack eq ""} {
    close $out
    error "band_paths: no timed path for $name"
  }
  puts $out [format "%-38s %9s  %s -> %s" $name $slack $start $end]
}
close $out
puts [read [open $::env(REPORT)]]
