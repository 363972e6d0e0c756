# Timing ECO on the routed database

set input_database $::env(BUILD_DIR)/8_detail_route.odb
set library_corners {slow fast}
source [file dirname [info script]]/platform.tcl

set block [ord::get_db_block]
proc extract {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/$name.spef
  read_spef $::env(BUILD_DIR)/$name.spef
}

# Port budgets after extraction
# The budgets count from the clock arrival of a register that is picked
# when the constraints are read. Read before the parasitics, as the
# released grades do, the pick rests on estimated arrivals and can differ
# from sign-off's, which reads its parasitics first; at FF that moved every
# input's hold by up to 3.3 ps. The derivative reads the routed parasitics
# first, and again once the modes exist.
if {[grade_setting ports_after_extraction]} {
  extract 9_eco_before
  read_modes_after_tree
  read_spef $::env(BUILD_DIR)/9_eco_before.spef
} else {
  read_modes_after_tree
  extract 9_eco_before
}
set worst [report_slack eco "on the routed database"]

# Slew behind the ports that the modes hold
# Both modes hold scan_en (and scan_mode) constant, so the timer skips
# their nets, while sign-off judges their slew all the same. The case is
# lifted on the grade's eco_ports_freed here so that the slew is counted
# and repaired.
set freed_ports [grade_setting eco_ports_freed]
proc free_ports {} {
  foreach port $::freed_ports {
    unset_case_analysis [get_ports $port]
  }
}
proc hold_ports {} {
  foreach port $::freed_ports {
    set_case_analysis 0 [get_ports $port]
  }
}
free_ports
set slew_misses [sta::max_slew_violation_count]
puts "eco: $slew_misses pins over their slew limit with [join $freed_ports { and }] free"
hold_ports

# Margins on the routed database
# Sign-off's timer put setup at SS 5.5 ps above this tool's extracted
# figure on the layout of release 1.0, and 5.8 ps above that of the same
# layout timed one corner at a time on release 1.1. Hold at FF it reads
# lower: 0.4 ps below on release 1.1, and on a trial of this layout 8.1 ps
# on a map bank's address pin where this session read 12 ps, its clock
# tree delays to the bank some 5 ps longer. The layout keeps setup at SS in
# func at 42 ps, B0's reserve paths included, so that sign-off sees more
# than release 1.1's +47.0 ps, and hold at 14 ps in every scene, so that it
# sees more than release 1.0's +8.1 ps. A round runs only where an end
# misses these margins, or slew; it closes every end within reach even if
# one cannot be mended, and puts hold cells only on ends that miss.
set setup_margin 42.0
set hold_margin 14.0
set worst_setup 1e9
set worst_hold 1e9
foreach scene [sta::scenes] {
  if {[$scene name] eq "slow"} {
    set worst_setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  }
  set worst_hold [expr {min($worst_hold, 1e12 * [sta::worst_slack_scene $scene min])}]
}
puts [format "eco: setup at SS in func %.1f ps against %.1f, hold %.1f ps against %.1f" \
  $worst_setup $setup_margin $worst_hold $hold_margin]
if {$worst_setup < $setup_margin || $worst_hold < $hold_margin || $slew_misses > 0} {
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
  free_ports
  repair_design -slew_margin 10
  hold_ports
  set_opt_config -close_reachable 1
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only

  # Only new and resized cells move in legalization, and they keep off the
  # rings round the spare clusters, which fill took over after routing:
  # without them the round's hold cells filled the room that B0 needs
  # round the spares (one window of spares over the 0.85 bar in trial).
  set rings {}
  set ring_file [open $::env(BUILD_DIR)/8_spare_rings.txt]
  foreach line [split [string trim [read $ring_file]] "\n"] {
    lappend rings [odb::dbBlockage_create $block {*}$line]
  }
  close $ring_file
  if {[llength $rings] == 0} {
    error "eco: no ring round the spare clusters in 8_spare_rings.txt"
  }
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
  foreach ring $rings {
    odb::dbBlockage_destroy $ring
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
  free_ports
  puts "eco: [sta::max_slew_violation_count] pins over their slew limit after the round, [join $freed_ports { and }] free"
  hold_ports
} else {
  puts "eco: every end meets the margins and slew, the database passes unchanged"
  write_db $::env(BUILD_DIR)/9_eco.odb
}

# Worst setup ends by unit and class
# The B0 reserve's ends are internal pins that sign-off does not time, and
# they set this session's worst slack; the table shows the register and
# port ends beside them, which are the ones to set against sign-off.
write_worst_ends $::env(BUILD_DIR)/9_worst_ends.txt
