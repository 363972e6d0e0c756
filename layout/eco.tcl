# Timing ECO on the routed database

set input_database $::env(BUILD_DIR)/8_detail_route.odb
set library_corners {slow fast}
source [file dirname [info script]]/platform.tcl
read_modes_after_tree

set block [ord::get_db_block]
proc extract {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/$name.spef
  read_spef $::env(BUILD_DIR)/$name.spef
}

extract 9_eco_before
set worst [report_slack eco "on the routed database"]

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
  report_slack eco "after the round"
  unset_case_analysis [get_ports scan_en]
  puts "eco: [sta::max_slew_violation_count] pins over their slew limit after the round, scan_en free"
  set_case_analysis 0 [get_ports scan_en]
} else {
  puts "eco: every end meets setup, hold and slew, the database passes unchanged"
  write_db $::env(BUILD_DIR)/9_eco.odb
}
