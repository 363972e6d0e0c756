# Timing ECO on the routed database

set input_database $::env(BUILD_DIR)/8_detail_route.odb
set library_corners {slow fast}
source [file dirname [info script]]/platform.tcl
set clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene shift_slow -mode shift -liberty [corner_liberty slow]
define_scene shift_fast -mode shift -liberty [corner_liberty fast]

# Crossings between clk and clk_lite
# Their clock paths part at the first trunk buffer. Sign-off's timer puts
# the two trees up to 26 ps further apart than this tool's estimates, so
# the repair keeps that much more in hand on the crossings, both ways.
set_mode func
foreach {from to} {clk clk_lite clk_lite clk} {
  set_clock_uncertainty -setup 60 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 38 -from [get_clocks $from] -to [get_clocks $to]
}

set block [ord::get_db_block]
proc report_slack {title} {
  puts "eco: $title"
  set worst 1.0
  foreach scene [sta::scenes] {
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    puts [format "  %-10s setup %.1f ps, tns %.1f ps, hold %.1f ps" [$scene name] [expr {1e12 * $setup}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] [expr {1e12 * $hold}]]
    set worst [expr {min($worst, $setup, $hold)}]
  }
  return $worst
}
proc extract {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/$name.spef
  read_spef $::env(BUILD_DIR)/$name.spef
}

extract 9_eco_before
set worst [report_slack "on the routed database"]

# Slew of the scan enable tree
# Both modes hold scan_en constant, so the timer skips its nets, while
# sign-off judges their slew all the same. The case is lifted here so that
# the slew is counted and repaired.
unset_case_analysis [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
puts "eco: $slew_misses pins over their slew limit with scan_en free"
set_case_analysis 0 [get_ports scan_en]

# A round only where an end still misses setup, hold or slew
if {$worst < 0 || $slew_misses > 0} {
  # Cells and connections before the round
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  proc terminals {net} {
    set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $names]
  }
  set connections [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connections [$net getName] [terminals $net]
    }
  }

  # Repair, with the logic and pin order kept
  remove_fillers
  global_route -start_incremental
  # The margin covers the few percent by which sign-off's extraction reads
  # the clock gates' test-enable nets slower than this tool's.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin 5

  # Only new and resized cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed or moved lose their wires
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set moved $name 1
    }
  }
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [terminals $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      incr touched
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: [dict size $moved] cells new, resized or moved, $touched nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD_DIR)/9_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  filler_placement [concat {*}[lmap vt $vt_flavors {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  global_connect
  check_placement -verbose

  write_db $::env(BUILD_DIR)/9_eco.odb
  extract 9_eco
  report_slack "after the round"
  unset_case_analysis [get_ports scan_en]
  puts "eco: [sta::max_slew_violation_count] pins over their slew limit after the round, scan_en free"
  set_case_analysis 0 [get_ports scan_en]
} else {
  puts "eco: every end meets setup, hold and slew, the database passes unchanged"
  write_db $::env(BUILD_DIR)/9_eco.odb
}
